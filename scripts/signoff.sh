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
# machine's memory. A partition's run takes six cores and the top's three.
# Each run records its figures in runs/signoff.csv, and a top's levels check
# reads its partitions' runs.
#
# Six runs take longer than one working session here, so a run is kept when
# its report passed or is open on pending rows only, and nothing that it
# read has changed since: the same sign-off version, the same content of
# every tracked file outside runs/ and of every build file that the report
# lists. A top's stamp takes in its partitions' stamps.
input_stamp() {
  local level=$1
  {
    signoff --version
    git ls-files -z | grep -zv '^runs/' | xargs -0 sha256sum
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

for level in gmc_slice gmc_dist gmc_top gmc_slice_b gmc_dist_b gmc_top_b; do
  if kept_run "$level"; then
    echo "KEPT signoff-$level (inputs unchanged since its run)"
    continue
  fi
  cores=$([[ $level == gmc_top* ]] && echo 3 || echo 6)
  step signoff-$level signoff run signoff/$level.toml -j $cores --record --out build/signoff/$level
  if [ -s "build/signoff/$level/report.json" ]; then
    input_stamp "$level" > "build/signoff/$level/stamp"
  fi
done

# OWN CHECKS
# Each revision's checks read that revision's layouts and sign-off runs.
step route-revision-A make route-check REVISION=A
step route-revision-B make route-check REVISION=B
step equivalence make equiv EQUIV_FROM=final
step reset-x make reset-x
for revision in A B; do
  step scan-shift-$revision make scan-check SCAN_STAGE=final REVISION=$revision
  step vt-share-$revision make vt-share REVISION=$revision
  step flat-timing-$revision make flat-timing REVISION=$revision
  step top-ir-$revision make top-ir REVISION=$revision
  step idle-power-$revision make idle-power REVISION=$revision
  step floorplan-$revision make flow-check REVISION=$revision
  step handoff-$revision make handoff REVISION=$revision
done
step handoff-check make handoff-check

summarize
