# Abstract and one corner's timing view of a routed block for the level above
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_def $::env(STAGE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_DIR)/$::env(VIEW_NAME).spef
read_spef $::env(VIEW_DIR)/$::env(VIEW_NAME).spef

# The driving cell would name one corner's library in every view, so it is left out here. The
# level above has one view a corner for both modes, so test_mode stays free: the scan clock mux
# then passes both clocks, and the chain on the ADC side gets its shift-mode arc from core_clk
# beside its functional one from adc_clk.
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
