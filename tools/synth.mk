SYNTH_DIR := $(BUILD)/synth
SYNTH_LEVELS := gmc_top gmc_dist gmc_slice
SYNTH_THREADS ?= 4
SYNTH_BOXES_gmc_top := gmc_dist gmc_slice

# RTL of a level, in the order and with the patterns of its design file
synth_files = $(shell python3 -c 'import glob, json, sys; \
	names = [name for pattern in json.load(open(sys.argv[1]))["files"] for name in sorted(glob.glob(pattern))]; \
	print(" ".join(dict.fromkeys(names)))' designs/$(1).json)

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# LIBRARIES FOR THE REFERENCE
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,L R,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_64x256.lib

# NETLISTS
# Each netlist comes with a reference of the RTL for the equivalence check. The stage runner redoes a level
# only when the content of an input, its command line or the synthesis version changes, so that touching a
# file redoes nothing.
SYNTH_VERSION := $(shell gatesyn --version)
synth_inputs = designs/$(1).json constraints/$(1).func.sdc /opt/signoff/sdc.tcl tools/synth.tcl tools/synth.sh \
	$(call synth_files,$(1))

define synth_level
$(SYNTH_DIR)/$(1)/$(1).v: $(call synth_inputs,$(1))
	@mkdir -p $$(@D)
	$(STAGE) $$@ $$^ VERSION="$(SYNTH_VERSION)" -- \
		SYNTH_FILES="$$(call synth_files,$(1))" SYNTH_BOXES="$(SYNTH_BOXES_$(1))" SYNTH_LIBS="$(SYNTH_LIBS)" \
		SYNTH_SDC=constraints/$(1).func.sdc SYNTH_THREADS=$(SYNTH_THREADS) tools/synth.sh $(1) $(SYNTH_DIR)/$(1)

synth-$(1): $(SYNTH_DIR)/$(1)/$(1).v
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
