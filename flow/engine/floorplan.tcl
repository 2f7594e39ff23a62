# Engine floorplan

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/engine/settings.tcl

read_kit ss
read_verilog [check_file $::env(NETLIST)]
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas, counting each flop as its scan twin
array set twin $scan_swap
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix
    if {[info exists twin($base)]} {
        set twin_master [[ord::get_db] findMaster $twin($base)_$suffix]
        set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
}
puts [format "netlist: %d cells, %.1f um2 with scan flops, %d macros, %.1f um2" $cell_count $cell_area $macro_count $macro_area]

# Place the fixed outline and report the utilization it gives
set row_height 0.27
set site_width 0.054
set die_width $engine_die_width
set die_height $engine_die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "utilization: %.1f%% of the core with scan flops and macros" [expr {100.0 * $utilization}]]
if {$utilization > $max_start_utilization} {
    fail [format "the netlist fills %.1f%% of the fixed core, more than %.0f%%" [expr {100.0 * $utilization}] [expr {100.0 * $max_start_utilization}]]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site
source [check_file $platform_dir/openRoad/make_tracks.tcl]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]

# Assign the macros to their column slots by master name
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set assigned {}
set layout {}
foreach column $macro_columns {
    set column_rows {}
    foreach row $column {
        set row_insts {}
        foreach slot $row {
            lassign $slot pattern orientation
            set found ""
            foreach inst $macros {
                if {[string match $pattern [[$inst getMaster] getName]] && [lsearch -exact $assigned $inst] < 0} {
                    set found $inst
                    break
                }
            }
            if {$found eq ""} {
                fail "no macro left for slot $pattern"
            }
            lappend assigned $found
            lappend row_insts [list $found $orientation]
        }
        lappend column_rows $row_insts
    }
    lappend layout $column_rows
}
if {[llength $assigned] != [llength $macros]} {
    fail "[expr {[llength $macros] - [llength $assigned]}] macros have no slot in the columns"
}

# Place each column from the south, rows aligned east where the pins face
proc width_of {inst} {
    return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc height_of {inst} {
    return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set column_x $core_llx
set column_tops {}
foreach column_rows $layout {
    set column_width 0.0
    foreach row_insts $column_rows {
        set row_width 0.0
        foreach item $row_insts {
            set row_width [expr {$row_width + [width_of [lindex $item 0]]}]
        }
        set column_width [expr {max($column_width, $row_width)}]
    }
    set column_right [expr {$column_x + $column_width}]
    set y $core_lly
    foreach row_insts $column_rows {
        set row_width 0.0
        foreach item $row_insts {
            set row_width [expr {$row_width + [width_of [lindex $item 0]]}]
        }
        set x [expr {$column_right - $row_width}]
        set row_top $y
        foreach item $row_insts {
            lassign $item inst orientation
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            puts [format "macro %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
            set x [expr {$x + [width_of $inst]}]
            set row_top [expr {max($row_top, $y + [height_of $inst])}]
        }
        set y [expr {$core_lly + ceil(($row_top - $core_lly) / $row_height - 1e-6) * $row_height}]
    }
    puts [format "macro column: %.2f um wide, %.2f um tall" $column_width [expr {$y - $core_lly}]]
    lappend column_tops $y
    if {$y > $core_lly + $core_height - $macro_halo} {
        fail "macro column runs past the north core edge"
    }
    set column_x [expr {$core_llx + ceil(($column_right + $macro_channel - $core_llx) / $site_width - 1e-6) * $site_width}]
}

# Place the pins on the east edge, each group around its band
foreach group $east_pin_groups {
    lassign $group share patterns
    place_pin_row [pins_matching $patterns] east $pin_layer_east [expr {$share * $die_height}] $pin_pitch_east
}

# Place the ring and scan pins on the north edge, over the logic
set names [pins_matching $north_pins]
place_pin_row $names north $pin_layer_north [expr {$north_pin_start + ([llength $names] - 1) * $pin_pitch_north / 2.0}] $pin_pitch_north
check_pins_placed

# Keep the M6 bands free for the top
set layer [[ord::get_db_tech] findLayer $reserved_layer]
foreach band $reserved_bands {
    lassign $band bottom top
    set bottom [expr {round(round($bottom * $die_height / 0.064) * 0.064 * $dbu)}]
    set top [expr {round(round($top * $die_height / 0.064) * 0.064 * $dbu)}]
    odb::dbObstruction_create $block $layer 0 $bottom [expr {round($die_width * $dbu)}] $top
    puts [format "reserved %s band from %.3f to %.3f um" $reserved_layer [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
connect_supplies

# Check that every row segment holds a tap
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}
set rows_without_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr rows_without_taps
        puts "row [$row getName] at [$box xMin] [$box yMin] has no tap"
    }
}
if {$rows_without_taps > 0} {
    fail "$rows_without_taps rows have no tap"
}

# Spread the spare groups over the logic and above the macro columns
set logic_left [expr {$column_right + $macro_halo}]
set logic_width [expr {$core_llx + $core_width - $logic_left}]
set centres {}
foreach share {0.1667 0.5 0.8333} {
    for {set k 0} {$k < 9} {incr k} {
        lappend centres [list [expr {$logic_left + $share * $logic_width}] [expr {$core_lly + ($k + 0.5) / 9.0 * $core_height}]]
    }
}
set free_middle [expr {([lindex $column_tops 0] + $macro_halo + $core_lly + $core_height) / 2}]
foreach share {0.1667 0.5 0.8333} {
    lappend centres [list [expr {$core_llx + $share * ($column_right - $core_llx)}] $free_middle]
}
place_spare_groups $centres
connect_supplies

check_macros
save_stage 1_floorplan
