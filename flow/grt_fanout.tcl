# pibc global route: hold signal nets to 64 loads in the repair that follows
# global routing (PRE_GLOBAL_ROUTE_TCL).
#
# Global route's parasitics underestimate a wide net's routed slew. On the
# verdict run's database two buffered nets in u_seq, of 87 and 90 loads,
# read 350.1 ps at the fast corner against the 320 ps limit once routed,
# 37% over the 256 ps (320 ps less the 20% margin) that global route's
# estimate kept them under. Splitting them on the routed database needs an
# incremental detailed route, and that route did not clear on this design
# (run record *Routed ECO trial*, section Verdict run). Here repair_design
# buffers every net of more than 64 loads, and repair_timing then works on
# the buffered netlist with global-route parasitics. The limit applies to the
# flow only: the sign-off constraints in constraints/ set no fanout limit.
set_max_fanout 64 [current_design]
puts "grt_fanout: signal nets held to 64 loads in the repair after global route"
