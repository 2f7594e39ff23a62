# Flow common procedures

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(LAYOUT_DIR)
set thread_count 4
set_thread_count $thread_count

# List the cell views of every threshold flavour
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set cell_groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
set flavours {LVT RVT SLVT}
array set corner_tag {ss SS ff FF tt TT}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

proc check_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Read the kit, the level's macros and a corner's timing views
proc read_kit {corner {with_lef 1}} {
    global platform_dir cell_lefs cell_groups flavours corner_tag macro_masters extra_lefs extra_libs
    if {$with_lef} {
        read_lef [check_file $platform_dir/lef/asap7_tech_1x_201209.lef]
        foreach lef $cell_lefs {
            read_lef [check_file $lef]
        }
        foreach master $macro_masters {
            read_lef [check_file $platform_dir/lef/$master.lef]
        }
        foreach lef $extra_lefs {
            read_lef [check_file $lef]
        }
    }
    foreach flavour $flavours {
        foreach group $cell_groups {
            read_liberty [check_file $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner_tag($corner)]]
        }
    }
    foreach master $macro_masters {
        read_liberty [check_file $platform_dir/lib/NLDM/$master.lib]
    }
    foreach lib [string map [list %corner% $corner] $extra_libs] {
        read_liberty [check_file $lib]
    }
}

# Open the database of an earlier stage
proc open_stage {stage corner} {
    global build_dir
    read_kit $corner 0
    read_db [check_file $build_dir/$stage.odb]
}

# Save a stage as database and DEF
proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    puts "saved $build_dir/$stage.odb, .def and .v"
}

# Apply the wire model of the kit
proc set_wire_model {} {
    global platform_dir
    source [check_file $platform_dir/setRC.tcl]
    # Clock wires run on M5 and above, so the clock model follows M5.
    set_wire_rc -clock -layer M5
}

# Every supply pin must reach a net after each change of cells
proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        fail "$open supply pins are unconnected"
    }
    puts "supply pins: all connected"
}

# Read the level's constraints, failing on an object query that matches nothing
proc read_constraints {{path ""} {mode ""}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::sdc_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sta::QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                fail "constraint query matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    if {$path eq ""} {
        set path $::env(SDC)
    }
    if {$mode eq ""} {
        read_sdc [check_file $path]
    } else {
        read_sdc -mode $mode [check_file $path]
    }
    foreach query $queries {
        rename ::$query ""
        rename ::sdc_$query ::$query
    }
}

# Every endpoint must be constrained and every register clocked
proc check_constraints {stage} {
    global build_dir
    set report $build_dir/$stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines [lmap line [split [read $channel] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
    close $channel

    # Leave out the spare cells, whose clock and data are tied off
    # Any other unclocked pin still stands as a line of its own.
    set lines [lmap line $lines {expr {[regexp {^\s*spare_[0-9]+_} $line] || [regexp {^Warning: There (are|is) [0-9]+ unclocked register/latch pins?\.$} [string trim $line]] ? [continue] : $line}}]
    if {[llength $lines] > 0} {
        puts [join [lrange $lines 0 20] \n]
        fail "timing setup check found [llength $lines] lines of faults, see $report"
    }
    puts "timing setup check: clean"
}

# Macros must be placed, fixed, on the grid, inside the core and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "illegal macro $name: status [$inst getPlacementStatus]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "illegal macro $name: outside the core"
            incr faults
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            puts "illegal macro $name: off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} {
                continue
            }
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                puts "illegal macro $name: overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        fail "$faults macro placement faults"
    }
    puts "macros: [llength $macros] placed legally"
}

# Ports matching the patterns, each pattern's bits in order
proc pins_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
                lappend group [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Place a row of pins on one die edge, centred on a point, on the layer's tracks
proc place_pin_row {names side layer centre pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set track_grid [$block findTrackGrid $tech_layer]
    if {$side in {north south}} {
        lassign [$track_grid getGridPatternX 0] origin count step
    } else {
        lassign [$track_grid getGridPatternY 0] origin count step
    }
    set origin [expr {double($origin) / $dbu}]
    set step [expr {double($step) / $dbu}]

    # Draw the shapes at the layer's minimum width
    set pin_width [expr {double([$tech_layer getWidth]) / $dbu}]
    set pin_length 0.4
    set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
    set position [expr {$origin + round(($start - $origin) / $step) * $step}]
    foreach name $names {
        switch $side {
            east {place_pin -pin_name $name -layer $layer -location [list $width $position] -pin_size [list $pin_length $pin_width] -force_to_die_boundary}
            west {place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list $pin_length $pin_width] -force_to_die_boundary}
            north {place_pin -pin_name $name -layer $layer -location [list $position $height] -pin_size [list $pin_width $pin_length] -force_to_die_boundary}
            south {place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary}
        }
        set position [expr {$position + $pitch}]
    }
    puts [format "pins: %d on the %s edge (%s, %.3f um wide) from %.3f to %.3f um" [llength $names] $side $layer $pin_width $start [expr {$position - $pitch}]]
}

