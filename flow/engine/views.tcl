# Engine abstract and timing views

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/engine/settings.tcl

# Load one corner only, so that each view holds its own corner's delays
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
open_stage $::env(VIEWS_STAGE) $corner
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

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
write_timing_model -library_name tmu_engine_$corner -cell_name $design $views_dir/tmu_engine_$corner.lib
puts "wrote $views_dir/tmu_engine_$corner.lib"

# Write the abstract once, from the slow corner's session
# Routing below the reserved layer covers the whole block, and on the
# reserved layer everything outside the bands, so the top sees the free
# share. The band blockages themselves are dropped from the abstract.
if {$corner eq "ss"} {
    set layer [$tech findLayer $reserved_layer]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lappend bands [list [$box yMin] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    set bands [lsort -integer -index 0 $bands]
    foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    set bottom [$die yMin]
    foreach band $bands {
        odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] [lindex $band 0]
        set bottom [lindex $band 1]
    }
    odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] [$die yMax]
    write_abstract_lef $views_dir/tmu_engine.lef
    puts "wrote $views_dir/tmu_engine.lef"
}

set stamp [open $build_dir/$::env(VIEWS_NAME).done w]
puts $stamp "tmu_engine_$corner.lib"
close $stamp
