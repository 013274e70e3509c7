# HAND-OFF VIEWS
HANDOFF_ROOT ?= $(BUILD)/handoff
HANDOFF_DIR := $(HANDOFF_ROOT)/$(REVISION)
HANDOFF_CORNERS := slow typical fast
HANDOFF_SIGNOFF_ROOT ?= $(BUILD)/signoff
handoff_top := $(call level_dir,gmc_top)
handoff_partitions := gmc_slice gmc_dist
handoff_sdc := $(CONSTRAINTS_DIR)/gmc_top.func.sdc $(CONSTRAINTS_DIR)/gmc_top.shift.sdc
handoff_views := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gmc_top_$(corner).lib)

# A flow root outside the build folder is read as it stands, so that make
# never rebuilds another build's layout. The stage runner then decides from
# the content of the layout files alone.
handoff_flow_owned := $(filter $(abspath $(BUILD))/%,$(abspath $(FLOW_ROOT)))
handoff_needs = $(if $(handoff_flow_owned),$(1),handoff-always)

.PHONY: handoff handoff-always
handoff-always:
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# ABSTRACT AND PIN FILE
$(HANDOFF_DIR)/gmc_top.lef: $(call handoff_needs,$(handoff_top)/final.def) flow/handoff/layout.tcl
	@mkdir -p $(@D)/work
	@test -s $(HANDOFF_DIR)/gmc_top.pins.csv || rm -f $@.inputs
	$(STAGE) $@ $(handoff_top)/final.odb flow/handoff/layout.tcl $(stage_values) -- \
	  DESIGN=gmc_top FLOW_DIR=$(handoff_top) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(PNR_RUN) $(PNR_LOG) $(HANDOFF_DIR)/work/layout.log flow/handoff/layout.tcl

$(HANDOFF_DIR)/gmc_top.pins.csv: $(HANDOFF_DIR)/gmc_top.lef

# LIBERTY
# Each corner is written in its own session from the routed netlists and
# parasitics of every level. The session also times each input's setup
# shortfall of the model, and the view is the model with its setup tables
# raised by that shortfall.
handoff_netlists := $(foreach partition,$(handoff_partitions),$(call level_dir,$(partition))/final.v) $(handoff_top)/final.v
handoff_level_spefs := $(handoff_top)/final.spef $(foreach partition,$(handoff_partitions),$(call level_dir,$(partition))/final.spef)
handoff_instances := u_slice0 u_slice1 u_slice2 u_slice3 u_dist
handoff_view_copies = $(foreach copy,$(handoff_instances),$(copy) $(call level_dir,$(if $(findstring slice,$(copy)),gmc_slice,gmc_dist))/final.spef)

$(handoff_views): $(HANDOFF_DIR)/gmc_top_%.lib: $(call handoff_needs,$(handoff_top)/final.def \
    $(foreach partition,$(handoff_partitions),$(call level_dir,$(partition))/final.def)) \
    flow/handoff/liberty.tcl flow/common/corners.tcl flow/common/setup_shortfall.tcl $(call sdc_inputs,gmc_top) \
    scripts/raise_setup_tables.py
	@mkdir -p $(@D)/work
	$(STAGE) $(HANDOFF_DIR)/work/setup_shortfall_$*.csv $(handoff_netlists) $(handoff_level_spefs) \
	  flow/handoff/liberty.tcl flow/common/corners.tcl flow/common/setup_shortfall.tcl $(call sdc_inputs,gmc_top) \
	  $(stage_values) -- \
	  DESIGN=gmc_top VIEW_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) \
	  VIEW_NETLISTS="$(handoff_netlists)" VIEW_TOP_SPEF=$(handoff_top)/final.spef \
	  VIEW_COPIES="$(handoff_view_copies)" SDC=$(abspath $(CONSTRAINTS_DIR)/gmc_top.func.sdc) \
	  $(PNR_RUN) $(PNR_LOG) $(HANDOFF_DIR)/work/liberty_$*.log flow/handoff/liberty.tcl
	$(STAGE) $@ $(HANDOFF_DIR)/work/gmc_top_$*.model.lib $(HANDOFF_DIR)/work/setup_shortfall_$*.csv \
	  scripts/raise_setup_tables.py -- \
	  $(PYTHON) scripts/raise_setup_tables.py --liberty $(HANDOFF_DIR)/work/gmc_top_$*.model.lib \
	  --shortfall $(HANDOFF_DIR)/work/setup_shortfall_$*.csv --out $@

