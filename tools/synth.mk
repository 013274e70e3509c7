SYNTH_DIR := $(BUILD)/synth
SYNTH_LEVELS := gmc_top gmc_dist gmc_slice
SYNTH_THREADS ?= 4
SYNTH_BOXES_gmc_top := gmc_dist gmc_slice

# RTL of a level, in the order and with the patterns of its design file
synth_files = $(shell python3 -c 'import glob, json, sys; \
	names = [name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))]; \
	print(" ".join(dict.fromkeys(names)))' designs/$(1).json)

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) FORCE
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# INPUT STAMPS
# A stamp changes only when the content of an input does, so that touching a file redoes nothing.
$(SYNTH_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo "$(SYNTH_BOXES_$*)"; \
	   sha256sum designs/$*.json constraints/$*.func.sdc /opt/signoff/sdc.tcl tools/synth.tcl tools/synth.mk $(call synth_files,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LIBRARIES FOR THE REFERENCE
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,L R,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_64x256.lib

# NETLISTS
# Each netlist comes with a reference of the RTL for the equivalence check, without the scan outputs that
# layout rewires.
define synth_level
$(SYNTH_DIR)/$(1)/$(1).v: $(SYNTH_DIR)/$(1)/inputs.sha256
	rm -rf $(SYNTH_DIR)/$(1)/stages $$@
	SYNTH_FILES="$$(call synth_files,$(1))" SYNTH_BOXES="$(SYNTH_BOXES_$(1))" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(SYNTH_DIR)/$(1)/run.json tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) \
		> $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	@{ date -u +%FT%TZ; grep -h "\[FLOW-040\]" $(SYNTH_DIR)/$(1)/synth.log; sed 1d $(SYNTH_DIR)/$(1)/results.txt; } \
		> $(SYNTH_DIR)/$(1)/record.txt
	@gatesyn ref --top $(1) $$(addprefix --lib ,$(SYNTH_LIBS)) $$(addprefix --blackbox ,$(SYNTH_BOXES_$(1))) \
		--remove-port scan_out --findings $(SYNTH_DIR)/$(1)/reference.findings -o $(SYNTH_DIR)/$(1)/reference.v \
		$$(call synth_files,$(1)) >> $(SYNTH_DIR)/$(1)/synth.log 2>&1
	@sed -n 2p $(SYNTH_DIR)/$(1)/record.txt

synth-$(1): $(SYNTH_DIR)/$(1)/$(1).v
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
