# Floorplan and scan check

set level $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set failures 0
set checks 0

proc report {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Run one check, counting an error inside it as a miss
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report $name 0 "could not be checked: [lindex [split $message \n] 0]"
    }
}

proc finish {} {
    global failures checks
    puts "floorplan check: $checks checks, $failures failed"
    exit [expr {$failures > 0 || $checks == 0}]
}

# Specification targets
set spec_max_layer(engine) M6
set spec_max_layer(tmu) M7
set spec_min_free_share 0.333
set spec_max_channel 12.0
set spec_start_utilization 0.54
set utilization_growth 0.12
set spec_spare_groups 30
set spec_spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx4 AOI22x1 OAI22x1 DFFHQNx1 TIELOx1}
set spec_spare_flavour ASAP7_75t_L

# Read the settings and the placed design
if {[catch {
    source $::env(CHECK_SETTINGS)
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    if {$level eq "tmu"} {
        read_lef $::env(ENGINE_LEF)
    }
    read_def $::env(CHECK_DEF)
} message]} {
    report inputs 0 "cannot read the settings or the design: [lindex [split $message \n] 0]"
    finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
report inputs 1 "$::env(CHECK_DEF), [llength [$block getInsts]] instances, die [um [$die dx]] x [um [$die dy]] um"
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# Utilization of cells, taps and macros over the core
check utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set share [expr {$area / ([$core dx] * double([$core dy]))}]
    set lowest [expr {$spec_start_utilization - 0.02}]
    set highest [expr {$spec_start_utilization + $utilization_growth}]
    if {$level eq "tmu"} {
        report utilization [expr {$share <= 0.95}] [format "%.1f%% of the core (engines included)" [expr {100 * $share}]]
    } else {
        report utilization [expr {$share >= $lowest && $share <= $highest}] [format "%.1f%% of the core, allowed %.0f%% to %.0f%%" [expr {100 * $share}] [expr {100 * $lowest}] [expr {100 * $highest}]]
    }
}

# Every instance placed, and no standard cell inside a macro's halo
check placement {
    set unplaced [llength [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
    report placement [expr {$unplaced == 0}] "$unplaced instances unplaced"
}
check keep_out {
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$master getName] eq $tap_cell} {
            continue
        }
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                if {$intruders < 5} {
                    puts "  [$inst getName] lies in the keep-out of [$macro getName]"
                }
                incr intruders
            }
        }
    }
    report keep_out [expr {$intruders == 0 && [llength $macros] > 0}] "$intruders cells within $macro_halo um of [llength $macros] macros"
}

