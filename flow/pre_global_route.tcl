source [file join [file dirname [info script]] pre_place_padding.tcl]

# LAYER CAPACITY
# met1 carries the cell pins and rails. Planned at 60% of its tracks it took
# 1,600 mm of wire, and detailed routing began with 22,000 met1 shorts, so it is
# planned at 40% and met2 at 55%, which moves wires up to met3 and met4.
# Those carry 43% and 24% of their tracks, and at 80% and 85% of them the
# global route of run r36 ended with 57 overflows at the north face of
# u_dmem, where the channel's first row of gcells also holds 0.8 um of the
# macro. At 90% on both it routed without overflow.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
