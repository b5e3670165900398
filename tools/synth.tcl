# INPUTS
set top $::env(SYNTH_TOP)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wire loads come from the technology LEF; the library's own model more than doubles an IHP block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# CELL CHOICE
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dfrbp_2
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_antennanp
    sg13g2_fill*
    sg13g2_decap*
}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# REGISTERS
# Registers keep their RTL names and polarity so that sign-off's register mapping and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A root gate that is always open is still kept, like every other cell of the wrappers.
set_dont_touch [get_cells -quiet -hierarchical u_cell]

synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
set out $::env(SYNTH_OUT)
write_netlist $out
report_cell_usage > [file rootname $out].cells.rpt
report_design_area > [file rootname $out].area.rpt
report_checks -path_count 20 > [file rootname $out].timing.rpt
report_results > [file rootname $out].results.rpt
