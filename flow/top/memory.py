import os
from collections import namedtuple
from pathlib import Path

TABLE = Path(__file__).with_name("memories.tsv")
Memory = namedtuple("Memory", "master clock_pins liberty lef model")


def read_table(path=TABLE):
    """Rows of the memory table by master, in the table's order; Liberty and LEF relative to the kit."""
    memories = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise SystemExit(f"{path}: bad line '{line}'")
        master, pins, liberty, lef, model = fields
        memories[master] = Memory(master, pins.split(","), liberty, lef, model)
    if not memories:
        raise SystemExit(f"{path}: no memory")
    return memories


def selected(name=None, path=TABLE):
    """The row that NAME, else the MEMORY environment variable, else the first row names."""
    memories = read_table(path)
    name = name or os.environ.get("MEMORY") or next(iter(memories))
    if name not in memories:
        raise SystemExit(f"MEMORY {name} is not a row of {path}")
    return memories[name]