# SHORTFALL OF THE PARTITIONS' VIEWS
# A measurement, not a check: each partition's view at each corner against its
# routed netlist, with the view's own constraints and parasitics. The summary
# gives each view's largest shortfall.
PARTITION_SHORTFALL_DIR := $(HANDOFF_ROOT)/partitions/$(REVISION)
partition_shortfalls := $(foreach partition,$(handoff_partitions),$(foreach corner,$(HANDOFF_CORNERS),\
  $(PARTITION_SHORTFALL_DIR)/$(partition)_$(corner).csv))

define partition_shortfall
$(PARTITION_SHORTFALL_DIR)/$(1)_$(2).csv: $(ABSTRACT_DIR)/$(1)_$(2).lib $(call level_dir,$(1))/final.def \
    flow/handoff/partition_shortfall.tcl flow/common/corners.tcl flow/common/setup_shortfall.tcl
	@mkdir -p $$(@D)
	$(STAGE) $$@ $(call level_dir,$(1))/final.odb $(call level_dir,$(1))/final.spef $(call level_dir,$(1))/view_$(2).sdc \
	  flow/handoff/partition_shortfall.tcl flow/common/corners.tcl flow/common/setup_shortfall.tcl $(stage_values) -- \
	  VIEW_CORNER=$(2) FLOW_DIR=$(call level_dir,$(1)) SHORTFALL_OUT=$$@ \
	  $(PNR_RUN) $(PNR_LOG) $(PARTITION_SHORTFALL_DIR)/$(1)_$(2).log flow/handoff/partition_shortfall.tcl
endef

$(foreach partition,$(handoff_partitions),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call partition_shortfall,$(partition),$(corner)))))

.PHONY: partition-shortfall
partition-shortfall: $(partition_shortfalls)
	@for file in $^; do \
	  awk -F, -v view=$$(basename $$file .csv) \
	    'FNR == 1 { if ($$0 !~ /^pin,clock,edge,shortfall_ps,/) { bad = 1; exit }; next } \
	     { count++; if ($$4 > worst) { worst = $$4; pin = $$1 "/" $$3 } } \
	     END { if (bad) { print view ": no header"; exit 1 }; printf "%s: %d input edges short, largest %.3f ps at %s\n", view, count, worst, count ? pin : "-" }' \
	    $$file || exit 1; \
	done

# RESOLVED CONSTRAINTS
# Each mode's sign-off constraints, written again at each corner with the
# port budgets' reference pin fixed.
handoff_modes := func shift
handoff_resolved := $(foreach mode,$(handoff_modes),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gmc_top.$(mode).$(corner).sdc))

define handoff_resolve
$(HANDOFF_DIR)/gmc_top.$(1).$(2).sdc: $(call handoff_needs,$(handoff_top)/final.def \
    $(foreach partition,$(handoff_partitions),$(ABSTRACT_DIR)/$(partition)_$(2).lib)) \
    flow/handoff/sdc.tcl flow/common/corners.tcl $(CONSTRAINTS_DIR)/gmc_top.$(1).sdc /opt/signoff/sdc.tcl
	@mkdir -p $$(@D)/work
	$(STAGE) $$@ $(handoff_top)/final.odb $(handoff_top)/final.spef \
	  $(foreach partition,$(handoff_partitions),$(ABSTRACT_DIR)/$(partition)_$(2).lib) \
	  flow/handoff/sdc.tcl flow/common/corners.tcl $(CONSTRAINTS_DIR)/gmc_top.$(1).sdc /opt/signoff/sdc.tcl $(stage_values) -- \
	  DESIGN=gmc_top VIEW_CORNER=$(2) SDC_MODE=$(1) FLOW_DIR=$(handoff_top) HANDOFF_DIR=$(HANDOFF_DIR) \
	  SDC=$(abspath $(CONSTRAINTS_DIR)/gmc_top.$(1).sdc) \
	  $(PNR_RUN) $(PNR_LOG) $(HANDOFF_DIR)/work/sdc_$(1)_$(2).log flow/handoff/sdc.tcl
endef

$(foreach mode,$(handoff_modes),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_resolve,$(mode),$(corner)))))

