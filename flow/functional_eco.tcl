# Functional ECO on a routed level of release 1.0

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl

open_stage_at $::env(START_STAGE) {ss ff}
read_tree_constraints
set_wire_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# Note every start cell's master and place
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Patch state
set new_cells {}
set new_nets [dict create]
set touched [dict create]
set dropped {}
set slots {}
set tie_nets [dict create]
set next_id 0
set choices {}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc new_name {stem} {
    global next_id
    incr next_id
    regsub -all {[^A-Za-z0-9_]} $stem _ stem
    return eco_${next_id}_$stem
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "eco: no cell $name in the database"
    }
    return $inst
}

# The net that a patch reference names
# A port's net reaches logic only through its port buffer, so a port is
# joined at the buffer's output.
proc patch_net {ref} {
    global new_nets tie_nets new_cells
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        nets {
            # Copies of one value; the first for now, the nearest once the cell is placed
            foreach copy [lrange $ref 1 end] {
                if {[$block findNet $copy] eq "NULL"} {
                    fail "eco: no net $copy in the database"
                }
            }
            return [$block findNet $name]
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                fail "eco: no net $name in the database"
            }
            if {[llength [$net getBTerms]] > 0} {
                set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
                if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    fail "eco: port net $name has no single port buffer"
                }
                set buffer [[lindex $loads 0] getInst]
                set net [[$buffer findITerm Y] getNet]
            }
            return $net
        }
        register {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [new_name ${name}_$pin]]
                $iterm connect $net
            }
            return $net
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block [new_name $name]]
            }
            return [dict get $new_nets $name]
        }
        const {
            if {![dict exists $tie_nets $name]} {
                set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] [new_name tie$name]]
                set net [odb::dbNet_create $block [new_name tie${name}_net]]
                [$tie findITerm [expr {$name eq "1" ? "H" : "L"}]] connect $net
                lappend new_cells $tie
                dict set tie_nets $name $net
            }
            return [dict get $tie_nets $name]
        }
        default {
            fail "eco: unknown reference $ref"
        }
    }
}

# The port that clocks a net, through buffers and inverters only
# A net behind a clock gate, or one that meets no port, gives an empty name.
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Removed register: keep its place and scan slot for a new one
proc eco_remove_register {name} {
    global slots dropped
    set inst [find_inst $name]
    set slot [dict create name $name location [$inst getLocation] orient [$inst getOrient] master [[$inst getMaster] getName]]
    foreach pin {CLK SE SI QN D} {
        set net [[$inst findITerm $pin] getNet]
        dict set slot $pin $net
        touch $net
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend dropped [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    lappend slots $slot
    puts "eco: removed register $name"
}

# New register: the place, clock and scan slot of a removed one
proc eco_add_register {name master clock_port} {
    global slots new_cells scan_swap
    set block [ord::get_db_block]
    set index -1
    for {set i 0} {$i < [llength $slots]} {incr i} {
        if {[clock_root [dict get [lindex $slots $i] CLK]] eq $clock_port} {
            set index $i
            break
        }
    }
    if {$index < 0} {
        insert_register $name $master $clock_port
        return
    }
    set slot [lindex $slots $index]
    set slots [lreplace $slots $index $index]
    array set twin $scan_swap
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base suffix] || ![info exists twin($base)]} {
        fail "eco: no scan twin for $master"
    }
    set scan_master $twin($base)_$suffix
    if {$scan_master ne [dict get $slot master]} {
        fail "eco: $name needs $scan_master, its slot holds [dict get $slot master]"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
    $inst setOrient [dict get $slot orient]
    $inst setLocation {*}[dict get $slot location]
    $inst setPlacementStatus PLACED
    foreach pin {CLK SE SI} {
        set net [dict get $slot $pin]
        if {$net eq "NULL"} {
            fail "eco: the slot of [dict get $slot name] has no $pin net"
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
    # The new register drives the removed one's output net, so the chain
    # that followed it, hold buffers and all, follows the new one
    set output [dict get $slot QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [new_name ${name}_QN]]
    }
    [$inst findITerm QN] connect $output
    touch $output
    lappend new_cells $inst
    puts "eco: added register $name in the place of [dict get $slot name]"
}

# New register with no removed one to replace: into the chain after a register of its module
# The neighbour is the first, by name, on the same ungated clock whose scan output goes straight
# to the next scan input; the new register takes its clock, scan enable and place to start from.
proc insert_register {name master clock_port} {
    global new_cells scan_swap
    set block [ord::get_db_block]
    array set twin $scan_swap
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base suffix] || ![info exists twin($base)]} {
        fail "eco: no scan twin for $master"
    }
    set scan_master [[ord::get_db] findMaster $twin($base)_$suffix]
    set prefix [regsub {\$_.*$} $name ""]
    set neighbour ""
    while {$neighbour eq "" && [regexp {^(.*)\.[^.]*$} $prefix -> prefix]} {
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {![string match $prefix.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock_port} {
                continue
            }
            set follower ""
            foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set follower $iterm
                }
            }
            if {$follower ne ""} {
                set neighbour $inst
                break
            }
        }
    }
    if {$neighbour eq ""} {
        fail "eco: no register of the module of $name on $clock_port to follow in a scan chain"
    }
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set input [[$neighbour findITerm QN] getNet]
    [$inst findITerm SI] connect $input
    set output [odb::dbNet_create $block [new_name ${name}_QN]]
    [$inst findITerm QN] connect $output
    $follower disconnect
    $follower connect $output
    touch $input
    touch $output
    lappend new_cells $inst
    puts "eco: added register $name into the chain after [$neighbour getName]"
}

