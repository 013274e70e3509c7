# PROJECT CHECKS
CHECKS_DIR ?= $(BUILD)/checks
PYTHON ?= python3

include tools/equiv.mk

# THRESHOLD VOLTAGE SHARE
.PHONY: vt-share
vt-share:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/vt_share.py --flow $(BUILD)/flow $(if $(filter B,$(REVISION)),--suffix=-revB) | tee $(CHECKS_DIR)/vt_share$(if $(filter B,$(REVISION)),-revB).txt; exit $${PIPESTATUS[0]}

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
.PHONY: flat-timing flat-timing-estimate
flat-timing:
	@FLAT_RUN="$(PNR_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) FLAT_SDC_EDIT=$(FLAT_SDC_EDIT) \
	  scripts/flat_timing.sh $(CHECKS_DIR)/flat_timing$(if $(FLAT_SDC_EDIT),-edited)

flat-timing-estimate:
	@FLAT_RUN="$(PNR_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing.sh $(CHECKS_DIR)/flat_timing_estimate estimate

# IDLE POWER
# Two power runs of each level on its final layout, one over the workload's window and one over the idle
# stretch, about 12 minutes each.
.PHONY: idle-power
idle-power:
	$(PYTHON) scripts/idle_power.py --out $(CHECKS_DIR)/power

# TOP GRID IR DROP
# The sign-off check cannot spread a hardened partition's current over the top's via sites, so the top's own
# share of the drop is solved here. Each level's power comes from its whole sign-off run unless a report is named.
# The deliberate bad case tests/cases/top_ir_half_feeds.sed drops every other feed point and must fail on the drop.
TOP_IR_SLICE_REPORT ?= $(BUILD)/signoff/gmc_slice/report.json
TOP_IR_DIST_REPORT ?= $(BUILD)/signoff/gmc_dist/report.json
TOP_IR_TOP_REPORT ?= $(BUILD)/signoff/gmc_top/report.json
TOP_IR_RUN = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON) scripts/top_ir.py --slice-report $(TOP_IR_SLICE_REPORT) \
	--dist-report $(TOP_IR_DIST_REPORT) --top-report $(TOP_IR_TOP_REPORT)

.PHONY: top-ir top-ir-bad
top-ir:
	@mkdir -p $(CHECKS_DIR)
	@$(TOP_IR_RUN) | tee $(CHECKS_DIR)/top_ir.txt; exit $${PIPESTATUS[0]}

top-ir-bad:
	@mkdir -p $(CHECKS_DIR)
	@sed -f tests/cases/top_ir_half_feeds.sed signoff/gmc_top.sources.toml > $(CHECKS_DIR)/top_ir_bad.sources.toml
	@status=0; $(TOP_IR_RUN) --sources $(CHECKS_DIR)/top_ir_bad.sources.toml > $(CHECKS_DIR)/top_ir_bad.txt || status=$$?; \
	grep -E '^(pass|fail|PASS|FAIL)' $(CHECKS_DIR)/top_ir_bad.txt; \
	if [ $$status -eq 1 ]; then echo "PASS top-ir-bad: the check fails on half the feed points"; \
	else echo "FAIL top-ir-bad: exit $$status, where only a drop over the limit may end it"; exit 1; fi

# ALL PROJECT CHECKS
.PHONY: checks
checks:
	@status=0; for check in vt-share reset-x equiv flat-timing idle-power top-ir; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status
