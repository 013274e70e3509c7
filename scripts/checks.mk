# PROJECT CHECKS
CHECKS_DIR ?= $(BUILD)/checks
PYTHON ?= python3

include tools/equiv.mk

# THRESHOLD VOLTAGE SHARE
.PHONY: vt-share
vt-share:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/vt_share.py --flow $(BUILD)/flow $(if $(filter B,$(REVISION)),--suffix=-revB) | tee $(CHECKS_DIR)/vt_share$(if $(filter B,$(REVISION)),-revB).txt; exit $${PIPESTATUS[0]}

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
