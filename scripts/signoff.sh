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

# FEED POINTS
# The IR checks' feed points follow the routed grids, so they are written
# again, and git shows any change to the committed files.
step feed-points python3 scripts/power_sources.py

# SIGN-OFF BY LEVEL
# One whole run at a time, because a run of a large level takes most of the
# machine's memory.
for level in gmc_slice gmc_dist gmc_top gmc_slice_b gmc_dist_b gmc_top_b; do
  step signoff-$level signoff run signoff/$level.toml -j 3 --out build/signoff/$level
done

# OWN CHECKS
step route-revision-A make route-check REVISION=A
step route-revision-B make route-check REVISION=B
step equivalence make equiv EQUIV_FROM=final
step scan-shift make scan-check SCAN_STAGE=final
step vt-share make vt-share
step vt-share-revision-B make vt-share REVISION=B
step reset-x make reset-x
step flat-timing make flat-timing
step top-ir make top-ir
step idle-power make idle-power
step floorplan-A make flow-check REVISION=A
step floorplan-B make flow-check REVISION=B

summarize
