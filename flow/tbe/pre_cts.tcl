# The top's clock tree hook: the shared one (flow/pre_cts.tcl), then the
# SRAMs' clock pins are taken off the clock for the tree builder.
source [file join [file dirname [info script]] .. pre_cts.tcl]

# SRAM clocks
# Given the SRAMs as sinks, the tree builder puts them on a macro tree of
# their own and pads it with delay buffers across the die: in record R10 an
# AET SRAM was clocked 1.04 ns after the registers that write it, and hold
# at its data pins failed by 1.2 ns at every corner. The pins are left out of
# the tree here, and flow/tbe/post_cts.tcl puts each on the registers' tree
# beside it, somewhat ahead of those registers.
set ::tbe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::tbe_sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "pre_cts: [llength $::tbe_sram_clocks] SRAM clock pins left out of the tree"
