# Flat timing across the top and its engines

set check_scripts [file dirname [file normalize [info script]]]
set flow_scripts [file join $check_scripts .. flow]
source [file join $flow_scripts common.tcl]
source [file join $flow_scripts corners.tcl]
source [file join $check_scripts engine_budgets.tcl]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stem $build_dir/${mode}_$corner
file mkdir $build_dir
set failures {}

proc flat_fail {check message} {
    puts "FAIL $check: $message"
    exit 1
}

proc note_failure {check message} {
    global failures
    puts "FAIL $check: $message"
    lappend failures $check
}

proc capture {command} {
    with_output_to_variable text $command
    return $text
}

proc load_count {name} {
    # Count on the net of a driver pin, and none on a pin without a net
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
        set nets [get_nets -quiet -of_objects $pins]
        if {[llength $nets] == 0} {
            return 0
        }
        set name [get_full_name $nets]
    }
    set net_report [capture [list report_net $name]]
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
        flat_fail read "unparsed net report for $name"
    }
    return $loads
}

puts "flat timing: mode $mode, corner $corner"

# Read the kit's Liberty for this corner alone
# No LEF is read, so the design links from Liberty for timing only.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
set extra_lefs {}
set extra_libs {}
read_kit $corner 0

# Link the top with the routed engine netlist
read_verilog [check_file $::env(ENGINE_NETLIST)]
read_verilog [check_file $::env(TOP_NETLIST)]
link_design tmu

# Refuse any cell without timing, apart from fillers and taps
set untimed {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set cell [[$leaves next] cell]
    if {[$cell liberty_cell] eq "NULL" && ![regexp {^(FILLER|TAPCELL)} [$cell name]]} {
        dict incr untimed [$cell name]
    }
}
$leaves finish
if {[dict size $untimed] > 0} {
    flat_fail read "cells without Liberty: $untimed"
}
set engines [get_cells -filter "ref_name == tmu_engine" *]
if {[llength $engines] != 4} {
    flat_fail read "expected 4 engine instances, found [llength $engines]"
}
puts "flat timing: [sta::network_leaf_instance_count] leaf instances, engines [lmap engine $engines {get_full_name $engine}]"

# Read each engine's parasitics under its instance, then the top's
foreach instance $::env(ENGINE_INSTANCES) {
    read_spef -path $instance [check_file $::env(ENGINE_SPEF)]
}
read_spef [check_file $::env(TOP_SPEF)]

# Refuse a driver without parasitics, unless its net has no load
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    flat_fail read "unparsed parasitic annotation report"
}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[catch {load_count $name} loads]} {
        puts "flat timing: unannotated driver $name: $loads"
        flat_fail read "cannot report the net of $name"
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "flat timing: parasitics missing on [llength $missing] loaded drivers and partly on $partial_count; $unloaded drivers without a load have none"
if {[llength $missing] > 0 || $partial_count > 0} {
    flat_fail annotation "[llength $missing] loaded drivers without parasitics and $partial_count in part ([join [lrange $missing 0 9] { }])"
}

# Read the mode's constraints on the built tree
# The SDC derates each engine by 10% as a block, which only its timing
# view needs. Flat, the engines' own cells keep the SDC's 5%, and a derate
# on an engine instance goes to the macros' library cells instead, as in
# the engine's own SDC.
rename ::set_timing_derate ::flat_set_timing_derate
proc ::set_timing_derate {args} {
    set objects [lindex $args end]
    set names [lmap object $objects {expr {[string match *_p_Instance $object] ? [get_full_name $object] : [continue]}}]
    if {[llength $names] == 0} {
        return [::flat_set_timing_derate {*}$args]
    }
    if {[llength $names] != [llength $objects] || [llength [get_cells -quiet -filter "ref_name == tmu_engine" $names]] != [llength $names]} {
        flat_fail read "derate on instances other than engines: $names"
    }
    puts "flat timing: derate [lrange $args 0 end-1] moved from [join $names { }] to their macros"
    ::flat_set_timing_derate {*}[lrange $args 0 end-1] [get_lib_cells {*/fakeram* */fakeregfile*}]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
rename ::set_timing_derate ""
rename ::flat_set_timing_derate ::set_timing_derate
foreach clock [all_clocks] {
    puts [format "flat clock %s %s %s: mean register arrival %.1f ps, which the port budgets count from" \
        [get_name $clock] $mode $corner [mean_clock_arrival [get_name $clock]]]
}

# Read the top's parasitics again, because the SDC sets port loads after them
read_spef [check_file $::env(TOP_SPEF)]

# Refuse unconstrained endpoints and unclocked registers
# With a reference pin, the timer lists input ports that drive nothing as
# unconstrained endpoints. They carry no path, so they are only named.
set setup_report $stem.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set faults {}
set idle_inputs {}
set spares 0
foreach line [split [read $channel] \n] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There (are|is) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $item]} {
        continue
    }

    # Spare cells have their clock and data tied off
    if {[regexp {^(u_engine[0-9]+/)?spare_[0-9]+_} $item]} {
        incr spares
        continue
    }
    set port [get_ports -quiet $item]
    if {[llength $port] == 1 && [get_property $port direction] eq "input" && [load_count $item] == 0} {
        lappend idle_inputs $item
        continue
    }
    lappend faults $line
}
close $channel
if {$spares > 0} {
    puts "flat timing: $spares spare cell pins left out"
}
if {[llength $idle_inputs] > 0} {
    puts "flat timing: [llength $idle_inputs] input ports drive nothing ([join $idle_inputs { }])"
}
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 20] \n]
    note_failure constrained "[llength $faults] unconstrained or unclocked items, see $setup_report"
} else {
    puts "flat timing: every endpoint constrained"
}

