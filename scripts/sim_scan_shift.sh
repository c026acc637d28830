#!/usr/bin/env bash
# Scan shift simulation of a netlist: scripts/sim_scan_shift.sh slice|top NETLIST...
#
# The kit's Verilog cell models are built from UDP tables, which Verilator does not
# take, so the cells are modelled from the kit's Liberty functions by Yosys.
set -euo pipefail

level=${1:?usage: sim_scan_shift.sh slice|top NETLIST...}
shift
if [ $# -lt 1 ]; then
  echo "sim_scan_shift: no netlist given" >&2
  exit 1
fi
case $level in
  slice) chains=2 ;;
  top) chains=16 ;;
  *) echo "sim_scan_shift: level must be slice or top" >&2; exit 1 ;;
esac
kit=${KIT:-build/kit/asap7}
chain_list=${SCAN_CHAINS:-build/sgm_$level/scan_chains.txt}
work=${SIM_DIR:-build/scan_sim/$level}
threads=${SIM_THREADS:-2}
for file in "$@" "$chain_list"; do
  if [ ! -s "$file" ]; then
    echo "sim_scan_shift: $file is missing" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/lib"

# Cell models from the TT Liberty of every flavour
script=""
for vt in L R SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for lib in "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*; do
      plain=$work/lib/$(basename "${lib%.gz}")
      if [[ $lib == *.gz ]]; then
        gunzip -c "$lib" > "$plain"
      else
        cp "$lib" "$plain"
      fi
      script+="read_liberty -ignore_miss_func $plain; "
    done
  done
done
yosys -q -l "$work/cells.log" -p "${script}write_verilog -noattr $work/cells.v" > /dev/null

# Netlists without their fill, decap and tap cells, which have no pins
netlists=()
for netlist in "$@"; do
  copy=$work/netlist_${#netlists[@]}.v
  grep -Ev '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$netlist" > "$copy"
  netlists+=("$copy")
done

# Chain lengths and parities, from the top's summary rows or the slice's positions
plusargs=$(awk -v chains="$chains" '
  /^#/ { next }
  NF == 8 { length_of[$1] = $2; inverted[$1] = $3; summary = 1; next }
  NF == 4 && !summary { if ($2 > length_of[$1]) { length_of[$1] = $2; inverted[$1] = ($4 + 1) % 2 } }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (!(chain in length_of)) { print "chain " chain " missing" > "/dev/stderr"; exit 1 }
      printf "+length_%d=%d +inverted_%d=%d ", chain, length_of[chain], chain, inverted[chain]
    }
  }' "$chain_list")

# Build and run
verilator --binary --timing -j "$threads" --build-jobs "$threads" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --top-module "sgm_${level}_scan_tb" \
  --Mdir "$work/obj" -o scan_tb \
  "$work/cells.v" tb/scan/scan_cells.sv \
  tb/models/sgm_macro_trace_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv \
  "${netlists[@]}" tb/scan/scan_shift_check.sv "tb/scan/sgm_${level}_scan_tb.sv" \
  > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log" >&2
  echo "sim_scan_shift: build failed, log in $work/build.log" >&2
  exit 1
}
status=0
# shellcheck disable=SC2086
"$work/obj/scan_tb" +verilator+rand+reset+2 $plusargs > "$work/run.log" 2>&1 || status=$?
grep "^scan shift:" "$work/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^scan shift: PASS" "$work/run.log"; then
  echo "sim_scan_shift: $level FAIL, log in $work/run.log" >&2
  exit 1
fi
