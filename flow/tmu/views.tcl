# Top abstract and timing views

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/tmu/settings.tcl

# Load one corner only, so that each view holds its own corner's delays
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
open_stage 10_final $corner

# Time from the constraints without port drivers, on the built tree
# The model would otherwise count the driving cell into every arc.
set source [open [check_file $::env(SDC)]]
set lines [split [read $source] \n]
close $source
set view_sdc $build_dir/views_$corner.sdc
set target [open $view_sdc w]
puts $target [join [lmap line $lines {expr {[string match "set_driving_cell*" [string trim $line]] ? [continue] : $line}}] \n]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_wire_model
set_extraction_rules_file [check_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing
write_timing_model -library_name tmu_$corner -cell_name $design $views_dir/tmu_$corner.lib
puts "wrote $views_dir/tmu_$corner.lib"

# Write the abstract once, from the slow corner's session
# Every layer in use is blocked over the whole die, because the top routes
# up to M7 and its supply straps cover M8 and M9.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/tmu.lef
    puts "wrote $views_dir/tmu.lef"
}

set stamp [open $build_dir/11_views_$corner.done w]
puts $stamp "tmu_$corner.lib"
close $stamp
