include tools/pnr.mk

# LOCATIONS
REVISION ?= A
FLOW_ROOT ?= $(abspath $(BUILD))/flow
SYNTH_ROOT ?= $(BUILD)/synth
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE_TOOL ?= openroad
PYTHON ?= python3
CONSTRAINTS_DIR ?= constraints
revision_suffix := $(if $(filter B,$(REVISION)),-revB)
level_dir = $(FLOW_ROOT)/$(1)$(revision_suffix)
ABSTRACT_DIR := $(call level_dir,abstract)

export PLATFORM_DIR REVISION ABSTRACT_DIR
export FLOW_COMMON := $(abspath flow/common)
export AREA_DIR := $(FLOW_ROOT)/area

# STAGE INPUTS
# Every stage hashes the prerequisites of its rule, the values named here and
# its command line, which holds the thread count. The shared scripts that a
# stage sources are among its prerequisites.
stage_values = REVISION=$(REVISION) PLATFORM_DIR=$(PLATFORM_DIR)
sdc_inputs = $(CONSTRAINTS_DIR)/$(1).func.sdc /opt/signoff/sdc.tcl
read_inputs := flow/common/read.tcl flow/common/liberty.tcl
open_inputs := flow/common/open.tcl flow/common/liberty.tcl
geometry_inputs := flow/common/geometry.tcl $(AREA_DIR)/gmc_slice.tcl $(AREA_DIR)/gmc_dist.tcl
place_inputs := flow/common/timing_setup.tcl flow/common/scan_swap.tcl flow/common/utilization.tcl \
  flow/common/scan_stitch.tcl flow/common/spares.tcl flow/common/placement_report.tcl
route_inputs := flow/common/stage_setup.tcl flow/common/corners.tcl flow/common/stage_report.tcl

# AREA
# Cell area after scan and the port widths of each level, which the
# geometry of every level reads. Both revisions share it.
define flow_area
$(AREA_DIR)/$(1).tcl: $(SYNTH_ROOT)/$(1)/$(1).v flow/common/area.tcl $(read_inputs) $(2)
	@mkdir -p $$(@D)
	$(STAGE) $$@ $$^ PLATFORM_DIR=$(PLATFORM_DIR) -- \
	  DESIGN=$(1) NETLIST=$$< AREA_FILE=$$@ $(PNR_RUN) $(PNR_LOG) $(AREA_DIR)/$(1).log flow/common/area.tcl
endef

$(eval $(call flow_area,gmc_slice))
$(eval $(call flow_area,gmc_dist))
$(eval $(call flow_area,gmc_top,$(ABSTRACT_DIR)/gmc_slice.lef $(ABSTRACT_DIR)/gmc_dist.lef))

# SCRIPTS AND SETTINGS
# A level's own stage script stands before the shared one in flow/common.
# The partitions' settings start from the values that they share.
stage_script = $(or $(wildcard flow/$(1)/$(2).tcl),flow/common/$(2).tcl)
settings_gmc_slice := flow/gmc_slice/settings.tcl flow/common/partition_settings.tcl
settings_gmc_dist := flow/gmc_dist/settings.tcl flow/common/partition_settings.tcl
settings_gmc_top := flow/gmc_top/settings.tcl

# STAGES
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it for other tools. Revision B's placement stitches the scan
# chains in revision A's order, and a partition of B starts from A's
# placement, so A's placement must come first.
kept_scan_order = $(if $(filter B,$(REVISION)),$(FLOW_ROOT)/$(1)/scan_order.txt)
placement_seed = $(if $(and $(filter B,$(REVISION)),$(filter-out gmc_top,$(1))),$(FLOW_ROOT)/$(1)/5_place.def)
stage_env = $(if $(filter place,$(2)),$(if $(call kept_scan_order,$(1)),SCAN_ORDER_FILE=$(call kept_scan_order,$(1))) \
  $(if $(call placement_seed,$(1)),PLACEMENT_SEED_DEF=$(call placement_seed,$(1))))
define flow_stage
$(call level_dir,$(1))/$(2)_$(3).odb: $(4) $(call stage_script,$(1),$(3)) $(settings_$(1))
	@mkdir -p $$(@D)
	$(STAGE) $$@ $$^ $(stage_values) -- \
	  DESIGN=$(1) FLOW_DIR=$$(@D) NETLIST=$(SYNTH_ROOT)/$(1)/$(1).v SDC=$(abspath $(CONSTRAINTS_DIR)/$(1).func.sdc) \
	  $(call stage_env,$(1),$(3)) $(PNR_RUN) $(PNR_LOG) $$(@D)/$(2)_$(3).log $(call stage_script,$(1),$(3))

.PHONY: $(1)-$(3)
$(1)-$(3): $(call level_dir,$(1))/$(2)_$(3).odb
endef

