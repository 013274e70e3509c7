# Assabet-GMC implementation

.DEFAULT_GOAL := all
SHELL := /bin/bash
export BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include scripts/checks.mk

.PHONY: all
all:
