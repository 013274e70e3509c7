# BENCH

-include tools/sim.mk

BENCH_DIR := $(BUILD)/tb
BENCH_DESIGN := designs/gmc_top.json
BENCH_RUNS := workload latency misses collide one_line quotas idle core_reset reg_reset registers starve random invalidate_reset quota_idle
BENCH_PERIOD := 0.833
BENCH_SEED ?= 1
BENCH_THREADS ?= 4

# The design file lists the RTL as globs, in compile order.
BENCH_RTL_PATTERNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)
BENCH_RTL := $(foreach pattern,$(BENCH_RTL_PATTERNS),$(sort $(wildcard $(pattern))))
BENCH_MODELS := $(wildcard sim/*.v)
BENCH_SOURCES := $(wildcard tb/*.sv)
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
BENCH_CASES := $(wildcard tests/cases/*.hex)

VERILATOR_BENCH := $(BENCH_DIR)/verilator/Vgmc_tb
VERILATOR_BENCH_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module gmc_tb -j $(BENCH_THREADS)

.PHONY: bench bench-build bench-four-state cases cases-check $(addprefix bench-,$(BENCH_RUNS))

$(VERILATOR_BENCH): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator $(VERILATOR_BENCH_FLAGS) -Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -30 $(BENCH_DIR)/verilator.log; exit 1)

bench-build: $(VERILATOR_BENCH)

# Each run passes only if its last line is BENCH PASS.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(VERILATOR_BENCH) $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(VERILATOR_BENCH) +test=$* +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$*.log 2>&1; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$*.log | tail -1); \
	printf '%-11s %-11s %6.2f s  %s\n' $* "$${verdict:-BENCH NONE}" $$seconds "$$(grep '^FIGURE' $(BENCH_DIR)/logs/$*.log | grep -v '^FIGURE cycles' | tr '\n' ' ')"; \
	test "$$(grep -v '^- ' $(BENCH_DIR)/logs/$*.log | grep -v '^$$' | tail -1)" = "BENCH PASS"

bench: $(VERILATOR_BENCH) $(BENCH_CASES)
	@failed=0; for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; test $$failed -eq 0

# Four-state runs in the simulator, for unknowns after reset.
$(BENCH_DIR)/files.f: $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

bench-four-state: $(BENCH_DIR)/files.f $(BENCH_CASES)
	@mkdir -p $(BENCH_DIR)/four_state
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call SIM_RUN,$(BENCH_DIR)/files.f,gmc_tb,$(BENCH_SEED),+test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)) > $(BENCH_DIR)/four_state/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/four_state/$$run.log | tail -1); \
	  echo "$$run $${verdict:-BENCH NONE}"; \
	  test "$$verdict" = "BENCH PASS" || failed=$$((failed + 1)); \
	done; echo "four-state bench: $$failed runs failed"; test $$failed -eq 0

# Directed cases written by the reference model.
cases:
	python3 model/gmc_model.py

cases-check:
	python3 model/gmc_model.py --check