define flow_level
$(call flow_stage,$(1),1,floorplan,$(SYNTH_ROOT)/$(1)/$(1).v $(read_inputs) $(geometry_inputs) flow/common/tracks.tcl $(2))
$(call flow_stage,$(1),2,macros,$(call level_dir,$(1))/1_floorplan.odb $(open_inputs) $(geometry_inputs))
$(call flow_stage,$(1),3,pins,$(call level_dir,$(1))/2_macros.odb $(open_inputs) $(geometry_inputs) flow/common/pins.tcl)
$(call flow_stage,$(1),4,pdn,$(call level_dir,$(1))/3_pins.odb $(open_inputs))
$(call flow_stage,$(1),5,place,$(call level_dir,$(1))/4_pdn.odb $(open_inputs) $(place_inputs) $(call sdc_inputs,$(1)) \
  $(call kept_scan_order,$(1)) $(call placement_seed,$(1)) $(if $(call placement_seed,$(1)),flow/common/placement_seed.tcl))
endef

$(eval $(call flow_level,gmc_slice))
$(eval $(call flow_level,gmc_dist))
$(eval $(call flow_level,gmc_top,$(ABSTRACT_DIR)/gmc_slice.lef $(ABSTRACT_DIR)/gmc_dist.lef))

# ABSTRACTS
# The top is floorplanned on each partition's abstract, written from the
# partition's power grid stage.
$(ABSTRACT_DIR)/%.lef: $(call level_dir,%)/4_pdn.odb flow/common/abstract.tcl $(open_inputs)
	@mkdir -p $(@D)
	$(STAGE) $@ $^ $(stage_values) -- \
	  DESIGN=$* FLOW_DIR=$(call level_dir,$*) $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/common/abstract.tcl

# The top times its paths into the partitions against views of the placed
# partitions.
$(ABSTRACT_DIR)/%.lib: $(call level_dir,%)/5_place.odb flow/common/model.tcl $(open_inputs) flow/common/timing_setup.tcl \
    flow/%/settings.tcl flow/common/partition_settings.tcl $(call sdc_inputs,%)
	@mkdir -p $(@D)
	$(STAGE) $@ $^ $(stage_values) -- \
	  DESIGN=$* FLOW_DIR=$(call level_dir,$*) SDC=$(abspath $(CONSTRAINTS_DIR)/$*.func.sdc) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.model.log flow/common/model.tcl

$(call level_dir,gmc_top)/5_place.odb: $(ABSTRACT_DIR)/gmc_slice.lib $(ABSTRACT_DIR)/gmc_dist.lib
$(call level_dir,gmc_top)/5_place.odb: flow/gmc_top/regions.tcl

# PICTURES AND CHECKS
# Cells are drawn only where a row is a pixel or more, so the partitions are
# drawn at 0.2 um a pixel.
picture_resolution = $(if $(findstring gmc_top,$(1)),0.25,0.2)
.PRECIOUS: $(FLOW_ROOT)/%/5_place.png
$(FLOW_ROOT)/%/5_place.png: $(FLOW_ROOT)/%/5_place.odb flow/common/picture.tcl
	$(STAGE) $@ $^ $(stage_values) -- \
	  QT_QPA_PLATFORM=offscreen FLOW_DIR=$(@D) PICTURE_STAGE=5_place PICTURE_RESOLUTION=$(call picture_resolution,$*) \
	  $(PICTURE_TOOL) -no_splash -exit flow/common/picture.tcl

# A routed top is drawn with its signal wires, and a routed partition without
# them so that its SRAMs stay visible.
.PRECIOUS: $(FLOW_ROOT)/%/final.png
$(FLOW_ROOT)/%/final.png: $(FLOW_ROOT)/%/final.def flow/common/picture.tcl
	$(STAGE) $@ $^ $(stage_values) -- \
	  QT_QPA_PLATFORM=offscreen FLOW_DIR=$(@D) PICTURE_STAGE=final $(if $(findstring gmc_top,$*),PICTURE_WIRES=1) \
	  PICTURE_RESOLUTION=$(call picture_resolution,$*) $(PICTURE_TOOL) -no_splash -exit flow/common/picture.tcl

.PHONY: flow-pictures flow-check
flow-pictures: $(foreach level,gmc_slice gmc_dist gmc_top,$(call level_dir,$(level))/5_place.png)

flow-check:
	$(PYTHON) scripts/floorplan_check.py --revision $(REVISION) --flow-root $(FLOW_ROOT)

# CLOCK TREE AND ROUTING
# The partitions go on from placement to a routed layout, its GDS and one
# timing view a corner. The stream step needs a Python with KLayout's module.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
VIEW_CORNERS := slow typical fast

define route_level
$(call flow_stage,$(1),6,cts,$(call level_dir,$(1))/5_place.odb $(route_inputs) flow/common/port_buffers.tcl \
  flow/common/macro_clocks.tcl $(call sdc_inputs,$(1)))
