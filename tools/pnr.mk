# PLACE AND ROUTE
PNR ?= laypnr
PNR_THREADS ?= 4
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_LOG = -log