# New cell of the patch, joined to its nets
proc eco_add_cell {name master pins} {
    global new_cells
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        fail "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $cell [new_name $name]]
    foreach {pin ref} $pins {
        set net [patch_net $ref]
        [$inst findITerm $pin] connect $net
        touch $net
        if {[lindex $ref 0] eq "nets" && [llength $ref] > 2} {
            lappend ::choices [list $inst $pin [lrange $ref 1 end]]
        }
    }
    lappend new_cells $inst
}

# A changed register input, moved to its new logic
proc eco_connect {name pin ref} {
    global dropped
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend dropped [$old getName]
        touch $old
    }
    set net [patch_net $ref]
    $iterm connect $net
    touch $net
    if {[lindex $ref 0] eq "nets" && [llength $ref] > 2} {
        lappend ::choices [list [find_inst $name] $pin [lrange $ref 1 end]]
    }
}

# Apply the patch
source [check_file $::env(ECO_PATCH)]

# A removed register that no new one replaces leaves its chain: a buffer
# carries its scan input on to the net that its output drove
foreach slot $slots {
    set input [dict get $slot SI]
    set output [dict get $slot QN]
    if {$input eq "NULL" || $output eq "NULL"} {
        fail "eco: the slot of [dict get $slot name] has no SI or QN net"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] [new_name [dict get $slot name]_scan]]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[dict get $slot location]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    touch $input
    touch $output
    puts "eco: scan chain carried over [dict get $slot name] by a buffer"
}

