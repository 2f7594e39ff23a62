# Top floorplan

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/tmu/settings.tcl

read_kit ss
read_verilog [check_file $::env(NETLIST)]
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the engine's abstract and the sum of the plan against the fixed outline
set engine_master [[ord::get_db] findMaster tmu_engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
if {abs($engine_width - $engine_die_width) > 0.001 || abs($engine_height - $engine_die_height) > 0.001} {
    fail [format "engine abstract is %.3f x %.3f um, the plan gives %.3f x %.3f um" $engine_width $engine_height $engine_die_width $engine_die_height]
}
set die_width $top_die_width
set die_height $top_die_height
if {abs(4 * $engine_width + 2 * $top_channel_width + $top_column_width - $die_width) > 0.001 || abs($engine_height + 2 * $top_strip_height - $die_height) > 0.001} {
    fail "the engines, column, channels and strips do not add up to the fixed outline"
}
puts [format "outline: %.3f x %.3f um (aspect %.3f), engines %.3f x %.3f um" $die_width $die_height [expr {$die_width / $die_height}] $engine_width $engine_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source [check_file $platform_dir/openRoad/make_tracks.tcl]

# Place the engines west to east around the column
set column_left [expr {2 * $engine_width + $top_channel_width}]
set column_right [expr {$column_left + $top_column_width}]
set positions [list 0 [expr {$engine_width + $top_channel_width}] $column_right [expr {$column_right + $engine_width + $top_channel_width}]]
foreach engine $engines x $positions {
    lassign $engine name orientation
    if {[$block findInst $name] eq "NULL"} {
        fail "no engine instance $name"
    }
    place_macro -macro_name $name -location [list $x $top_strip_height] -orientation $orientation
    puts [format "engine %s at %.3f %.3f %s" $name $x $top_strip_height $orientation]
}

# Stack each register file pair at mid-height on its side of the column
foreach group $column_macros {
    lassign $group pattern side orientation
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] ? $inst : [continue]}}]]
    if {[llength $insts] != 2} {
        fail "expected two macros matching $pattern, found [llength $insts]"
    }
    set width [expr {double([[[lindex $insts 0] getMaster] getWidth]) / $dbu}]
    set height [expr {double([[[lindex $insts 0] getMaster] getHeight]) / $dbu}]
    set x [expr {$side eq "west" ? $column_left + $macro_halo : $column_right - $macro_halo - $width}]
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round(($die_height / 2 - $height) / 0.27) * 0.27}]
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        puts [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
        set y [expr {$y + ceil($height / 0.27) * 0.27}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        fail "macro [$inst getName] has no place"
    }
}

# Place the pins, on the engines' M6 bands or around the column
set column_centre [expr {($column_left + $column_right) / 2}]
foreach group $pin_groups {
    lassign $group side layer where pitch patterns
    set centre [expr {$where eq "column" ? $column_centre : $top_strip_height + $where * $engine_height}]
    place_pin_row [pins_matching $patterns] $side $layer $centre $pitch
}
check_pins_placed

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Spread the spare groups over the column, the channels and the strips
set centres {}
foreach share {0.25 0.75} {
    for {set k 0} {$k < 8} {incr k} {
        lappend centres [list [expr {$column_left + $share * $top_column_width}] [expr {($k + 0.5) / 8.0 * $die_height}]]
    }
}
foreach channel_left [list $engine_width [expr {$column_right + $engine_width}]] {
    for {set k 0} {$k < 4} {incr k} {
        lappend centres [list [expr {$channel_left + $top_channel_width / 2}] [expr {($k + 0.5) / 4.0 * $die_height}]]
    }
}
foreach strip_middle [list [expr {$top_strip_height / 2}] [expr {$die_height - $top_strip_height / 2}]] {
    foreach share {0.25 0.5 0.75} {
        lappend centres [list [expr {$share * $die_width}] $strip_middle]
    }
}
place_spare_groups $centres
connect_supplies
check_macros
save_stage 1_floorplan
