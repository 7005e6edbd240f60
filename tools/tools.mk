# The tools of the flow and their command lines

# Synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND := $(SYNTHESIS) $(SYNTH_SCRIPT)

# Place and route; takes OpenROAD's command line and Tcl
PLACE_ROUTE := laypnr
PLACE_ROUTE_RUN := $(PLACE_ROUTE) -no_init -no_splash -exit -threads $(THREADS)

# Simulation
SIMULATOR := poppy
SIMULATE := $(SIMULATOR) sim

# Equivalence: reference, job and run
EQUIVALENCE := eqcheck
EQUIVALENCE_COMMAND := bash tools/eqcheck.sh
