# pibc routing settings

# Repair after global route with its parasitics, then route M2 to M7
export SKIP_INCREMENTAL_REPAIR = 0
export DETAILED_ROUTE_END_ITERATION = 64
export SKIP_REPORT_METRICS = 1

# Repair what routing left, on the routed design, before the final report,
# when PIBC_ECO=1. Off by default until the ECO has run on pibc's routed
# database (run record *Routed ECO trial*). The finish stage drops FILL_CELLS and
# DETAILED_ROUTE_END_ITERATION, so the ECO gets them under names of its own.
ifeq ($(PIBC_ECO),1)
export POST_DENSITY_FILL_TCL = $(PIBC_ROOT)/flow/eco.tcl
export PIBC_FILL_CELLS = $(FILL_CELLS)
export PIBC_ROUTE_END_ITERATION = $(DETAILED_ROUTE_END_ITERATION)
endif