# Pins on their sides and layers
proc pin_side {bterm} {
    global die
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        return none
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] == [$die xMax]} {
        return [list east $layer [$box yMin]]
    } elseif {[$box xMin] == [$die xMin]} {
        return [list west $layer [$box yMin]]
    } elseif {[$box yMax] == [$die yMax]} {
        return [list north $layer [$box xMin]]
    } elseif {[$box yMin] == [$die yMin]} {
        return [list south $layer [$box xMin]]
    }
    return [list inside $layer 0]
}
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
                lappend names [$bterm getName]
            }
        }
    }
    return $names
}
check pin_sides {
    if {$level eq "engine"} {
        set expected {}
        foreach group $east_pin_groups {
            lappend expected [list east $pin_layer_east [lindex $group 1]]
        }
        lappend expected [list north $pin_layer_north $north_pins]
    } else {
        set expected [lmap group $pin_groups {list [lindex $group 0] [lindex $group 1] [lindex $group 4]}]
    }
    set misses 0
    set seen {}
    foreach item $expected {
        lassign $item side layer patterns
        foreach name [ports_matching $patterns] {
            lappend seen $name
            lassign [pin_side [$block findBTerm $name]] found found_layer
            if {$found ne $side || $found_layer ne $layer} {
                if {$misses < 5} {
                    puts "  $name is on the $found edge ($found_layer), expected $side ($layer)"
                }
                incr misses
            }
        }
    }
    set others [llength [lmap bterm [$block getBTerms] {expr {[lsearch -exact $seen [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND} ? $bterm : [continue]}}]]
    report pin_sides [expr {$misses == 0 && $others == 0 && [llength $seen] > 0}] "[llength $seen] pins checked, $misses on a wrong side or layer, $others with no side in the settings"
}

# Pin groups facing the top column sit inside the engine's M6 bands
if {$level eq "engine"} {
    check pin_bands {
        set outside 0
        foreach group $east_pin_groups {
            foreach name [ports_matching [lindex $group 1]] {
                set y [expr {[um [lindex [pin_side [$block findBTerm $name]] 2]] / [um [$die dy]]}]
                set inside 0
                foreach band $reserved_bands {
                    if {$y >= [lindex $band 0] - 0.005 && $y <= [lindex $band 1] + 0.005} {
                        set inside 1
                    }
                }
                incr outside [expr {!$inside}]
            }
        }
        report pin_bands [expr {$outside == 0}] "$outside east pins outside the reserved bands"
    }
}

# Macro orientation and columns
proc pins_face {inst} {
    # Kit memories carry every pin on their west edge at R0.
    return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}
if {$level eq "engine"} {
    check macro_columns {
        set sorted [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
        set taken {}
        set misses 0
        set column_index 0
        set column_west [$core xMin]
        foreach column $macro_columns {
            set east_edges {}
            set bottom -1
            foreach row $column {
                foreach slot $row {
                    lassign $slot pattern orientation
                    set found ""
                    foreach inst $sorted {
                        if {[string match $pattern [[$inst getMaster] getName]] && [lsearch -exact $taken $inst] < 0} {
                            set found $inst
                            break
                        }
                    }
                    if {$found eq ""} {
                        puts "  no macro for $pattern in column $column_index"
                        incr misses
                        continue
                    }
                    lappend taken $found
                    if {[$found getOrient] ne $orientation} {
                        puts "  [$found getName] is at [$found getOrient], expected $orientation"
                        incr misses
                    }
                    if {[$found getPlacementStatus] ni {FIRM LOCKED}} {
                        puts "  [$found getName] is not fixed"
                        incr misses
                    }
                    set box [$found getBBox]
                    if {[$box yMin] < $bottom} {
                        puts "  [$found getName] is not stacked above the row below"
                        incr misses
                    }
                }
                set row_box [[lindex $taken end] getBBox]
                lappend east_edges [$row_box xMax]
                set bottom [$row_box yMax]
            }
            if {[llength [lsort -unique $east_edges]] != 1} {
                puts "  column $column_index rows end at [lmap x [lsort -unique $east_edges] {um $x}] um"
                incr misses
            }
            incr column_index
        }
        set facing [llength [lmap inst $macros {expr {[pins_face $inst] eq "east" || [$inst getOrient] eq "R0" ? [continue] : $inst}}]]
        report macro_columns [expr {$misses == 0 && [llength $taken] == [llength $macros] && $facing == 0}] "[llength $taken] of [llength $macros] macros in [llength $macro_columns] columns, $misses misses, $facing facing away"
    }
} else {
    check engine_order {
        set misses 0
        set previous -1
        foreach engine $engines {
            lassign $engine name orientation
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                puts "  no $name"
                incr misses
                continue
            }
            set box [$inst getBBox]
            if {[$inst getOrient] ne $orientation || [$box xMin] <= $previous} {
                puts "  $name at [$inst getOrient] x [um [$box xMin]]"
                incr misses
            }
            set previous [$box xMin]
        }
        report engine_order [expr {$misses == 0}] "[llength $engines] engines west to east, $misses misplaced or turned"
    }
    check channels {
        set boxes [lmap engine $engines {[$block findInst [lindex $engine 0]] getBBox}]
        set first [um [expr {[[lindex $boxes 1] xMin] - [[lindex $boxes 0] xMax]}]]
        set column [um [expr {[[lindex $boxes 2] xMin] - [[lindex $boxes 1] xMax]}]]
        set second [um [expr {[[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax]}]]
        set south [um [expr {[[lindex $boxes 0] yMin] - [$die yMin]}]]
        set north [um [expr {[$die yMax] - [[lindex $boxes 0] yMax]}]]
        set passed [expr {$first > 0 && $first <= $spec_max_channel && $second > 0 && $second <= $spec_max_channel && $south > 0 && $north > 0}]
        report channels $passed [format "E0-E1 %.2f um, E2-E3 %.2f um (at most %.1f), column %.2f um, strips %.2f and %.2f um" $first $second $spec_max_channel $column $south $north]
    }
    check column_macros {
        set boxes [lmap engine $engines {[$block findInst [lindex $engine 0]] getBBox}]
        set left [[lindex $boxes 1] xMax]
        set right [[lindex $boxes 2] xMin]
        set misses 0
        set count 0
        foreach group $column_macros {
            lassign $group pattern side orientation
            foreach inst $macros {
                if {![string match $pattern [$inst getName]]} {
                    continue
                }
                incr count
                set box [$inst getBBox]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set west_half [expr {$centre < ($left + $right) / 2}]
                if {[$inst getOrient] ne $orientation || [$box xMin] < $left || [$box xMax] > $right || $west_half != ($side eq "west")} {
                    puts "  [$inst getName] at [$inst getOrient] x [um [$box xMin]]"
                    incr misses
                }
            }
        }
        report column_macros [expr {$misses == 0 && $count == 4}] "$count register files in the column, $misses misplaced or turned"
    }
}

# Routing layers of the settings and of every pin and supply shape
check routing_layers {
    set limit $spec_max_layer($level)
    set limit_number [[$tech findLayer $limit] getRoutingLevel]
    set faults {}
    if {$max_routing_layer ne $limit} {
        lappend faults "settings route to $max_routing_layer"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit_number && [$bterm getSigType] ni {POWER GROUND}} {
                    lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {$level eq "engine"} {
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit_number} {
                        lappend faults "supply shape of [$net getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
        }
    }
    report routing_layers [expr {[llength $faults] == 0}] "signals up to $max_routing_layer, limit $limit[expr {[llength $faults] ? ", [lindex $faults 0] ([llength $faults] faults)" : ""}]"
}

# Free share of M6 in the engine, from the band blockages or from the abstract
proc free_share {intervals height} {
    set covered 0
    set reach 0
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval bottom top
        set bottom [expr {max($bottom, $reach)}]
        if {$top > $bottom} {
            incr covered [expr {$top - $bottom}]
            set reach $top
        }
    }
    return [expr {double($covered) / $height}]
}
set m6 [$tech findLayer M6]
if {$level eq "engine"} {
    check free_m6 {
        set bands [lmap obstruction [$block getObstructions] {expr {[[$obstruction getBBox] getTechLayer] eq $m6 ? [list [[$obstruction getBBox] yMin] [[$obstruction getBBox] yMax]] : [continue]}}]
        set share [free_share $bands [$die dy]]
        set crossing 0
        foreach net {VDD VSS} {
            set found [$block findNet $net]
            if {$found eq "NULL"} {
                continue
            }
            foreach swire [$found getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $m6} {
                        continue
                    }
                    foreach band $bands {
                        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
                            incr crossing
                        }
                    }
                }
            }
        }
        report free_m6 [expr {$share >= $spec_min_free_share && $crossing == 0}] [format "%.1f%% of the height kept free in %d bands, %d supply shapes in them" [expr {100 * $share}] [llength $bands] $crossing]
    }
} else {
    check free_m6_abstract {
        set master [[ord::get_db] findMaster tmu_engine]
        set blocked {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m6} {
                lappend blocked [list [$box yMin] [$box yMax]]
            }
        }
        set share [expr {1.0 - [free_share $blocked [$master getHeight]]}]
        report free_m6_abstract [expr {$share >= $spec_min_free_share}] [format "%.1f%% of the engine's M6 is free in its abstract" [expr {100 * $share}]]
    }
}

