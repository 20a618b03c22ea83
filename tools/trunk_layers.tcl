# Layer range of the clock trunks for both routers; route.tcl sets trunk_nets.
set_net_routing -layers M6-M7 $trunk_nets