# Sweep the logic that drives nothing any more
# Only cells behind a dropped connection are candidates, so spare and
# port cells elsewhere stay.
set removed_cells 0
while {[llength $dropped] > 0} {
    set net [$block findNet [lindex $dropped end]]
    set dropped [lrange $dropped 0 end-1]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL"} {
                lappend dropped [$input getName]
                touch $input
            }
        }
        odb::dbInst_destroy $driver
        incr removed_cells
    }
    if {[llength [$net getITerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
connect_supplies

# Place the new cells near what they join, without moving a start cell
# Each starts at the centre of the placed cells on its nets, in rounds,
# so that a cell among new cells only follows them. Start cells are
# locked while the placer legalizes.
foreach round {1 2 3 4 5 6} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] ne "NONE"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && [$peer getPlacementStatus] ne "NONE"} {
                    lassign [$peer getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setPlacementStatus PLACED
        }
    }
}
set unplaced [lmap inst $new_cells {expr {[$inst getPlacementStatus] eq "NONE" ? [$inst getName] : [continue]}}]
if {[llength $unplaced] > 0} {
    fail "eco: [llength $unplaced] new cells have no placed neighbour: [lrange $unplaced 0 4]"
}
proc legalize_new_cells {} {
    global before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_new_cells

# Join each new input to the copy of its value whose driver is nearest
set moved_inputs 0
foreach choice $choices {
    lassign $choice inst pin copies
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach name $copies {
        # A copy whose buffer the sweep removed is gone
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    set iterm [$inst findITerm $pin]
    if {$best ne "" && $best ne [$iterm getNet]} {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $best
        touch $best
        incr moved_inputs
    }
}
puts "eco: [llength $choices] new inputs had copies of their value to choose from, $moved_inputs joined a nearer copy"

# Repair slew, capacitance and fanout of the changed nets, with every start cell kept as it is
# Synthesis leaves the buffering of wide nets to layout, and the new logic brings some. The
# estimate before routing reads these nets' slew well below the routed one (320 against 456 ps
# at SS on a net of 26 loads), so the repair works with margins.
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20

# Repair setup on the new logic, which synthesis sized for no wires, where the level asks for it
# The top's clear path from the bridge to the posting station's sticky bits crosses the block, and
# missed by 188 ps after the route without this. The engine's new logic meets setup as it is, and
# the repair there moved a start cell, so the engine leaves it out.
if {$eco_setup_repair} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 20
}
foreach inst $kept {
    $inst setDoNotTouch 0
}
legalize_new_cells

# Mend hold where the change took it below the start's own slack, a delay buffer at each endpoint
# The repair buffers change some loads, and a scan path of the engine read -1.4 ps at FF after
# the route without this. The general hold repair put 65 buffers on 2 endpoints and moved start
# cells, so each endpoint below the margin takes one buffer at its pin, in up to four rounds.
# The margin sits just under the worst hold slack of both starts (10.0 ps at FF), and leaves
# room for the few picoseconds that the route and flat timing take.
set hold_margin 9
set hold_buffers 0
foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set pins {}
    foreach scene {ff ff_shift} {
        foreach path_end [find_timing_paths -path_delay min -scene $scene -group_path_count 100 -slack_max $hold_margin] {
            set pin [get_full_name [get_property $path_end endpoint]]
            if {[lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        break
    }
    foreach pin $pins {
        set name [new_name hold_$pin]
        insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
        lappend new_cells [$block findInst $name]
        incr hold_buffers
    }
    legalize_new_cells
}
puts "eco: $hold_buffers hold buffers at endpoints below $hold_margin ps"

# Every net on a cell that the start lacks is routed again
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
    }
}

# Count what changed against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco: start cell $name moved"
    }
}
set gone [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

# List the cells that the ECO adds and removes, for sign-off's frozen table and the picture
set channel [open $build_dir/11_eco.cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $channel "added [$inst getName] [[$inst getMaster] getName]"
    }
}
set now [dict create]
foreach inst [$block getInsts] {
    dict set now [$inst getName] 1
}
dict for {name state} $before {
    if {![dict exists $now $name]} {
        puts $channel "removed $name [lindex $state 0]"
    }
}
close $channel
puts "eco: $added cells added, $gone removed ($removed_cells swept), $resized resized, $moved moved"
if {$moved > 0 || $resized > 0} {
    fail "eco: $moved start cells moved and $resized resized"
}

# Strip the wires of every net whose pins changed, and route them again
set stripped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "eco: [dict size $touched] nets touched, $stripped wires stripped"
global_route -end_incremental -congestion_report_file $build_dir/11_eco.congestion.rpt
set drc_report $build_dir/11_eco.drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Count the violations left, as the detailed-route stage does
set violations [detailed_route_num_drvs]
set channel [open [check_file $drc_report]]
set listed [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations violations left by the router, $listed listed in $drc_report"
if {$listed != $violations} {
    fail "the router counts $violations violations and its report lists $listed"
}
set faults [check_wiring]
puts "route: $faults wiring faults"
if {$violations > 0 || $faults > 0} {
    write_db $build_dir/11_eco.failed.odb
    write_def $build_dir/11_eco.failed.def
    fail "the ECO's route left $violations violations and $faults wiring faults, see $drc_report and 11_eco.failed.def"
}
save_stage 11_eco

# Time the extracted wires; every scene must meet setup and hold
set_extraction_rules_file [check_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing
report_corners 11_eco
set misses 0
foreach {side scenes} {max ss min {ss ff ss_shift ff_shift}} {
    foreach scene $scenes {
        if {[worst_slack -$side -scene $scene] < 0} {
            incr misses
        }
    }
}
if {$misses > 0} {
    fail "the ECO misses timing in $misses scenes"
}