# Scan chains, traced from each scan_in port to its scan_out port
proc clock_port {net} {
    global clock_ports
    if {[info exists clock_ports($net)]} {
        return $clock_ports($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {$port ne "" || ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : ([regexp {^(BUF|INV|CKINV|HB)} $master] ? "A" : "")}]
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            set port [clock_port [[$inst findITerm $input] getNet]]
        }
    }
    set clock_ports($net) $port
    return $port
}
# Scan loads of a net, through the buffers and inverters that repair added
proc scan_loads {net index depth} {
    global scan_blocks
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
            lappend loads port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[$inst getName] in $scan_blocks && $pin eq "scan_in\[$index\]"} {
            lappend loads [list block $inst]
        } elseif {[regexp {^(BUF|INV)} $master] && $depth < 8} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[scan_loads $output $index [expr {$depth + 1}]]
            }
        }
    }
    return $loads
}
set chain_members {}
check scan_chains {
    set scan_flops {}
    set plain_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF|DHL|DLL|SDF)} $master]} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } elseif {[string match SDF* $master]} {
            lappend scan_flops $inst
        } else {
            incr plain_flops
        }
    }
    puts "  $spare_flops spare flops left out, see spare_scan"
    set visited 0
    set misses 0
    foreach chain $scan_chains {
        lassign $chain index domain
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set blocks {}
        set last ""
        set ended 0
        set steps 0
        while {$net ne "NULL" && $steps < 100000} {
            incr steps
            set loads [scan_loads $net $index 0]
            if {[llength $loads] != 1} {
                puts "  chain $index branches or stops after $length flops ([llength $loads] scan loads)"
                incr misses
                break
            }
            if {[lindex $loads 0] eq "port"} {
                set ended 1
                break
            }
            lassign [lindex $loads 0] kind inst
            switch $kind {
                flop {
                    incr length
                    set last $inst
                    lappend chain_members [$inst getName]
                    if {[clock_port [[$inst findITerm CLK] getNet]] ne $domain} {
                        puts "  chain $index holds [$inst getName] of another clock"
                        incr misses
                    }
                    set net [[$inst findITerm QN] getNet]
                }
                block {
                    lappend blocks [$inst getName]
                    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                }
            }
        }
        incr visited $length
        set bad_end [expr {$last ne "" && [regexp $sync_first_stage [$last getName]]}]
        set passed [expr {$ended && !$bad_end && $blocks eq $scan_blocks && ($length > 0 || [llength $scan_blocks] > 0)}]
        if {!$passed} {
            incr misses
        }
        report "scan_chain_$index" $passed "$length own flops on $domain[expr {[llength $blocks] ? ", then [join $blocks {, }]" : ""}], [expr {$ended ? "ends at scan_out\[$index\]" : "never reaches scan_out\[$index\]"}][expr {$bad_end ? ", ends on a synchronizer's first stage" : ""}]"
    }
    report scan_chains [expr {$misses == 0 && $visited == [llength $scan_flops] && $plain_flops == 0 && [llength $scan_chains] == 5}] "[llength $scan_chains] chains hold $visited of [llength $scan_flops] scan flops, $plain_flops flops without scan"
}

