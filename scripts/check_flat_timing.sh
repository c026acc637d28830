#!/usr/bin/env bash
# Flat timing over the top and every slice: sessions, then the slack and clock verdicts
#
#   scripts/check_flat_timing.sh run OUT     one sta session for each mode and corner
#   scripts/check_flat_timing.sh slack OUT   setup and hold at SS and FF, every mode
#   scripts/check_flat_timing.sh clock OUT   insertion delay and skew of clk, judged at SS
#
# Inputs, with their defaults:
#   FLAT_TOP_NETLIST=build/sgm_top/6_final.v     FLAT_TOP_SPEF=build/sgm_top/6_final.spef
#   FLAT_SLICE_NETLIST=build/sgm_slice/6_final.v FLAT_SLICE_SPEF=build/sgm_slice/6_final.spef
# FLAT_TOP=sgm_slice times one slice alone, from FLAT_SLICE_NETLIST and FLAT_SLICE_SPEF.
# FLAT_TOP_SPEF=none leaves the top's wires out, and both verdicts then fail.
set -uo pipefail

action=${1:?run, slack or clock}
out=${2:?output folder}
top=${FLAT_TOP:-sgm_top}
top_netlist=${FLAT_TOP_NETLIST:-build/sgm_top/6_final.v}
top_spef=${FLAT_TOP_SPEF:-build/sgm_top/6_final.spef}
slice_netlist=${FLAT_SLICE_NETLIST:-build/sgm_slice/6_final.v}
slice_spef=${FLAT_SLICE_SPEF:-build/sgm_slice/6_final.spef}
kit=${KIT:-build/kit/asap7}
sessions=${FLAT_SESSIONS:-func:SS func:FF shift:SS shift:FF func:TT}
jobs=${FLAT_JOBS:-2}
timeout_seconds=${FLAT_TIMEOUT:-3600}

# The specification's clock targets, judged at SS in the functional mode
insertion_limit_ps=595
skew_limit_ps=100

