#!/bin/bash
# usage: gate_run.sh FILES.F LOG LABEL PLUSARGS..; SIMULATE holds the simulator's command line
# One bench run on routed netlists, with a PASS or FAIL line for expect.sh.
set -u
files=$1
log=$2
label=$3
shift 3

mkdir -p "$(dirname "$log")"
$SIMULATE -f "$files" --top gokarna_dm_tb --seed 1 "$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
  echo "PASS gate run $*: $label"
  exit 0
fi
grep -m 1 -E 'check failed|Error|BENCH FAIL' "$log"
echo "FAIL gate run $*: $label (exit $status), see $log"
exit 1