$(call flow_stage,$(1),7,groute,$(call level_dir,$(1))/6_cts.odb $(route_inputs) flow/common/port_buffers.tcl $(call sdc_inputs,$(1)))
$(call flow_stage,$(1),8,droute,$(call level_dir,$(1))/7_groute.odb $(route_inputs) $(call sdc_inputs,$(1)))

$(call level_dir,$(1))/final.def: $(call level_dir,$(1))/8_droute.odb flow/common/finish.tcl $(settings_$(1)) $(route_inputs) \
    $(call sdc_inputs,$(1))
	$(STAGE) $$@ $$^ $(stage_values) -- \
	  DESIGN=$(1) FLOW_DIR=$$(@D) SDC=$(abspath $(CONSTRAINTS_DIR)/$(1).func.sdc) \
	  $(PNR_RUN) $(PNR_LOG) $$(@D)/9_finish.log flow/common/finish.tcl

$(call level_dir,$(1))/final.gds: $(call level_dir,$(1))/final.def flow/common/stream.py
	$(STAGE) $$@ $$^ $(stage_values) -- DESIGN=$(1) FLOW_DIR=$$(@D) $(KLAYOUT_PYTHON) flow/common/stream.py

# The views read the final database and parasitics, which the finish stage
# writes with the DEF.
$(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_DIR)/$(1)_$(corner).lib): $(ABSTRACT_DIR)/$(1)_%.lib: \
    $(call level_dir,$(1))/final.def flow/common/views.tcl flow/common/corners.tcl $(call sdc_inputs,$(1))
	@mkdir -p $$(@D)
	$(STAGE) $$@ $$^ $(call level_dir,$(1))/final.odb $(call level_dir,$(1))/final.spef $(stage_values) -- \
	  DESIGN=$(1) VIEW_CORNER=$$* FLOW_DIR=$(call level_dir,$(1)) SDC=$(abspath $(CONSTRAINTS_DIR)/$(1).func.sdc) \
	  $(PNR_RUN) $(PNR_LOG) $(call level_dir,$(1))/views_$$*.log flow/common/views.tcl

.PHONY: $(1)-finish $(1)-gds $(1)-views
$(1)-finish: $(call level_dir,$(1))/final.def
$(1)-gds: $(call level_dir,$(1))/final.gds
$(1)-views: $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_DIR)/$(1)_$(corner).lib)
endef

$(eval $(call route_level,gmc_slice))
$(eval $(call route_level,gmc_dist))

# TOP CLOCK TREE AND ROUTING
# The top is timed against the routed partitions' views at each corner and
# its GDS takes in the partitions' own. Its last violations are repaired on
# the routed layout by the ECO stage.
top_views := $(foreach partition,gmc_slice gmc_dist,$(foreach corner,slow fast,$(ABSTRACT_DIR)/$(partition)_$(corner).lib))
top_route_inputs := $(route_inputs) flow/gmc_top/partition_views.tcl flow/gmc_top/root_gates.tcl $(call sdc_inputs,gmc_top)

$(eval $(call flow_stage,gmc_top,6,cts,$(call level_dir,gmc_top)/5_place.odb $(top_route_inputs) $(top_views) flow/common/port_buffers.tcl))
$(eval $(call flow_stage,gmc_top,7,groute,$(call level_dir,gmc_top)/6_cts.odb $(top_route_inputs)))
$(eval $(call flow_stage,gmc_top,8,droute,$(call level_dir,gmc_top)/7_groute.odb $(route_inputs) $(call sdc_inputs,gmc_top)))
$(eval $(call flow_stage,gmc_top,9,eco,$(call level_dir,gmc_top)/8_droute.odb $(top_route_inputs) flow/common/eco.tcl flow/common/port_buffers.tcl \
  flow/gmc_top/port_clocks.tcl))

$(call level_dir,gmc_top)/final.def: $(call level_dir,gmc_top)/9_eco.odb flow/gmc_top/finish.tcl flow/gmc_top/settings.tcl \
    $(top_route_inputs)
	$(STAGE) $@ $^ $(stage_values) -- \
	  DESIGN=gmc_top FLOW_DIR=$(@D) SDC=$(abspath $(CONSTRAINTS_DIR)/gmc_top.func.sdc) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/9_finish.log flow/gmc_top/finish.tcl

$(call level_dir,gmc_top)/final.gds: $(call level_dir,gmc_top)/final.def flow/common/stream.py \
    $(foreach partition,gmc_slice gmc_dist,$(call level_dir,$(partition))/final.gds $(ABSTRACT_DIR)/$(partition).lef)
	$(STAGE) $@ $^ $(stage_values) -- \
	  DESIGN=gmc_top FLOW_DIR=$(@D) PARTITION_ROOT=$(FLOW_ROOT) REVISION_SUFFIX=$(revision_suffix) \
	  $(KLAYOUT_PYTHON) flow/common/stream.py

.PHONY: gmc_top-finish gmc_top-gds
gmc_top-finish: $(call level_dir,gmc_top)/final.def
gmc_top-gds: $(call level_dir,gmc_top)/final.gds
