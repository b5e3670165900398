# The stages only guide the checker's search and leave the netlist as it is.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