# GDS, NETLIST, PARASITICS, CONSTRAINTS AND MANIFEST
# The GDS is checked for both partition types and the SRAMs before it is
# copied, which needs a Python with KLayout's module.
handoff_copies := $(handoff_top)/final.gds $(handoff_top)/final.v $(handoff_top)/final.spef \
  $(foreach partition,$(handoff_partitions),$(call level_dir,$(partition))/final.v $(call level_dir,$(partition))/final.spef)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_DIR)/gmc_top.lef $(handoff_views) $(handoff_resolved) \
    $(call handoff_needs,$(handoff_top)/final.gds $(foreach partition,$(handoff_partitions),$(call level_dir,$(partition))/final.def)) \
    scripts/handoff_views.py $(handoff_sdc)
	$(STAGE) $@ $(HANDOFF_DIR)/gmc_top.lef $(HANDOFF_DIR)/gmc_top.pins.csv $(handoff_views) $(handoff_resolved) $(handoff_copies) \
	  scripts/handoff_views.py $(handoff_sdc) $(stage_values) -- \
	  $(KLAYOUT_PYTHON) scripts/handoff_views.py assemble --out $(HANDOFF_DIR) --revision $(REVISION) \
	  --top $(handoff_top) $(foreach partition,$(handoff_partitions),--partition $(call level_dir,$(partition))) \
	  $(foreach sdc,$(handoff_sdc),--sdc $(sdc))

# PORT TIMING OF THE MODEL AND OF THE FLAT BLOCK
# Each corner's Liberty view is timed alone in a wrapper, and the routed
# levels are linked flat and timed with the same port constraints.
HANDOFF_CHECK_DIR := $(HANDOFF_ROOT)/check/$(REVISION)
handoff_groups = $(shell $(PYTHON) scripts/handoff_views.py groups --limits signoff/gmc_top.limits.toml)
handoff_timing := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/flat_$(corner).csv $(HANDOFF_CHECK_DIR)/model_$(corner).csv)

$(HANDOFF_CHECK_DIR)/wrapper.v: $(HANDOFF_DIR)/MANIFEST.txt scripts/handoff_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_views.py wrapper --netlist $(HANDOFF_DIR)/gmc_top.v --out $@

$(HANDOFF_CHECK_DIR)/model_%.csv: $(HANDOFF_DIR)/gmc_top_%.lib $(HANDOFF_DIR)/gmc_top.lef $(HANDOFF_CHECK_DIR)/wrapper.v \
    flow/handoff/port_timing.tcl flow/common/corners.tcl signoff/gmc_top.limits.toml
	$(STAGE) $@ $^ $(stage_values) -- \
	  VIEW_CORNER=$* TIMING_SIDE=model TIMING_OUT=$@ TIMING_LEF=$(HANDOFF_DIR)/gmc_top.lef \
	  TIMING_LIBERTY=$(HANDOFF_DIR)/gmc_top_$*.lib TIMING_WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v \
	  TIMING_GROUPS="$(handoff_groups)" $(PNR_RUN) $(PNR_LOG) $(HANDOFF_CHECK_DIR)/model_$*.log flow/handoff/port_timing.tcl

$(HANDOFF_CHECK_DIR)/flat_%.csv: $(HANDOFF_DIR)/MANIFEST.txt flow/handoff/port_timing.tcl flow/common/corners.tcl \
    signoff/gmc_top.limits.toml
	@mkdir -p $(@D)
	$(STAGE) $@ $(HANDOFF_DIR)/gmc_top.v $(HANDOFF_DIR)/gmc_top.spef $(HANDOFF_DIR)/gmc_slice.spef $(HANDOFF_DIR)/gmc_dist.spef \
	  flow/handoff/port_timing.tcl flow/common/corners.tcl signoff/gmc_top.limits.toml $(stage_values) -- \
	  VIEW_CORNER=$* TIMING_SIDE=flat TIMING_OUT=$@ TIMING_NETLISTS=$(HANDOFF_DIR)/gmc_top.v \
	  TIMING_TOP_SPEF=$(HANDOFF_DIR)/gmc_top.spef \
	  TIMING_COPIES="$(foreach copy,$(handoff_instances),$(copy) $(HANDOFF_DIR)/$(if $(findstring slice,$(copy)),gmc_slice,gmc_dist).spef)" \
	  TIMING_GROUPS="$(handoff_groups)" $(PNR_RUN) $(PNR_LOG) $(HANDOFF_CHECK_DIR)/flat_$*.log flow/handoff/port_timing.tcl

.PHONY: handoff-timing
handoff-timing: $(handoff_timing)

# CHECKS OF THE VIEWS
# Both revisions' views must exist. The check of the outline reads the
# whole sign-off runs' reports, and a missing report fails it.
handoff_check = $(PYTHON) scripts/handoff_check.py --root $(HANDOFF_ROOT)
handoff_reports = --report A=$(HANDOFF_SIGNOFF_ROOT)/gmc_top/report.json --report B=$(HANDOFF_SIGNOFF_ROOT)/gmc_top_b/report.json
HANDOFF_TOLERANCE_PS ?= 5

