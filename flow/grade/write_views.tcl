# Abstract and one corner's timing view of the partition from its clock tree database
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# As for the released views, the driving cell and the test_mode case analysis are left out, so
# that one view a corner serves both modes.
set sdc_lines [list]
set sdc_file [open $::env(SIGNOFF_SDC)]
foreach line [split [read $sdc_file] "\n"] {
    set line_text [string trim $line]
    if {[string match "set_driving_cell*" $line_text]} continue
    if {[string match "set_case_analysis*test_mode*" $line_text]} continue
    lappend sdc_lines $line
}
close $sdc_file
set view_sdc $::env(VIEW_DIR)/view.sdc
set out [open $view_sdc w]
puts $out [join $sdc_lines "\n"]
close $out
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if {$::env(WRITE_LEF) == 1} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/fsi_part.lef
}
