# PRE_GLOBAL_ROUTE_TCL of the flow's global route step.
source [file join [file dirname [info script]] pre_global_route.tcl]

# CLOCK WIRES
# The trunk, spine and scan feed nets take a rule of double width and
# double spacing on met3 and met4. Without it the global route gave
# clk_spine_east_express_4 538 um of met1 guides on run r27's tree, despite
# set_routing_layers -clock met3-met4, and its routed wire had 368 um of
# met1 and 272 um of met2, 0.52 ns at ss. With the rule (run r30, on run
# r27's tree) it kept to its pin access, and before the routed repair
# core_clk skew fell from 0.851 to 0.634 ns and insertion delay from 4.648
# to 4.256 ns (runs/r28_to_r30_clock_wires.rst).
create_ndr -name clock_2w2s -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(clk_trunk|clk_spine|scan_feed)} [$net getName]]} {
    assign_ndr -ndr clock_2w2s -net [$net getName]
    incr ruled
  }
}
if {$ruled == 0} {
  utl::error FLW 996 "No trunk, spine or scan feed net found for the clock wire rule."
}
utl::info FLW 995 "$ruled trunk, spine and scan feed nets take the clock wire rule."
