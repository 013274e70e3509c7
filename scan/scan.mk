# Scan shift check of every level. The simulator's command comes from the
# tools' make file, and the place-and-route command from the flow's.
include tools/scan.mk

SCAN_ROOT ?= $(BUILD)/scan
SCAN_STAGE ?= 5_place
SCAN_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := sim/fakeram_256x128.v sim/fakeram7_64x256.v
SCAN_LEVELS := gmc_slice gmc_dist gmc_top

# NETLISTS AFTER STITCHING
# The finish stage writes final.v beside the final layout, so the check reads that netlist as it stands and
# never writes it again.
ifneq ($(SCAN_STAGE),final)
$(FLOW_ROOT)/%/$(SCAN_STAGE).v: $(FLOW_ROOT)/%/$(SCAN_STAGE).odb scan/write_netlist.tcl
	FLOW_DIR=$(@D) SCAN_STAGE=$(SCAN_STAGE) $(PNR_RUN) $(PNR_LOG) $(@D)/$(SCAN_STAGE)_netlist.log scan/write_netlist.tcl
endif

scan_netlist = $(call level_dir,$(1))/$(SCAN_STAGE).v
scan_report = $(call level_dir,$(1))/scan_chains.rpt

# The top is simulated with both partitions' own stitched netlists, so its
# bits 39 to 0 are shifted through the partitions' chains.
scan_partitions_gmc_top := gmc_slice gmc_dist
scan_partition_arguments = $(foreach partition,$(scan_partitions_$(1)), \
	--partition $(partition)=$(call scan_netlist,$(partition)),$(call scan_report,$(partition)))
scan_check = $(PYTHON) scripts/scan_shift_check.py --top $(1) --netlist $(call scan_netlist,$(1)) \
	--chains $(call scan_report,$(1)) $(call scan_partition_arguments,$(1)) \
	--cells $(SCAN_CELLS) $(addprefix --model ,$(SCAN_MODELS)) \
	--out $(SCAN_ROOT)/$(1)$(revision_suffix)$(2) --simulator '$(SCAN_SIM_RUN)'

# CHECKS
# The broken run rewires one scan input and passes only when the check fails.
define scan_level
.PHONY: scan-check-$(1) scan-check-broken-$(1)
scan-check-$(1): $(foreach level,$(1) $(scan_partitions_$(1)),$(call scan_netlist,$(level)))
	$(call scan_check,$(1))

scan-check-broken-$(1): $(foreach level,$(1) $(scan_partitions_$(1)),$(call scan_netlist,$(level)))
	! $(call scan_check,$(1),-broken) --break-chain
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

.PHONY: scan-check
scan-check: $(addprefix scan-check-,$(SCAN_LEVELS)) $(addprefix scan-check-broken-,$(SCAN_LEVELS))