# Every port must have been given a side
proc check_pins_placed {} {
    set faults 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
            puts "pin [$bterm getName] has no side"
            incr faults
        }
    }
    if {$faults > 0} {
        fail "$faults pins have no side"
    }
}

# Ports that switch and meet other cells than buffers or inverters
# Clock ports are left out, because the tree's root buffer serves them, and
# so are ports that drive nothing or that a tie cell drives.
proc unbuffered_ports {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $masters] == 0 || [llength [lsearch -all -inline $masters TIE*]] > 0} {
            continue
        }
        set others [lsearch -all -inline -regexp -not $masters {^(BUF|INV)}]
        if {[llength $others] > 0} {
            lappend ports [list $bterm [lsort -unique $others]]
        }
    }
    return $ports
}

# Buffer the inputs that buffer_ports left out
# It skips some inputs, such as a reset that enters a synchronizer. These
# buffers are inserted by hand, so they are kept from repair (dont_touch).
proc buffer_remaining_inputs {buffer_cell} {
    foreach item [unbuffered_ports] {
        set bterm [lindex $item 0]
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set name [$bterm getName]
        regsub -all {[^A-Za-z0-9_]} $name _ stem
        insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell $buffer_cell \
            -buffer_name port_buffer_$stem -net_name port_net_$stem
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
        puts "ports: $name buffered by hand"
    }
}

# Every port that switches must meet only buffers or inverters
proc check_port_buffers {} {
    set faults [unbuffered_ports]
    foreach item [lrange $faults 0 9] {
        puts "port [[lindex $item 0] getName] meets [lindex $item 1]"
    }
    if {[llength $faults] > 0} {
        fail "[llength $faults] ports meet logic with no buffer between"
    }
    puts "ports: all buffered"
}

# Spare cells for metal-only ECOs
# Each group stands in one row, nearest its centre, and every input of the
# group is tied to the group's TIELO. They are fixed and kept from repair.
set spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx4 AOI22x1 OAI22x1 DFFHQNx1 TIELOx1}
set spare_flavour ASAP7_75t_L

proc place_spare_groups {centres} {
    global spare_mix spare_flavour
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [lmap base $spare_mix {[ord::get_db] findMaster ${base}_$spare_flavour}]
    set group_width 0
    foreach master $masters {
        incr group_width [$master getWidth]
    }

    # Note what the rows already hold
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set index 0
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set target_x [expr {round($centre_x * $dbu)}]
        set target_y [expr {round($centre_y * $dbu)}]

        # Find the free span nearest the centre, row by row outward
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
            if {[llength $best] > 0 && $distance_y > [lindex $best 0]} {
                continue
            }
            set site [[$row getSite] getWidth]
            set blocked {}
            foreach item $taken {
                lassign $item x0 y0 x1 y1
                if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x1 > [$box xMin] && $x0 < [$box xMax]} {
                    lappend blocked [list $x0 $x1]
                }
            }
            set start [expr {[$box xMin] + (($target_x - $group_width / 2 - [$box xMin]) / $site) * $site}]
            set free 0
            for {set step 0} {$step < 2000} {incr step} {
                foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                    if {$x < [$box xMin] || $x + $group_width > [$box xMax]} {
                        continue
                    }
                    set free 1
                    foreach span $blocked {
                        if {[lindex $span 0] < $x + $group_width && [lindex $span 1] > $x} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set cost [expr {$distance_y + abs($x + $group_width / 2 - $target_x)}]
                        if {[llength $best] == 0 || $cost < [lindex $best 1]} {
                            set best [list $distance_y $cost $row $x]
                        }
                        break
                    }
                }
                if {$free} {
                    break
                }
            }
        }
        if {[llength $best] == 0} {
            fail "no free row span for spare group $index"
        }
        lassign $best distance_y cost row x
        set y [[$row getBBox] yMin]

        # Place the group and tie its inputs
        set tie [odb::dbNet_create $block spare_${index}_tie]
        set cells {}
        foreach master $masters base $spare_mix {
            set name spare_${index}_[string tolower $base]_[llength [lsearch -all $cells *_[string tolower $base]_*]]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend cells $name
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && ([$mterm getIoType] eq "INPUT" || [string match TIELO* [$master getName]])} {
                    $iterm connect $tie
                }
            }
            $inst setDoNotTouch 1
            incr x [$master getWidth]
        }
        $tie setDoNotTouch 1
        lappend taken [list [expr {$x - $group_width}] $y $x [expr {$y + [[lindex $masters 0] getHeight]}]]
        puts [format "spare group %d: %d cells at %.3f %.3f um" $index [llength $cells] [expr {double($x - $group_width) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
    puts "spare cells: [expr {$index * [llength $spare_mix]}] in $index groups"
}