run_sessions() {
  local failed=0
  local file
  mkdir -p "$out/liberty"

  # Inputs of the level
  if [ "$top" = sgm_slice ]; then
    export FLAT_NETLISTS=$slice_netlist FLAT_SDC=constraints/sgm_slice.sdc
    export FLAT_TOP_SPEF=$slice_spef FLAT_BLOCK= FLAT_BLOCK_SPEF= FLAT_INSTANCES=
  else
    export FLAT_NETLISTS="$top_netlist $slice_netlist" FLAT_SDC=constraints/sgm_top.sdc
    export FLAT_TOP_SPEF=$top_spef FLAT_BLOCK=sgm_slice FLAT_BLOCK_SPEF=$slice_spef
    export FLAT_INSTANCES="u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7"
  fi
  export FLAT_TOP=$top FLAT_KIT=$kit FLAT_LIBERTY=$out/liberty
  for file in $FLAT_NETLISTS $FLAT_SDC $FLAT_BLOCK_SPEF; do
    [ -s "$file" ] || { echo "FAIL flat: input $file is missing or empty"; failed=1; }
  done
  if [ "$FLAT_TOP_SPEF" != none ] && [ ! -s "$FLAT_TOP_SPEF" ]; then
    echo "FAIL flat: input $FLAT_TOP_SPEF is missing or empty"
    failed=1
  fi
  command -v sta >/dev/null || { echo "FAIL flat: sta is not installed"; failed=1; }
  [ $failed -eq 0 ] || return 1

  # The kit's clock gate passes a clock edge only under a 'when' condition on its
  # enables, so with scan_en held at 1 OpenSTA drops the gated registers from timing.
  # A run-time copy of the sequential views leaves that condition out of the arcs
  # from CLK to GCLK.
  for file in "$kit"/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib; do
    awk '
      /^ *pin \(GCLK\)/ { in_gclk = 1; gclk_depth = 0 }
      {
        line = $0
        if (in_gclk && line ~ /^ *timing \(\) *\{/) { in_timing = 1; timing_depth = 0 }
        if (in_timing && line ~ /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/) print ""; else print line
        opens = gsub(/\{/, "{", line)
        closes = gsub(/\}/, "}", line)
        if (in_timing) { timing_depth += opens - closes; if (timing_depth <= 0 && closes > 0) in_timing = 0 }
        if (in_gclk) { gclk_depth += opens - closes; if (gclk_depth <= 0 && closes > 0) in_gclk = 0 }
      }' "$file" > "$out/liberty/$(basename "$file")" || return 1
  done

  # Sessions, at most $jobs at a time, one thread each
  local session mode corner
  local pids=()
  for session in $sessions; do
    mode=${session%%:*}
    corner=${session##*:}
    mkdir -p "$out/$mode/$corner"
    rm -f "$out/$mode/$corner/result.txt"
    (
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_RESULT=$out/$mode/$corner/result.txt \
        FLAT_REPORTS=$out/$mode/$corner timeout "$timeout_seconds" \
        sta -no_init -no_splash -exit -threads 1 scripts/check_flat_timing_session.tcl > "$out/$mode/$corner/sta.log" 2>&1
      echo $? > "$out/$mode/$corner/status"
    ) &
    pids+=($!)
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      sleep 5
    done
  done
  wait "${pids[@]}"
  for session in $sessions; do
    mode=${session%%:*}
    corner=${session##*:}
    local status
    status=$(cat "$out/$mode/$corner/status" 2>/dev/null || echo missing)
    if [ "$status" != 0 ]; then
      echo "FAIL flat $mode $corner: sta ended with status $status, last lines of its log:"
      grep -v "^Warning" "$out/$mode/$corner/sta.log" | tail -n 5 | sed 's/^/  /'
      failed=1
    else
      echo "flat $mode $corner: session done"
    fi
  done
  return $failed
}

# One figure of a session's result, empty when absent
figure() {
  [ -f "$1" ] || return 0
  awk -v key="$2" '$1 == key { print $2; exit }' "$1"
}

# A session's result that every verdict needs: complete, every loaded net annotated
session_usable() {
  local result=$1 label=$2
  if [ ! -f "$result" ] || ! grep -qx end "$result"; then
    echo "FAIL $label: the session did not finish (see $(dirname "$result")/sta.log)"
    return 1
  fi
  if [ "$(figure "$result" top_spef)" = none ]; then
    echo "FAIL $label: the top's parasitics were not read"
    return 1
  fi
  local unannotated partial
  unannotated=$(figure "$result" unannotated_loaded_drivers)
  partial=$(figure "$result" partially_unannotated_drivers)
  if [ "$unannotated" != 0 ] || [ "$partial" != 0 ]; then
    echo "FAIL $label: $unannotated loaded drivers without parasitics and $partial only partly annotated," \
      "first: $(figure "$result" unannotated_driver)$(figure "$result" partially_unannotated_driver)"
    return 1
  fi
  return 0
}

judge_slack() {
  local failed=0 session mode corner result label
  for session in $sessions; do
    mode=${session%%:*}
    corner=${session##*:}
    [ "$corner" = TT ] && continue
    result=$out/$mode/$corner/result.txt
    label="flat timing $mode $corner"
    session_usable "$result" "$label" || { failed=1; continue; }
    local setup hold text
    setup=$(figure "$result" setup_wns)
    hold=$(figure "$result" hold_wns)
    text="setup WNS $setup ps TNS $(figure "$result" setup_tns) ps ($(figure "$result" setup_failing) failing)"
    text+=", hold WNS $hold ps TNS $(figure "$result" hold_tns) ps ($(figure "$result" hold_failing) failing)"
    if [ -z "$setup" ] || [ -z "$hold" ]; then
      echo "FAIL $label: no slack in the result"
      failed=1
    elif awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then
      echo "PASS $label: $text"
    else
      echo "FAIL $label: $text; worst setup endpoint $(figure "$result" setup_worst_endpoint)," \
        "worst hold endpoint $(figure "$result" hold_worst_endpoint)"
      failed=1
    fi
  done
  echo "check_flat_timing slack: $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
  return $failed
}

judge_clock() {
  local failed=0 judged=0 session mode corner result label
  for session in $sessions; do
    mode=${session%%:*}
    corner=${session##*:}
    result=$out/$mode/$corner/result.txt
    label="clock $(figure "$result" clock) $mode $corner"
    [ "$mode" = func ] && [ "$corner" = SS ] && judged=1
    session_usable "$result" "$label" || { failed=1; continue; }
    local sinks unclocked insertion skew text
    sinks=$(figure "$result" clock_sinks)
    unclocked=$(figure "$result" clock_unclocked_sinks)
    insertion=$(figure "$result" insertion_max)
    skew=$(figure "$result" skew)
    if [ -z "$insertion" ] || [ -z "$skew" ] || [ "${sinks:-0}" -eq 0 ]; then
      echo "FAIL $label: no clock sink measured"
      failed=1
      continue
    fi
    if [ "$unclocked" != 0 ]; then
      echo "FAIL $label: $unclocked register or macro clock pins reached by no clock, first $(figure "$result" clock_unclocked_sink)"
      failed=1
    fi
    text="insertion $insertion ps at $(figure "$result" insertion_max_pin), skew $skew ps"
    text+=" (earliest $(figure "$result" insertion_min) ps at $(figure "$result" insertion_min_pin)), $sinks sinks"
    if [ "$mode" = func ] && [ "$corner" = SS ]; then
      if awk -v insertion="$insertion" -v skew="$skew" -v insertion_limit=$insertion_limit_ps -v skew_limit=$skew_limit_ps \
        'BEGIN { exit !(insertion <= insertion_limit && skew <= skew_limit) }'; then
        echo "PASS $label: $text, limits $insertion_limit_ps and $skew_limit_ps ps"
      else
        echo "FAIL $label: $text, limits $insertion_limit_ps and $skew_limit_ps ps"
        failed=1
      fi
    else
      echo "note $label: $text, not judged at this corner or mode"
    fi
  done
  if [ $judged -eq 0 ]; then
    echo "FAIL clock: FLAT_SESSIONS holds no functional session at SS"
    failed=1
  fi
  echo "check_flat_timing clock: $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
  return $failed
}

case $action in
  run) run_sessions ;;
  slack) judge_slack ;;
  clock) judge_clock ;;
  *) echo "check_flat_timing: unknown action $action"; exit 2 ;;
esac