# Spare cells, by name and master
proc miss {message} {
    upvar 1 misses misses
    if {$misses < 5} {
        puts "  $message"
    }
    incr misses
}
set spare_insts [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
check spare_cells {
    set expected {}
    for {set group 0} {$group < $spec_spare_groups} {incr group} {
        set stems {}
        foreach base $spec_spare_mix {
            set stem spare_${group}_[string tolower $base]
            dict set expected ${stem}_[llength [lsearch -all -exact $stems $stem]] ${base}_$spec_spare_flavour
            lappend stems $stem
        }
    }
    set misses 0
    set mix {}
    foreach inst $spare_insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $expected $name]} {
            miss "$name ($master) is no spare cell of the plan"
        } elseif {$master ne [dict get $expected $name]} {
            miss "$name is $master, expected [dict get $expected $name]"
        } else {
            dict incr mix [lindex [split $master _] 0]
        }
    }
    dict for {name master} $expected {
        if {[$block findInst $name] eq "NULL"} {
            miss "no $name ($master)"
        }
    }
    set counts [join [lmap base [lsort -unique $spec_spare_mix] {expr {[dict exists $mix $base] ? "[dict get $mix $base] $base" : "0 $base"}}] ", "]
    report spare_cells [expr {$misses == 0 && [llength $spare_insts] == [dict size $expected]}] "[llength $spare_insts] of [dict size $expected] spare cells in $spec_spare_groups groups of [llength $spec_spare_mix] ($counts), $misses missing, extra or of another master"
}

