SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)
# the closing note of a run: cells, registers, area and the slack by the layout estimate
SYNTH_SUMMARY = grep -h FLOW-040

# flow scripts set their own thread count, so -threads only pins the start-up value
PNR = laypnr -exit -no_splash -no_init -threads $(PNR_THREADS)

# the tree builder's own options, beyond OpenROAD's
# a skew bound keeps it from spending skew on timing, and copies of the clock gates take a buffer
# level off the branches behind them, which are the latest
PNR_CLOCK_TREE_ARGS_dmig_port = -max_skew 25 -max_slew 60 -clone_clock_gates
PNR_CLOCK_TREE_ARGS_dmig_top = -max_skew 30 -max_slew 60 -clone_clock_gates

SIM = poppy
EQUIV = eqcheck

# versions go into the stage stamps, so a new tool reruns the stages it serves
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
