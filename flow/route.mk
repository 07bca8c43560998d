# pibc routing settings

# Repair after global route with its parasitics, then route M2 to M7
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_REPORT_METRICS = 1

# Repair what routing left, on the routed design, before the final report.
# On by default: on a copy of the full pass's routed database the stage
# changed nothing, and on a copy with a planted hold miss it rerouted two
# nets with no router violation (run record *Routed ECO trial*). Its
# clock-pin buffers have not had a pin to repair on a routed pibc yet.
# PIBC_ECO=0 leaves it out. The finish stage drops FILL_CELLS and
# DETAILED_ROUTE_END_ITERATION, so the ECO gets them under names of its own.
PIBC_ECO ?= 1
ifeq ($(PIBC_ECO),1)
export POST_DENSITY_FILL_TCL = $(PIBC_ROOT)/flow/eco.tcl
export PIBC_FILL_CELLS = $(FILL_CELLS)
export PIBC_ROUTE_END_ITERATION = $(DETAILED_ROUTE_END_ITERATION)
endif