# Every spare input on its group's tie net, which its TIELO alone drives, and every other output open
check spare_ties {
    set misses 0
    set tied 0
    set open 0
    for {set group 0} {$group < $spec_spare_groups} {incr group} {
        set net [$block findNet spare_${group}_tie]
        if {$net eq "NULL"} {
            miss "no net spare_${group}_tie"
            continue
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {![string match spare_${group}_* $name]} {
                miss "$name is on spare_${group}_tie"
            }
            if {[$iterm isOutputSignal]} {
                lappend drivers $name
            }
        }
        if {$drivers ne [list spare_${group}_tielox1_0/L]} {
            miss "spare_${group}_tie is driven by [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]"
        }
        if {[llength [$net getBTerms]] > 0} {
            miss "spare_${group}_tie reaches a port"
        }
    }
    foreach inst $spare_insts {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
            miss "[$inst getName] names no group"
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$inst getName]/[$mterm getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net_name eq "spare_${group}_tie"} {
                    incr tied
                } else {
                    miss "input $name is on $net_name"
                }
            } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
                if {$net_name ne "spare_${group}_tie"} {
                    miss "tie output $name is on $net_name"
                }
            } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                miss "output $name drives $net_name"
            } else {
                incr open
            }
        }
    }
    report spare_ties [expr {$misses == 0 && $tied > 0}] "$tied inputs on their group's tie net, $open outputs open, $misses faults"
}

# Spare flops kept plain and off the chains
check spare_scan {
    set misses 0
    set flops 0
    foreach inst $spare_insts {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            miss "[$inst getName] is the scan flop $master"
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            incr flops
        }
    }
    set on_chains [lsearch -all -inline -glob $chain_members spare_*]
    foreach name $on_chains {
        miss "$name is on a scan chain"
    }
    report spare_scan [expr {$misses == 0 && [llength $chain_members] > 0}] "$flops plain spare flops, [llength $on_chains] spare cells on the chains among [llength $chain_members] traced flops, $misses faults"
}

