# Assabet-GMC implementation

.DEFAULT_GOAL := all
SHELL := /bin/bash
export BUILD := build

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include scan/scan.mk
-include model/model.mk

.PHONY: all ci
all: synth gmc_top-place

ci:
	scripts/ci.sh
