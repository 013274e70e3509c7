#!/usr/bin/env bash
# Runs every check that CI makes on a landing and ends with a count of
# passed and failed steps. Each step's log is in build/ci/.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci
source scripts/steps.sh

# FUNCTION
# Coverage counts lines and branches over every bench run. The mutants check proves survivors in up to
# 13 GB each, so it runs on two cores, beside the flow.
background function-gmc_top signoff run signoff/gmc_top.toml --only lock,design,bench,coverage,mutants -j 2 --out build/ci/function-gmc_top
step function-gmc_dist signoff run signoff/gmc_dist.toml --only lock,design --out build/ci/function-gmc_dist
step function-gmc_slice signoff run signoff/gmc_slice.toml --only lock,design --out build/ci/function-gmc_slice

# STAGE RECORDS
step stage-records make stage-check
step stage-check-fails-on-bad-case make stage-check-bad

# FLOW AT FULL SIZE
# Every level of both revisions goes through detailed routing to GDS.
step synthesis make synth
step flow-revision-A make -j 3 gmc_top-gds
step partition-views make -j 3 gmc_slice-views gmc_dist-views
step flow-revision-B make -j 3 gmc_top-gds REVISION=B

# ROUTED RESULTS
step route-revision-A make route-check REVISION=A
step route-revision-B make route-check REVISION=B
step route-check-fails-on-bad-case make route-check-bad

# CONSTRAINTS ON THE PLACED LEVELS
# The equivalence proof and the three levels' constraint checks run side by side, and are counted with
# the function check at the end.
background equivalence make equiv EQUIV_FROM=final
for level in gmc_slice gmc_dist gmc_top; do
  background early-$level signoff run signoff/$level.toml --early build/flow/$level/5_place.def \
    --out build/ci/early-$level
done

# FLOORPLAN AND SCAN TARGETS
step floorplan-A make flow-check REVISION=A
step floorplan-B make flow-check REVISION=B
step floorplan-check-fails-on-moved-pins make flow-check-bad
step scan-shift make scan-check SCAN_STAGE=final
step vt-share make vt-share

collect
summarize
