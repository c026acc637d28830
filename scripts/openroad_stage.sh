#!/usr/bin/env bash
# One OpenROAD stage with its log and CPU time
#
#   scripts/openroad_stage.sh LOG SCRIPT
set -euo pipefail

log=$1
script=$2
mkdir -p "$(dirname "$log")"
/usr/bin/time -f "stage: $(basename "$script") elapsed %e s, CPU user %U s, system %S s, peak %M kB" \
  openroad -no_init -no_splash -exit -threads "${FLOW_THREADS:-6}" "$script" > "$log" 2>&1 || {
  tail -20 "$log" >&2
  echo "stage: $script failed, log in $log" >&2
  exit 1
}
tail -1 "$log"
