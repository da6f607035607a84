#!/usr/bin/env python3
"""Gives every tracked file whose content is unchanged the date it had when that content was first seen here."""

import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "source_dates.json")


def main():
    try:
        names = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
    except (OSError, subprocess.CalledProcessError):
        return 0
    try:
        with open(RECORD) as handle:
            known = json.load(handle)
    except (OSError, ValueError):
        known = {}

    # a file keeps its recorded date while its content matches the record
    seen = {}
    for name in filter(os.path.isfile, filter(None, names)):
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        mtime = os.stat(name).st_mtime
        old = known.get(name)
        if old and old[0] == digest:
            if old[1] != mtime:
                os.utime(name, (old[1], old[1]))
            seen[name] = old
        else:
            seen[name] = [digest, mtime]

    os.makedirs(os.path.dirname(RECORD), exist_ok=True)
    # makes that run side by side each write a file of their own and swap it in whole
    scratch = f"{RECORD}.{os.getpid()}.new"
    with open(scratch, "w") as handle:
        json.dump(seen, handle)
    os.replace(scratch, RECORD)
    return 0


if __name__ == "__main__":
    sys.exit(main())
