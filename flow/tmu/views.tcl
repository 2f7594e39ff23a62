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
    # Give each supply its M9 straps as pins, where the bumps land
    # The database keeps only short M8 pins at the die's edges, which the
    # parent could not reach from its bumps. The change is not saved.
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set terms [$net getBTerms]
        if {[llength $terms] == 0} {
            fail "$name has no block terminal"
        }
        foreach term $terms {
            foreach pin [$term getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
        set pin [odb::dbBPin_create [lindex $terms 0]]
        set straps 0
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    incr straps
                }
            }
        }
        if {$straps == 0} {
            fail "$name has no M9 straps"
        }
        $pin setPlacementStatus FIRM
        puts "views: $name pins on $straps M9 straps"
    }
    write_abstract_lef -bloat_occupied_layers $views_dir/tmu.lef
    puts "wrote $views_dir/tmu.lef"
}

set stamp [open $build_dir/11_views_$corner.done w]
puts $stamp "tmu_$corner.lib"
close $stamp
