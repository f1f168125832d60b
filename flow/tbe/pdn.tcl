# The top's supply grid: the shared grid (flow/pdn.tcl), with TopMetal2
# straps across it.
source [file join [file dirname [info script]] .. pdn.tcl]

# TopMetal1 straps run south to north only, so that between them current
# crosses the die on the Metal1 rails. Fed at five taps a rail, record R10's
# static drop was 2.5% on VDD and VSS against 1.2%. West-to-east TopMetal2
# straps (0.0145 ohm a square against TopMetal1's 0.021), 12 um wide at a
# pitch of 90 um a net, join every TopMetal1 strap of their net and mesh the
# grid. They pass over the partition without vias to it.
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -pitch 90.0 -offset 20.0 -spacing 33.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
