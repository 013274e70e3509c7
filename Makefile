# Assabet-GMC implementation

.DEFAULT_GOAL := all
SHELL := /bin/bash
export BUILD := build

include tools/tools.mk
include tb/bench.mk
include flow/flow.mk
include scan/scan.mk
-include model/model.mk
-include scripts/checks.mk

.PHONY: all ci
all: synth gmc_top-place

ci:
	scripts/ci.sh

# README PICTURE
# doc/layout.png is made from the placed top's picture by this rule.
.PHONY: layout-picture
layout-picture: $(abspath $(BUILD))/flow/gmc_top/5_place.png
	convert $< -resize 900x -strip doc/layout.png
