# Tool commands; every other make file names only these variables

THREADS ?= 4

# The layout stages always run at four threads, since their results depend on
# the thread count; THREADS sets only the sign-off runs' jobs
LAYOUT_THREADS := 4

# Synthesis: the script reads SYNTH_TOP, SYNTH_OUT, SYNTH_LANES, SYNTH_FILES,
# SYNTH_SDC, SYNTH_MACROS and SYNTH_BLACKBOX from the environment
SYNTH = gatesyn tools/synth.tcl

# Placement and routing: OpenROAD's command line and Tcl
PNR = laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
# Two threads, for the short sessions that run eight side by side
PNR_SIDE = laypnr -no_init -no_splash -exit -threads 2

# Simulation: file list, then the bench's plusargs
SIM = poppy sim

# Equivalence: one job file
EQUIV = eqcheck --config

# Gcell edges over their free tracks, as the router counts them in its log
ROUTING_MARGIN = python3 tools/routing_margin.py
