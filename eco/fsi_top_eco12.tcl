source [file join [file dirname [info script]] eco12_steps.tcl]

# The top has no logic change in release 1.2. Its 1.1 database is timed with the 1.2 partition's
# views, checked, and written again, and its GDS takes the 1.2 partition's.
eco_load
set ::eco_counters {}
set ::eco_fillers_removed {}
eco_timing released
eco_route_check final
eco_check_unmoved final
eco12_report fsi_top eco/fsi_top_eco12.tcl
eco_write
eco_gds
