# PROJECT CHECKS
# REVISION=B runs a check on revision B's layouts and sign-off runs, and its results go beside revision
# A's under names that end in -revB. The reset and equivalence checks read the RTL and the synthesized netlists,
# which both revisions share, so they have one result.
CHECKS_DIR ?= $(BUILD)/checks
EQUIV_DIR ?= $(CHECKS_DIR)/equiv
PYTHON ?= python3
signoff_suffix := $(if $(filter B,$(REVISION)),_b)

include tools/equiv.mk

# THRESHOLD VOLTAGE SHARE
.PHONY: vt-share
vt-share:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/vt_share.py --flow $(FLOW_ROOT) $(if $(revision_suffix),--suffix=$(revision_suffix)) \
	  | tee $(CHECKS_DIR)/vt_share$(revision_suffix).txt; exit $${PIPESTATUS[0]}

# UNKNOWN OUTPUTS AFTER RESET
# RESET_X_PATCH names a patch that the check applies to a copy of the RTL, such as the deliberate bad case
# tests/cases/reset_x_unreset.patch, which must make it fail.
RESET_X_DIR := $(CHECKS_DIR)/reset_x$(if $(RESET_X_PATCH),-patched)
RESET_X_PATCH ?=
reset_x_rtl = $(shell python3 -c 'import glob, json; \
	names = [name for pattern in json.load(open("designs/gmc_top.json"))["files"] for name in sorted(glob.glob(pattern))]; \
	print(" ".join(dict.fromkeys(names)))')

