# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's Tcl. Pictures come from openroad itself, which the router cannot draw.
PNR := laypnr -exit
PNR_LOG_CHECK := tools/check_log.sh
IMAGE := openroad -no_splash -exit

# EQUIVALENCE
EQUIV_JOB := tools/equiv.sh

# SIMULATION
# Four-state runs of the own checks.
SIM_HOOK := tools/sim.sh
