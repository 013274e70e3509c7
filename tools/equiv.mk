# EQUIVALENCE
# eqcheck proves each level's netlist against a reference written afresh from the current RTL, so that a
# netlist built from older RTL fails. The netlist is the synthesized one, the flow's final one with
# EQUIV_FROM=final, or the file that EQUIV_NETLIST names. The synthesis stages serve only as hints.
EQUIV := eqcheck
EQUIV_LEVELS := gmc_slice gmc_dist gmc_top
EQUIV_DIR ?= $(BUILD)/checks/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_NETLIST ?=
EQUIV_FROM ?= synth
equiv_netlist = $(or $(EQUIV_NETLIST),$(if $(filter final,$(EQUIV_FROM)),$(BUILD)/flow/$(1)/final.v,$(SYNTH_DIR)/$(1)/$(1).v))
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(sort $(foreach vt,SL L R,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*))) \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_64x256.lib
EQUIV_CLOCKS_gmc_slice := clk
EQUIV_CLOCKS_gmc_dist := clk
EQUIV_CLOCKS_gmc_top := clk reg_clk

comma := ,
equiv_list = [$(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))]

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Several clocks need control_rule off, which leaves glitches and crossings to
# the crossing check. Fill, tap and decap cells of a layout netlist hold no logic and are ignored.
define equiv_level
.PHONY: equiv-$(1)
equiv-$(1):
	@set -e; \
	netlist=$$(call equiv_netlist,$(1)); \
	test -s $$$$netlist || { echo "FAIL equiv-$(1): $$$$netlist is missing"; exit 1; }; \
	rm -rf $(EQUIV_DIR)/$(1); mkdir -p $(EQUIV_DIR)/$(1)/in; \
	folder=$$$$(realpath $(EQUIV_DIR)/$(1)); \
	gatesyn ref --top $(1) $$(addprefix --lib ,$(SYNTH_LIBS)) $$(addprefix --blackbox ,$(SYNTH_BOXES_$(1))) \
	  --remove-port scan_out --findings $$$$folder/reference.findings -o $$$$folder/in/reference.v \
	  $$(call synth_files,$(1)) > $$$$folder/reference.log 2>&1 || { tail -5 $$$$folder/reference.log; exit 1; }; \
	cp -r $(SYNTH_DIR)/$(1)/stages $$$$folder/in/stages; \
	scripts/remove_port.py $$$$netlist $(1) scan_out -o $$$$folder/in/net.v; \
	echo "$(1): $$$$netlist" > $$$$folder/netlist.txt; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: $(call equiv_list,$(EQUIV_LIBS))"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call equiv_list,$(EQUIV_CLOCKS_$(1)))"; \
	  $(if $(word 2,$(EQUIV_CLOCKS_$(1))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['FILLER*', 'TAPCELL*', 'DECAP*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $$$$folder/job.yaml; \
	cd $$$$folder; \
	status=0; $(EQUIV) --config job.yaml > run.out 2>&1 || status=$$$$?; \
	tail -5 run.out; \
	if [ $$$$status -eq 0 ]; then echo "PASS equiv-$(1): $$$$netlist equals the RTL"; \
	else echo "FAIL equiv-$(1): exit $$$$status, see $$$$folder/run.out"; exit 1; fi
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))

# The levels run one after another to keep one heavy job on the machine.
.PHONY: equiv
equiv:
	@status=0; for level in $(EQUIV_LEVELS); do $(MAKE) --no-print-directory equiv-$$level || status=1; done; exit $$status