# Report slack, setup and hold
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "flat %s %s %s: wns %.1f ps, tns %.1f ps" $check $mode $corner $worst $total]
    if {$worst < 0} {
        note_failure $check [format "%s %s wns %.1f ps" $mode $corner $worst]
    }
}

# List the worst paths, marking those that cross an engine's edge
proc engine_of {name} {
    return [expr {[regexp {^(u_engine\d)/} $name -> engine] ? $engine : "top"}]
}

proc list_paths {label side check count args} {
    global mode corner
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
    set rank 0
    foreach end $ends {
        set start [get_full_name [$end startpoint]]
        set levels {}
        set data 0
        foreach pin [lreverse [[$end path] pins]] {
            set name [get_full_name $pin]
            if {$name eq $start} {
                set data 1
            }
            if {$data && [engine_of $name] ni $levels} {
                lappend levels [engine_of $name]
            }
        }
        set where [expr {[llength $levels] > 1 ? "crosses [join $levels { to }]" : "inside [lindex $levels 0]"}]
        puts [format "flat %s %s %s %s %d: %.1f ps, %s -> %s (%s)" $label $check $mode $corner [incr rank] \
            [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]] $where]
        if {$rank == $count} {
            break
        }
    }
    if {$rank == 0} {
        puts "flat $label $check $mode $corner: none"
    }
}

set edge_pins [get_pins -of_objects $engines]
foreach {side check} {max setup min hold} {
    list_paths path $side $check 5
    list_paths crossing $side $check 3 -through $edge_pins
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $stem.paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $stem.paths.rpt

# Judge each engine's pins against the budgets it was closed with
set engine_names [lmap engine $engines {get_full_name $engine}]
budget::judge [check_file $::env(ENGINE_BUDGETS)] $engine_names $mode $corner $stem.budgets.rpt

# Report the worst path through each group of each engine's pins
set channel [open $stem.engine_ports.rpt w]
foreach engine $engine_names {
    set groups {}
    foreach pin [get_pins -of_objects [get_cells $engine]] {
        set name [lindex [split [get_full_name $pin] /] end]
        set direction [get_property $pin direction]
        if {[lindex [budget::of_port $name $direction] 0] ne "clock"} {
            dict lappend groups "[budget::group_of $name] $direction" $pin
        }
    }
    foreach group [lsort [dict keys $groups]] {
        foreach {side check} {max setup min hold} {
            puts $channel "==== $engine [lindex $group 0] [lindex $group 1]s, worst $check path, $mode $corner"
            puts $channel [capture [list report_checks -through [dict get $groups $group] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]]
        }
    }
}
close $channel
puts "flat timing: worst paths through each engine's pin groups in $stem.engine_ports.rpt"

# Report skew and insertion delay of the flat tree
set clock_report [capture {report_clock_skew -setup -digits 1}]
append clock_report [capture {report_clock_skew -hold -digits 1}]
append clock_report [capture {report_clock_latency -digits 1}]
set channel [open $stem.clocks.rpt w]
puts $channel $clock_report
close $channel

# Sum up each clock from the reports
set skews {}
set earliest {}
set latest {}
foreach line [split $clock_report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        continue
    }
    if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line -> value kind]} {
        dict set skews $clock,$kind $value
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $line -> early late]} {
        dict lappend earliest $clock $early
        dict lappend latest $clock $late
    }
}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![dict exists $skews $clock,setup] || ![dict exists $skews $clock,hold] || ![dict exists $earliest $clock]} {
        flat_fail read "unparsed clock report for $clock, see $stem.clocks.rpt"
    }
    puts [format "flat clock %s %s %s: skew %.1f ps setup, %.1f ps hold; insertion delay %.1f to %.1f ps" $clock $mode $corner \
        [dict get $skews $clock,setup] [dict get $skews $clock,hold] \
        [tcl::mathfunc::min {*}[dict get $earliest $clock]] [tcl::mathfunc::max {*}[dict get $latest $clock]]]
}

# Pass only with every check clean
if {[llength $failures] > 0} {
    puts "flat timing: $mode $corner failed ([join [lsort -unique $failures] {, }])"
    exit 1
}
puts "PASS flat timing: $mode $corner"
