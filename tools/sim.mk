# SIMULATOR
SIM := poppy
SIM_VERSION_COMMAND := $(SIM) --version
SIM_THREADS ?= 4

# Compiles and runs a bench in four states: $(call SIM_RUN,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --timescale 1ns/1ps $(4)
