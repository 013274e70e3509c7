# Synthesis targets. The bench and the flow include the simulator's and the
# place-and-route tool's own make files themselves.
include tools/synth.mk