# Spare cells fixed
check spare_fixed {
    set misses 0
    foreach inst $spare_insts {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            miss "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    report spare_fixed [expr {$misses == 0 && [llength $spare_insts] > 0}] "[expr {[llength $spare_insts] - $misses}] of [llength $spare_insts] spare cells fixed"
}

# Distance from the logic to the nearest spare group, against the plan's grid
# The plan puts a group at the middle of each cell of a regular grid, so no
# point of a region lies farther from a group's centre than half the
# diagonal of its grid cell, or than its edge from the grid's first line.
# Each cell is measured from its centre to the nearest group's outline.
check spare_spread {
    set boxes {}
    foreach inst $spare_insts {
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $boxes $group]} {
            lassign [dict get $boxes $group] x0 y0 x1 y1
            dict set boxes $group [list [expr {min($x0, [um [$box xMin]])}] [expr {min($y0, [um [$box yMin]])}] [expr {max($x1, [um [$box xMax]])}] [expr {max($y1, [um [$box yMax]])}]]
        } else {
            dict set boxes $group [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {[dict size $boxes] == 0} {
        error "no spare groups"
    }
    set boxes [dict values $boxes]

    # Regions and their bounds from the plan's grid
    set core_width [um [$core dx]]
    set core_height [um [$core dy]]
    if {$level eq "engine"} {
        set column_right 0.0
        set west_right 0.0
        foreach macro $macros {
            set box [$macro getBBox]
            set column_right [expr {max($column_right, [um [$box xMax]])}]
            if {[$box xMin] == [$core xMin]} {
                set west_right [expr {max($west_right, [um [$box xMax]])}]
            }
        }
        set logic_left [expr {$column_right + $macro_halo}]
        set logic_width [expr {[um [$core xMax]] - $logic_left}]
        set channel_left [expr {$west_right + $macro_halo}]
        set regions [list \
            east [expr {hypot($logic_width / 6, $core_height / 18)}] "half the diagonal of a 3 x 9 grid over [format %.2f $logic_width] x [format %.2f $core_height] um" \
            columns [expr {hypot($logic_left + $logic_width / 6 - $channel_left, $core_height / 18)}] "from the channel's west side at [format %.2f $channel_left] um to the east grid's first column"]
    } else {
        set boxes_east [lmap engine $engines {[$block findInst [lindex $engine 0]] getBBox}]
        set engine_bottom [um [[lindex $boxes_east 0] yMin]]
        set engine_top [um [[lindex $boxes_east 0] yMax]]
        set spans {}
        foreach west [lrange $boxes_east 0 2] east [lrange $boxes_east 1 3] kind {channel column channel} {
            lappend spans [list [um [$west xMax]] [um [$east xMin]] $kind]
        }
        set die_width [um [$die dx]]
        set die_height [um [$die dy]]
        set column_width [expr {[lindex $spans 1 1] - [lindex $spans 1 0]}]
        set channel_width [expr {max([lindex $spans 0 1] - [lindex $spans 0 0], [lindex $spans 2 1] - [lindex $spans 2 0])}]
        set strip_height [expr {max($engine_bottom - [um [$die yMin]], [um [$die yMax]] - $engine_top)}]
        set regions [list \
            column [expr {hypot($column_width / 4, $die_height / 16)}] "half the diagonal of a 2 x 8 grid over [format %.2f $column_width] x [format %.2f $die_height] um" \
            channel [expr {hypot($channel_width / 2, $die_height / 8)}] "half the diagonal of a 1 x 4 grid over [format %.2f $channel_width] x [format %.2f $die_height] um" \
            strip [expr {hypot($die_width / 4, $strip_height / 2)}] "from the die's end to a strip's first group at a quarter of [format %.2f $die_width] um"]
    }

    # Farthest cell of each region
    set farthest {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_cell || [string match spare_* [$inst getName]]
                || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        if {$level eq "engine"} {
            set region [expr {$x > $logic_left ? "east" : "columns"}]
        } else {
            set region outside
            if {$y < $engine_bottom || $y > $engine_top} {
                set region strip
            } else {
                foreach span $spans {
                    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                        set region [lindex $span 2]
                    }
                }
            }
        }
        set nearest Inf
        foreach group $boxes {
            lassign $group x0 y0 x1 y1
            set dx [expr {max($x0 - $x, $x - $x1, 0.0)}]
            set dy [expr {max($y0 - $y, $y - $y1, 0.0)}]
            set nearest [expr {min($nearest, $dx * $dx + $dy * $dy)}]
        }
        set nearest [expr {sqrt($nearest)}]
        if {![dict exists $farthest $region]} {
            dict set farthest $region [list 0 $nearest [$inst getName]]
        }
        lassign [dict get $farthest $region] count distance name
        if {$nearest > $distance} {
            set distance $nearest
            set name [$inst getName]
        }
        dict set farthest $region [list [incr count] $distance $name]
    }

    # Judge each region against its bound
    set misses 0
    set figures {}
    foreach {region bound reason} $regions {
        if {![dict exists $farthest $region]} {
            puts "  $region: no cells, bound [format %.2f $bound] um"
            continue
        }
        lassign [dict get $farthest $region] count distance name
        puts [format "  %s: %d cells, farthest %.2f um from a group (%s), bound %.2f um, %s" $region $count $distance $name $bound $reason]
        lappend figures [format "%s %.2f of %.2f um" $region $distance $bound]
        if {$distance > $bound} {
            incr misses
        }
    }
    if {[dict exists $farthest outside]} {
        puts "  [lindex [dict get $farthest outside] 0] cells lie in no region, first [lindex [dict get $farthest outside] 2]"
        incr misses
    }
    report spare_spread [expr {$misses == 0 && [llength $figures] > 0}] "[llength $boxes] groups, farthest cell by region: [join $figures {, }]"
}

finish
