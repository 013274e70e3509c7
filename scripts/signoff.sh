#!/usr/bin/env bash
# Rebuilds every level of both revisions from the checkout to GDS, runs the
# sign-off command on each level, partitions first, and then the project's
# own checks. Each step's log is in build/signoff-steps/.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff-steps
source scripts/steps.sh

# LAYOUTS
step synthesis make synth
step flow-revision-A make -j 3 gmc_top-gds
step partition-views make -j 3 gmc_slice-views gmc_dist-views
step flow-revision-B make -j 3 gmc_top-gds REVISION=B
step partition-views-B make -j 3 gmc_slice-views gmc_dist-views REVISION=B

# FEED POINTS
# The IR checks' feed points follow the routed grids, so they are written
# again, and git shows any change to the committed files.
step feed-points python3 scripts/power_sources.py

# SIGN-OFF BY LEVEL
# One whole run at a time, because a run of a large level takes most of the
# machine's memory: partitions first, then the tops. Each run records its
# figures in runs/signoff.csv, and a top's levels check reads its
# partitions' runs.
#
# Six runs take longer than one working session here, so a run is kept when
# its report passed or is open on pending rows only, and nothing that it
# read has changed since: the same sign-off version, the same content of
# every tracked file outside runs/, doc/ and the README, which no run reads,
# and of every build file that the report lists. A top's stamp takes in its
# partitions' stamps.
input_stamp() {
  local level=$1
  {
    signoff --version
    git ls-files -z | grep -zvE '^(runs/|doc/|README\.md$)' | xargs -0 sha256sum
    python3 -c 'import json, sys; print("\n".join(sorted(json.load(open(sys.argv[1]))["inputs"])))' \
      "build/signoff/$level/report.json" | grep '^build/' | xargs -r sha256sum
    if [[ $level == gmc_top* ]]; then
      cat build/signoff/gmc_slice${level#gmc_top}/stamp build/signoff/gmc_dist${level#gmc_top}/stamp
    fi
  } | sha256sum | cut -d' ' -f1
}

kept_run() {
  local level=$1 report=build/signoff/$1/report.json
  [ -s "$report" ] && [ -s "build/signoff/$level/stamp" ] || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] not in ("PASS", "OPEN"))' "$report" \
    || return 1
  [ "$(input_stamp "$level")" = "$(cat "build/signoff/$level/stamp")" ]
}

signoff_level() {
  local level=$1 cores=$2
  if kept_run "$level"; then
    echo "KEPT signoff-$level (inputs unchanged since its run)"
    return
  fi
  step signoff-$level signoff run signoff/$level.toml -j "$cores" --record --out build/signoff/$level
  if [ -s "build/signoff/$level/report.json" ]; then
    input_stamp "$level" > "build/signoff/$level/stamp"
  fi
}

# MEMORY
# The machine's free memory once a minute, for the run record.
( while sleep 60; do echo "$(date -u +%FT%TZ) $(free -m | awk '/^Mem:/ {print $3 " MB used, " $7 " MB available"}')"; done ) \
  > "$STEP_LOGS/memory.log" 2>&1 &
memory_log=$!

# OWN CHECKS ON THE LAYOUTS
# These read only the layouts, so they run one after another on about three
# cores beside the sign-off runs.
chain "
route-revision-A make route-check REVISION=A
route-revision-B make route-check REVISION=B
equivalence make equiv EQUIV_FROM=final
reset-x make reset-x
scan-shift-A make scan-check SCAN_STAGE=final REVISION=A
scan-shift-B make scan-check SCAN_STAGE=final REVISION=B
vt-share-A make vt-share REVISION=A
vt-share-B make vt-share REVISION=B
floorplan-A make flow-check REVISION=A
floorplan-B make flow-check REVISION=B
handoff-A make handoff REVISION=A
handoff-B make handoff REVISION=B
"

# PARTITIONS
# A partition's run takes eight cores. Idle power reads the partitions' runs
# of its revision, so each revision's follows them on three cores beside the
# next runs. A top's run with the other revision's top power runs beside it
# peaked at 26 GB in use.
signoff_level gmc_slice 8
signoff_level gmc_dist 8
chain "idle-power-A make idle-power REVISION=A"
signoff_level gmc_slice_b 8
signoff_level gmc_dist_b 8
chain "idle-power-B make idle-power REVISION=B"

# TOPS
# A top's run takes ten cores and about 31 minutes, and peaked at 32 GB in use
# with revision A's idle power runs beside it. Its levels check reads its
# partitions' runs, and the top's own IR check and flat timing read its run.
signoff_level gmc_top 10
chain "
top-ir-A make top-ir REVISION=A
flat-timing-A make flat-timing REVISION=A
"
signoff_level gmc_top_b 10
chain "
top-ir-B make top-ir REVISION=B
flat-timing-B make flat-timing REVISION=B
"
collect
step handoff-check make handoff-check
kill "$memory_log"

summarize
