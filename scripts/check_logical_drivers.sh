#!/bin/bash
# Netlist connectivity across layout stages: every cell input keeps its logical drivers
#
# Usage: check_logical_drivers.sh BEFORE.odb AFTER.odb WORK_DIR
#
# Buffers, the clock tree, scan links and repair's swaps of equivalent input pins may
# change between the two databases. Any other change of an instance's set of logical
# drivers, and any instance of the first database missing from the second, fails.
set -euo pipefail
before=$1
after=$2
work=$3
mkdir -p "$work"

for side in before after; do
  db=${!side}
  [ -f "$db" ] || { echo "FAIL logical drivers: no database $db"; exit 1; }
  DB=$db OUT=$work/$side.txt openroad -no_init -no_splash -exit -threads 1 scripts/logical_drivers.tcl \
    > "$work/$side.log" 2>&1 || { echo "FAIL logical drivers: openroad stopped on $db (see $work/$side.log)"; exit 1; }
  [ -s "$work/$side.txt" ] || { echo "FAIL logical drivers: no pins listed from $db"; exit 1; }
done

python3 - "$work/before.txt" "$work/after.txt" <<'PYTHON'
import collections
import sys


def read(path):
    drivers = collections.defaultdict(list)
    for line in open(path):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"FAIL logical drivers: unparsed line in {path}: {line.rstrip()}")
        pin, source = fields
        instance = pin.rsplit("/", 1)[0]
        drivers[instance].append(source)
    return {instance: sorted(sources) for instance, sources in drivers.items()}


before = read(sys.argv[1])
after = read(sys.argv[2])
missing = [instance for instance in before if instance not in after]
changed = [instance for instance in before if instance in after and before[instance] != after[instance]]
for instance in missing[:20]:
    print(f"  missing: {instance}")
for instance in changed[:20]:
    lost = sorted(set(before[instance]) - set(after[instance]))
    gained = sorted(set(after[instance]) - set(before[instance]))
    print(f"  changed: {instance}: lost {' '.join(lost)}; gained {' '.join(gained)}")
print(f"logical drivers: {len(before)} instances compared, {len(missing)} missing, {len(changed)} changed")
if missing or changed:
    print("FAIL logical drivers")
    sys.exit(1)
print("PASS logical drivers")
PYTHON
