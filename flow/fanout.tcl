# pibc fanout bound at placement

# Sourced ahead of the placement stage's slew and load repair, so that the
# buffers that it adds are legalized by detailed placement. On the verdict
# run's final database, nets of more than 32 loads read their slew at the
# fast corner up to 2.4 times their estimate, where nets of up to 32 loads
# read at most 1.22 times (run record *Wire parasitics*); the two nets over
# the slew limit were of 87 and 90 loads. The bound stays in the written
# constraints, so that the repair after global route keeps it too.
set_max_fanout 32 [current_design]