.PHONY: handoff-check handoff-check-bad
handoff-check:
	@status=0; \
	for revision in A B; do $(MAKE) --no-print-directory handoff-timing REVISION=$$revision || status=1; done; \
	$(handoff_check) ports || status=1; \
	$(handoff_check) pins || status=1; \
	$(handoff_check) outline $(handoff_reports) || status=1; \
	$(handoff_check) timing --tolerance $(HANDOFF_TOLERANCE_PS) --out $(HANDOFF_ROOT)/check/timing.txt || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS handoff-check"; else echo "FAIL handoff-check"; fi; exit $$status

# Each bad case edits a copy of one view, puts a slice's GDS in place of
# the top's, or raises the setup tables of a pin or clock that the Liberty
# lacks, and each check must fail on it with its own verdict (exit 1), never
# a crash.
handoff_bad_dir := $(HANDOFF_ROOT)/check/bad
handoff_expect_fail = status=0; $(1) > $(handoff_bad_dir)/$(2).txt 2>&1 || status=$$?; \
	grep -E '^FAIL' $(handoff_bad_dir)/$(2).txt | head -3; \
	if [ $$status -eq 1 ]; then echo "PASS handoff-check-bad $(2): the check fails"; \
	else echo "FAIL handoff-check-bad $(2): exit $$status, where the check must fail"; bad=1; fi

handoff_bad_inputs := $(foreach revision,A B,$(addprefix $(HANDOFF_ROOT)/$(revision)/,gmc_top.lef gmc_top.pins.csv)) \
  $(HANDOFF_ROOT)/A/gmc_top_slow.lib \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/check/B/flat_$(corner).csv $(HANDOFF_ROOT)/check/B/model_$(corner).csv)

handoff-check-bad:
	@for input in $(handoff_bad_inputs); do \
	  [ -s $$input ] || { echo "FAIL handoff-check-bad: $$input is missing, so no bad case can be made"; exit 1; }; \
	done
	@rm -rf $(handoff_bad_dir); mkdir -p $(handoff_bad_dir); bad=0; \
	sed -f tests/cases/handoff_lef_direction.sed $(HANDOFF_ROOT)/B/gmc_top.lef > $(handoff_bad_dir)/direction.lef; \
	$(call handoff_expect_fail,$(handoff_check) ports --view B:lef=$(handoff_bad_dir)/direction.lef,ports); \
	for spec in north_moved:B east_layer:B strip:AB; do \
	  case=$${spec%%:*}; edited=$${spec#*:}; \
	  for revision in A B; do \
	    if [[ $$edited == *$$revision* ]]; then \
	      sed -f tests/cases/handoff_pins_$$case.sed $(HANDOFF_ROOT)/$$revision/gmc_top.pins.csv > $(handoff_bad_dir)/$$case.$$revision.csv; \
	    else cp $(HANDOFF_ROOT)/$$revision/gmc_top.pins.csv $(handoff_bad_dir)/$$case.$$revision.csv; fi; \
	  done; \
	  $(call handoff_expect_fail,$(handoff_check) pins --view A:pins=$(handoff_bad_dir)/$$case.A.csv \
	    --view B:pins=$(handoff_bad_dir)/$$case.B.csv,pins_$$case); \
	done; \
	$(call handoff_expect_fail,$(handoff_check) outline --report A=tests/cases/handoff_outline_report.json \
	  --report B=tests/cases/handoff_outline_report.json,outline); \
	$(call handoff_expect_fail,$(handoff_check) timing --tolerance $(HANDOFF_TOLERANCE_PS) --swap-corners B:fast:slow,timing); \
	$(call handoff_expect_fail,$(KLAYOUT_PYTHON) scripts/handoff_views.py check-gds \
	  --gds $(call level_dir,gmc_slice)/final.gds --lef $(HANDOFF_DIR)/gmc_top.lef,gds); \
	for case in unknown_pin wrong_clock; do \
	  $(call handoff_expect_fail,$(PYTHON) scripts/raise_setup_tables.py --liberty $(HANDOFF_ROOT)/A/gmc_top_slow.lib \
	    --shortfall tests/cases/handoff_shortfall_$$case.csv --out $(handoff_bad_dir)/raised_$$case.lib,raise_$$case); \
	done; \
	exit $$bad
