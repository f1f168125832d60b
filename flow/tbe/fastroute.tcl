# The top's routing layers: the shared ones (flow/fastroute.tcl), with the
# clock nets also on TopMetal1.
source [file join [file dirname [info script]] .. fastroute.tcl]

# Held to Metal4 and Metal5, the register tree's upper nets were routed round
# the congested centre band: on record R14's routed top, the net from
# clkbuf_2_2_0_clk_core_regs spans about 800 um between its pins and ran
# 2,800 um, with 0.61 ns on the wire and a 1.15 ns slew at its load; clock
# arrival at the registers ran from 2.3 to 5.2 ns at the slow corner. A global
# route of R14's clock-tree database with TopMetal1 open to the clock (beside
# the power straps, two of 2.2 um in each 75.6 um) gave that net 936 um
# against 3,089, register arrival of 1.10 to 2.83 ns (5th to 95th percentile
# 2.16 to 2.54) against 1.32 to 4.01 ns, and worst slack of -5.21 ns setup
# and -0.41 ns hold against -12.46 and -1.01 on the global routes' estimate.
# The partition keeps TopMetal1 for its straps and is not crossed.
set_routing_layers -clock Metal4-TopMetal1

# The detailed router takes one layer range for every net, the block's
# signal range, and stops on a clock guide on TopMetal1 (DRT-0155). So each
# detailed route of the top runs with the block's top layer raised to
# TopMetal1 and put back after it: the route stage sources this file before
# it (PRE_DETAIL_ROUTE_TCL) and the post-route ECO at its start. The router
# follows the global routes, whose signal guides stay on Metal2 to Metal5.
if {[info commands ::tbe_detailed_route] eq ""} {
    rename ::detailed_route ::tbe_detailed_route
    proc ::detailed_route {args} {
        set block [ord::get_db_block]
        set signal_top [$block getMaxRoutingLayer]
        $block setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
        set failed [catch {::tbe_detailed_route {*}$args} result options]
        $block setMaxRoutingLayer $signal_top
        return -options $options $result
    }
}
