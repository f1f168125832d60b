# The top's synthesis: the memory passes merge the words of an array that is
# always read and written whole into one wider word (opt_mem_widen), and the
# netlist then names the registers of the 2 x 16 bit array count_end
# count_end[0][0] to count_end[0][31], where the RTL has count_end[1][0] to
# count_end[1][15]. Sign-off's rtl check found 909 of 15,465 registers without
# a partner under such names (u_aet, u_sched). Here arrays are mapped to
# registers as soon as the hierarchy is read, so that each register keeps
# its element's name. The partition's netlist already matches its RTL, so its
# synthesis stays as it is.
proc hierarchy {args} {
    yosys hierarchy {*}$args
    yosys proc
    yosys memory_collect
    yosys memory_map
    yosys opt_clean
}

source [file join [file dirname $::env(SYNTH_SCRIPT)] .. synth.tcl]
