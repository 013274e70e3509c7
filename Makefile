# Assabet-GMC implementation

.DEFAULT_GOAL := all
SHELL := /bin/bash
export BUILD := build
# A stage runs only when the content of an input has changed.
STAGE := scripts/stage.py

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include scan/scan.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include scripts/port_clocks.mk

.PHONY: all ci signoff
all: synth gmc_top-place

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

# ADOPTING A BUILD
# A build made before the stages kept their input records would be redone in
# full. This target writes the records of every result that exists and runs
# no stage. It trusts that each existing result was built from the inputs as
# they are now, so delete any result that is in doubt before adopting. It
# remakes every target, so each rule below these goals must run through the
# stage runner.
.PHONY: adopt
adopt:
	STAGE_ADOPT=1 $(MAKE) --always-make synth gmc_top-gds gmc_slice-views gmc_dist-views flow-pictures
	STAGE_ADOPT=1 $(MAKE) --always-make gmc_top-gds gmc_slice-views gmc_dist-views flow-pictures REVISION=B

# STAGE RECORDS
# The deliberate bad case in tests/cases/stage_never_skips.sed must fail.
.PHONY: stage-check stage-check-bad
stage-check:
	scripts/stage_check.sh

stage-check-bad:
	! scripts/stage_check.sh tests/cases/stage_never_skips.sed

# README PICTURE
# doc/layout.png is made from the placed top's picture by this rule.
.PHONY: layout-picture
layout-picture: $(abspath $(BUILD))/flow/gmc_top/5_place.png
	convert $< -resize 900x -strip doc/layout.png

# The routed slice and hub of revision A, and revision B's routed top.
.PHONY: doc-pictures
doc-pictures:
	$(MAKE) $(abspath $(BUILD))/flow/gmc_slice/final.png $(abspath $(BUILD))/flow/gmc_dist/final.png
	$(MAKE) REVISION=B $(abspath $(BUILD))/flow/gmc_top-revB/final.png
	convert $(abspath $(BUILD))/flow/gmc_slice/final.png -resize 600x -strip doc/slice_routed.png
	convert $(abspath $(BUILD))/flow/gmc_dist/final.png -resize 320x -strip doc/hub_routed.png
	convert $(abspath $(BUILD))/flow/gmc_top-revB/final.png -resize 800x -strip doc/top_revision_b.png

# ROUTED RESULTS
# Negative slack or a router violation fails unless signoff/pending lists it.
# The deliberate bad case in tests/cases/route_check_bad must fail.
.PHONY: route-check route-check-bad
route-check:
	$(PYTHON) scripts/route_check.py --flow-root $(FLOW_ROOT) --revision $(REVISION)

route-check-bad:
	! $(PYTHON) scripts/route_check.py --flow-root tests/cases/route_check_bad --pending /dev/null
