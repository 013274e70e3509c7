# CLOCK ARRIVAL AT THE PORT REGISTERS
# The routed levels are linked flat, each partition copy with its own
# parasitics, and the clock arrival at every register behind each port group
# is written for each corner. The layouts are only read, so FLOW_ROOT may
# name another build.
PORT_CLOCKS_DIR ?= $(BUILD)/port_clocks/$(REVISION)
PORT_CLOCKS_CORNERS := slow fast
port_clocks_groups = $(shell $(PYTHON) scripts/handoff_views.py groups --limits signoff/gmc_top.limits.toml)
port_clocks_netlists = $(foreach level,gmc_top gmc_slice gmc_dist,$(call level_dir,$(level))/final.v)
port_clocks_slice_spef = $(call level_dir,gmc_slice)/final.spef
port_clocks_copies = u_slice0 $(1) u_slice1 $(1) u_slice2 $(2) u_slice3 $(1) u_dist $(call level_dir,gmc_dist)/final.spef

# Arguments: corner, output folder, the slice SPEF of u_slice2.
port_clocks_run = PORT_CLOCKS_CORNER=$(1) PORT_CLOCKS_OUT=$(2)/$(1).csv \
  PORT_CLOCKS_NETLISTS="$(port_clocks_netlists)" PORT_CLOCKS_TOP_SPEF=$(call level_dir,gmc_top)/final.spef \
  PORT_CLOCKS_COPIES="$(call port_clocks_copies,$(port_clocks_slice_spef),$(3))" \
  PORT_CLOCKS_GROUPS="$(port_clocks_groups)" \
  $(PNR_RUN) $(PNR_LOG) $(2)/$(1).log scripts/port_clocks.tcl > $(2)/$(1).out 2>&1

.PHONY: port-clocks port-clocks-bad
port-clocks:
	@mkdir -p $(PORT_CLOCKS_DIR)
	@status=0; rm -f $(PORT_CLOCKS_DIR)/*.summary.txt; \
	for corner in $(PORT_CLOCKS_CORNERS); do \
	  $(call port_clocks_run,$$corner,$(PORT_CLOCKS_DIR),$(port_clocks_slice_spef)) || status=1; \
	  grep -h '^FAIL' $(PORT_CLOCKS_DIR)/$$corner.out; \
	  [ -s $(PORT_CLOCKS_DIR)/$$corner.summary.txt ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL port-clocks: revision $(REVISION), see $(PORT_CLOCKS_DIR)/*.log"; exit 1; fi; \
	{ echo "revision $(REVISION), layouts in $(FLOW_ROOT)"; \
	  head -1 $(PORT_CLOCKS_DIR)/slow.summary.txt; \
	  for corner in $(PORT_CLOCKS_CORNERS); do tail -n +2 $(PORT_CLOCKS_DIR)/$$corner.summary.txt; done; \
	} | tee $(PORT_CLOCKS_DIR)/summary.txt; \
	echo "port-clocks: revision $(REVISION) measured at $(PORT_CLOCKS_CORNERS), in $(PORT_CLOCKS_DIR)"

# The bad case leaves u_slice2 without its parasitics, which must stop the
# measurement with a failure that names the file.
port-clocks-bad:
	@mkdir -p $(PORT_CLOCKS_DIR)/bad
	@status=0; \
	$(call port_clocks_run,slow,$(PORT_CLOCKS_DIR)/bad,$(PORT_CLOCKS_DIR)/bad/missing.spef) || status=$$?; \
	grep -h '^FAIL' $(PORT_CLOCKS_DIR)/bad/slow.out; \
	if [ $$status -eq 1 ] && grep -q '^FAIL port clocks: .*/bad/missing.spef is missing' $(PORT_CLOCKS_DIR)/bad/slow.out; then \
	  echo "PASS port-clocks-bad: the measurement fails without the parasitics of u_slice2"; \
	else echo "FAIL port-clocks-bad: exit $$status, where the measurement must fail on the missing file"; exit 1; fi
