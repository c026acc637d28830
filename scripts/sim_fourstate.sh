#!/usr/bin/env bash
# Four-state Icarus simulation of sgm_top after a reset of minimum length
#
#   scripts/sim_fourstate.sh OUT rtl [PLUSARG]...
#   scripts/sim_fourstate.sh OUT netlist TOP_NETLIST SLICE_NETLIST [PLUSARG]...
#
# +no_reset leaves the reset out. The RTL list is the one in designs/sgm_top.json, and
# the kit cells behind its wrappers take the kit's Verilog models. The macros take the
# four-state models in tb/fourstate, which hold unwritten words unknown.
set -uo pipefail

out=${1:?output folder}
level=${2:?rtl or netlist}
shift 2
kit=${KIT:-build/kit/asap7}
timeout_seconds=${FOURSTATE_TIMEOUT:-1800}
mkdir -p "$out"
log=$out/fourstate.log

fail() {
  echo "FAIL fourstate $level: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# Icarus 12 leaves the RTL's control outputs unknown after a reset that version 13 and
# the netlists clear, so an older version cannot judge the RTL
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] || fail "cannot read the Icarus Verilog version"
[ "$version" -ge 13 ] || fail "Icarus Verilog $version found, version 13 or later is needed"

# Design sources and cell models
#
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so their models are copies under the other names.
models=()
if [ "$level" = rtl ]; then
  design=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sgm_top.json"))["files"]))') ||
    fail "cannot read the RTL list in designs/sgm_top.json"
  for group in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
    models+=("$kit/verilog/stdcell/asap7sc7p5t_$group.v")
  done
elif [ "$level" = netlist ]; then
  design="${1:?top netlist} ${2:?slice netlist}"
  shift 2
  mkdir -p "$out/models"
  for model in "$kit"/verilog/stdcell/asap7sc7p5t_*_RVT_*.v "$kit/verilog/stdcell/empty.v"; do
    [ -f "$model" ] || fail "no kit model $model"
    name=$(basename "$model" .v)
    for flavour in R L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/models/${name}_$flavour.v" ||
        fail "cannot write the $flavour models"
      models+=("$out/models/${name}_$flavour.v")
    done
  done
else
  fail "unknown level $level"
fi
for file in $design "${models[@]}" tb/fourstate/sgm_fourstate_tb.sv tb/fourstate/fakeram_256x64.v \
  tb/fourstate/fakeregfile_64x64.v; do
  [ -s "$file" ] || fail "no file $file"
done

# Compile
#
# Icarus warns that it makes some always_comb blocks sensitive to whole vectors and
# that it leaves out the models' edge-sensitive ifnone paths. Neither changes the
# logic values.
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s sgm_fourstate_tb tb/fourstate/sgm_fourstate_tb.sv \
  tb/fourstate/fakeram_256x64.v tb/fourstate/fakeregfile_64x64.v $design "${models[@]}" >"$out/compile.log" 2>&1; then
  grep -v "constant selects in always_\|ifnone with an edge-sensitive" "$out/compile.log" | head -20
  fail "iverilog could not compile the design (see $out/compile.log)"
fi

# Simulate
timeout "$timeout_seconds" vvp -n "$out/fourstate.vvp" "$@" >"$log" 2>&1
status=$?
grep "^fourstate:" "$log"
[ $status -eq 124 ] && fail "the simulation ran past $timeout_seconds s"
[ $status -ne 0 ] && fail "vvp exited with status $status (see $log)"
if grep -q "^FAIL fourstate" "$log"; then
  sed -n "s/^FAIL fourstate/FAIL fourstate $level/p" "$log"
  exit 1
fi
grep -q "^PASS fourstate" "$log" || fail "the bench ended without a verdict (see $log)"
sed -n "s/^PASS fourstate/PASS fourstate $level/p" "$log"
exit 0