.PHONY: reset-x
reset-x:
	@rm -rf $(RESET_X_DIR); mkdir -p $(RESET_X_DIR)
	$(if $(RESET_X_PATCH),@cp -r rtl $(RESET_X_DIR)/rtl && patch -s -d $(RESET_X_DIR) -p1 < $(RESET_X_PATCH))
	@printf '$(if $(RESET_X_PATCH),$(abspath $(RESET_X_DIR)),$(CURDIR))/%s\n' $(reset_x_rtl) > $(RESET_X_DIR)/files.f
	@printf '$(CURDIR)/%s\n' $(wildcard sim/*.v) tests/gmc_reset_x_tb.sv >> $(RESET_X_DIR)/files.f
	@status=0; $(call SIM_RUN,$(RESET_X_DIR)/files.f,gmc_reset_x_tb,1,) > $(RESET_X_DIR)/run.log 2>&1 || status=$$?; \
	grep -E '^(UNKNOWN|checks)' $(RESET_X_DIR)/run.log | head -12; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(RESET_X_DIR)/run.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "PASS reset-x: no control output of gmc_top is unknown after reset"; \
	else \
	  tail -5 $(RESET_X_DIR)/run.log; echo "FAIL reset-x: exit $$status, see $(RESET_X_DIR)/run.log"; exit 1; \
	fi

# FLAT TIMING
# Every level's netlist is linked into one design, with each partition copy's parasitics under its instance.
# The estimate times what exists when the top is not yet routed, and never passes.
FLAT_ENV = FLAT_RUN="$(PNR_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) REVISION=$(REVISION) FLAT_FLOW_ROOT=$(FLOW_ROOT) \
	FLAT_SIGNOFF_ROOT=$(BUILD)/signoff

.PHONY: flat-timing flat-timing-estimate
flat-timing:
	@$(FLAT_ENV) FLAT_SDC_EDIT=$(FLAT_SDC_EDIT) \
	  scripts/flat_timing.sh $(CHECKS_DIR)/flat_timing$(revision_suffix)$(if $(FLAT_SDC_EDIT),-edited)

flat-timing-estimate:
	@$(FLAT_ENV) scripts/flat_timing.sh $(CHECKS_DIR)/flat_timing_estimate$(revision_suffix) estimate

# IDLE POWER
# Two power runs of each level on its final layout, one over the workload's window and one over the idle
# stretch, about 12 minutes each. IDLE_POWER_OPTIONS=--reuse reads the reports of earlier runs again.
IDLE_POWER_JOBS ?= 3
IDLE_POWER_OPTIONS ?=

.PHONY: idle-power
idle-power:
	$(PYTHON) scripts/idle_power.py --revision $(REVISION) --flow-root $(FLOW_ROOT) \
	  --out $(CHECKS_DIR)/power$(revision_suffix) -j $(IDLE_POWER_JOBS) $(IDLE_POWER_OPTIONS)

# TOP GRID IR DROP
# The top's grid from the M9 feed points down to the M6 to M7 vias, with each partition's current spread over the
# top's via sites above it. It stood in for the sign-off IR check while that drew a partition's current at the middle
# of each of its pins; since the abstracts write a pin shape for each partition M5 strap, the sign-off check serves,
# and this one remains as a second view of the upper grid. It does not reach the top's cells below M6.
# Each level's power comes from its whole sign-off run unless a report is named.
# The deliberate bad case tests/cases/top_ir_half_feeds.sed drops every other feed point and must fail on the drop.
TOP_IR_SLICE_REPORT ?= $(BUILD)/signoff/gmc_slice$(signoff_suffix)/report.json
TOP_IR_DIST_REPORT ?= $(BUILD)/signoff/gmc_dist$(signoff_suffix)/report.json
TOP_IR_TOP_REPORT ?= $(BUILD)/signoff/gmc_top$(signoff_suffix)/report.json
TOP_IR_SOURCES ?= signoff/gmc_top$(signoff_suffix).sources.toml
TOP_IR_OUT := $(CHECKS_DIR)/top_ir$(revision_suffix)
TOP_IR_RUN = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON) scripts/top_ir.py \
	--top-def $(call level_dir,gmc_top)/final.def --partition-def '$(FLOW_ROOT)/{level}$(revision_suffix)/final.def' \
	--slice-report $(TOP_IR_SLICE_REPORT) --dist-report $(TOP_IR_DIST_REPORT) --top-report $(TOP_IR_TOP_REPORT)

.PHONY: top-ir top-ir-bad
top-ir:
	@mkdir -p $(CHECKS_DIR)
	@$(TOP_IR_RUN) --sources $(TOP_IR_SOURCES) | tee $(TOP_IR_OUT).txt; exit $${PIPESTATUS[0]}

top-ir-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/top_ir_half_feeds.sed $(TOP_IR_SOURCES) > $(TOP_IR_OUT)_bad.sources.toml
	@status=0; $(TOP_IR_RUN) --sources $(TOP_IR_OUT)_bad.sources.toml > $(TOP_IR_OUT)_bad.txt || status=$$?; \
	grep -E '^(pass|fail|PASS|FAIL)' $(TOP_IR_OUT)_bad.txt; \
	if [ $$status -eq 1 ]; then echo "PASS top-ir-bad: the check fails on half the feed points"; \
	else echo "FAIL top-ir-bad: exit $$status, where only a drop over the limit may end it"; exit 1; fi

# FLOORPLAN CHECK BAD CASE
# tests/cases/floorplan_moved_pins.sed moves, reorders and renames pins of revision B's top floorplan, and each
# pin item of the check must fail on it.
FLOORPLAN_BAD_ITEMS := "pin spans" "pin names of both revisions" "north, south and west pins" \
	"east pin layers and heights" "east pins on the edge" "east pin order"

.PHONY: flow-check-bad
flow-check-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/floorplan_moved_pins.sed $(FLOW_ROOT)/gmc_top-revB/4_pdn.def > $(CHECKS_DIR)/floorplan_bad.def
	@status=0; $(PYTHON) scripts/floorplan_check.py --revision B --flow-root $(FLOW_ROOT) --levels gmc_top \
	  --top-def $(CHECKS_DIR)/floorplan_bad.def > $(CHECKS_DIR)/floorplan_bad.txt || status=$$?; \
	grep -E '^FAIL' $(CHECKS_DIR)/floorplan_bad.txt; passed=0; \
	for item in $(FLOORPLAN_BAD_ITEMS); do \
	  grep -q "^FAIL gmc_top $$item:" $(CHECKS_DIR)/floorplan_bad.txt || { echo "not failed: $$item"; passed=1; }; \
	done; \
	if [ $$status -eq 1 ] && [ $$passed -eq 0 ]; then echo "PASS flow-check-bad: every pin item fails on the moved pins"; \
	else echo "FAIL flow-check-bad: exit $$status, and every pin item must fail"; exit 1; fi

# PORT BUDGETS
# The port budgets and the slack left to each port group, setup at the slow corner and hold at the fast one,
# read from the top's whole sign-off run. PORT_SLACK_RUN names another run's folder. This is a table for the
# integration notes, not a pass or fail on the budgets, which the sign-off run judges; it fails only when it
# cannot read the run. The deliberate bad case tests/cases/port_slack_cut_row.sed cuts the slack off the
# first output row, and port-slack-bad must see the table fail on it.
PORT_SLACK_RUN ?= $(BUILD)/signoff/gmc_top$(signoff_suffix)
.PHONY: port-slack port-slack-bad
port-slack:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/port_slack.py --limits signoff/gmc_top$(signoff_suffix).limits.toml --run $(PORT_SLACK_RUN) \
	  | tee $(CHECKS_DIR)/port_slack$(revision_suffix).txt; exit $${PIPESTATUS[0]}

port-slack-bad:
	@rm -rf $(CHECKS_DIR)/port_slack_bad && mkdir -p $(CHECKS_DIR)/port_slack_bad/timing/func/SS $(CHECKS_DIR)/port_slack_bad/timing/func/FF
	@sed -f tests/cases/port_slack_cut_row.sed $(PORT_SLACK_RUN)/timing/func/SS/sta.tsv > $(CHECKS_DIR)/port_slack_bad/timing/func/SS/sta.tsv
	@cp $(PORT_SLACK_RUN)/timing/func/FF/sta.tsv $(CHECKS_DIR)/port_slack_bad/timing/func/FF/sta.tsv
	@if $(PYTHON) scripts/port_slack.py --limits signoff/gmc_top$(signoff_suffix).limits.toml \
	  --run $(CHECKS_DIR)/port_slack_bad > /dev/null 2> $(CHECKS_DIR)/port_slack_bad.txt; then \
	  echo "FAIL port-slack-bad: the table was written from a cut slack row"; exit 1; fi; \
	if grep -q "cannot read the slack row" $(CHECKS_DIR)/port_slack_bad.txt; then \
	  echo "PASS port-slack-bad: $$(cat $(CHECKS_DIR)/port_slack_bad.txt)"; \
	else echo "FAIL port-slack-bad: failed for another reason: $$(cat $(CHECKS_DIR)/port_slack_bad.txt)"; exit 1; fi

# ALL PROJECT CHECKS
# Each check runs for the revision given, which the sub-makes inherit.
.PHONY: checks
checks:
	@status=0; failed=""; for check in vt-share reset-x equiv flat-timing idle-power top-ir; do \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS checks: revision $(REVISION)"; \
	else echo "FAIL checks: revision $(REVISION),$$failed"; fi; exit $$status
