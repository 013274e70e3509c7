# SCAN SHIFT SIMULATOR
# Four-state netlist simulation with the cells' timing off. The check script
# fills in {files} and {top}.
SCAN_SIM ?= poppy
SCAN_SIM_THREADS ?= 4
SCAN_SIM_RUN = $(SCAN_SIM) sim -f {files} --top {top} --seed 1 --threads $(SCAN_SIM_THREADS) -nospecify --timescale 1ns/1ps
