#!/usr/bin/env bash
set -u
out=$1
estimate=${2:-}
build=${BUILD:-build}
revision=${REVISION:-A}
flow_root=${FLAT_FLOW_ROOT:-$build/flow}
signoff_root=${FLAT_SIGNOFF_ROOT:-$build/signoff}
top=gmc_top
partitions="gmc_slice gmc_dist"
copies="{u_slice0 gmc_slice} {u_slice1 gmc_slice} {u_slice2 gmc_slice} {u_slice3 gmc_slice} {u_dist gmc_dist}"

fail() {
  echo "FAIL flat timing: revision ${revision:-A}, $*"
  exit 1
}

# REVISIONS
# Revision B's layouts are in the flow's -revB folders and its sign-off runs are named after the _b
# configurations. Both revisions share the synthesized netlists and the constraints.
case $revision in
  A) flow_suffix=""; run_suffix="" ;;
  B) flow_suffix="-revB"; run_suffix="_b" ;;
  *) fail "unknown revision $revision" ;;
esac

# LEVEL DATA
# A whole sign-off run's layout netlist and corner parasitics come first, then the flow's final netlist with its
# one extraction for both corners. The estimate takes the top's synthesized netlist without parasitics when the
# top has no routed data.
level_data() {
  local name=$1
  local flow=$flow_root/$name$flow_suffix
  local netlist slow fast
  netlist=$(find "$signoff_root/$name$run_suffix" -path '*layout/final.v' 2>/dev/null | head -1)
  if [ -n "$netlist" ]; then
    local parasitics
    parasitics=$(dirname "$(dirname "$netlist")")/parasitics
    slow=$(ls "$parasitics"/*.spef 2>/dev/null | grep -i -E 'slow|ss' | head -1)
    fast=$(ls "$parasitics"/*.spef 2>/dev/null | grep -i -E 'fast|ff' | head -1)
    [ -n "$slow" ] && [ -n "$fast" ] || fail "$netlist has no slow and fast parasitics beside it"
  elif [ -s "$flow/final.v" ] && [ -s "$flow/final.spef" ]; then
    netlist=$flow/final.v
    slow=$flow/final.spef
    fast=$slow
  elif [ "$name" = "$top" ] && [ "$estimate" = estimate ] && [ -s "$build/synth/$name/$name.v" ]; then
    netlist=$build/synth/$name/$name.v
    slow=""
    fast=""
  else
    fail "$name has no routed netlist and parasitics in $signoff_root/$name$run_suffix or $flow"
  fi
  echo "$name: $netlist ($(date -u -r "$netlist" +%FT%TZ)) ${slow:-no parasitics} ${fast}" >&2
  echo "{$name $(realpath "$netlist") {${slow:+$(realpath "$slow")}} {${fast:+$(realpath "$fast")}}}"
}

levels=""
for name in $top $partitions; do
  data=$(level_data "$name") || { echo "$data"; exit 1; }
  levels="$levels $data"
done

# MODES
# FLAT_SDC_EDIT names a sed script that the run applies to a copy of each mode's constraints.
status=0
for mode in func shift; do
  rm -rf "$out/$mode"; mkdir -p "$out/$mode"
  sdc=constraints/$top.$mode.sdc
  if [ -n "${FLAT_SDC_EDIT:-}" ]; then
    sed -f "$FLAT_SDC_EDIT" "$sdc" > "$out/$mode/$top.$mode.sdc" || fail "cannot apply $FLAT_SDC_EDIT"
    sdc=$out/$mode/$top.$mode.sdc
  fi
  FLAT_LEVELS="$levels" FLAT_COPIES="$copies" FLAT_MODE=$mode FLAT_REVISION=$revision FLAT_SDC=$(realpath "$sdc") \
    FLAT_OUT=$(realpath "$out/$mode") $FLAT_RUN scripts/flat_timing.tcl > "$out/$mode/run.log" 2>&1
  if ! grep -q '^complete$' "$out/$mode/summary.txt" 2>/dev/null; then
    tail -20 "$out/$mode/run.log"
    fail "the $mode run ended without a summary, see $out/$mode/run.log"
  fi
  cat "$out/$mode/summary.txt"
  # A boundary pin that the top's parasitics name but the linked design cannot attach leaves that wire's
  # delay out, so the run is then no better than an estimate.
  unattached=$(grep -c 'STA-1647' "$out/$mode/run.log")
  if [ "$unattached" -gt 0 ]; then
    echo "$mode: $unattached or more boundary pins of the parasitics are not attached"
    status=1
  fi
  if awk '$3 == "registers" && $5 < 0 { found = 1 } END { exit !found }' "$out/$mode/summary.txt"; then
    status=1
  fi
done

if [ "$estimate" = estimate ]; then
  echo "FAIL flat timing: revision $revision, an estimate on data that are not all routed, never a pass"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL flat timing: revision $revision has negative slack between registers, see $out/*/*.paths.txt"
  exit 1
fi
echo "PASS flat timing: revision $revision meets setup and hold between registers at both corners in both modes"
