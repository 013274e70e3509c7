# Place and route: laypnr, which takes OpenROAD's commands. The flow's
# make targets are in flow/flow.mk and call $(PNR_RUN) with a stage script.

PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_LOG = -log
