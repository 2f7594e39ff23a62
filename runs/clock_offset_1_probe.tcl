# One-off probe of run clock-offset-1, not part of the project's checks: flat offsets of the top's port registers
# from each engine instance's own mean register arrival. Its first part is the loading part of
# checks/flat_timing.tcl at the time of the run. Run from the project root with the environment
# of make flat-timing (FLAT_MODE=func, FLAT_CORNER, LAYOUT_DIR and the netlists and SPEF).

# Flat timing across the top and its engines

set check_scripts [file join [pwd] checks]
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

# Probe: offsets of the top's port registers from each engine instance's own mean register arrival, flat
proc arr {pin clock} {
    with_output_to_variable text [list report_arrival $pin]
    foreach {match c early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        if {$c eq $clock} { return [expr {($early + $late) / 2.0}] }
    }
    return ""
}
proc is_reg {cell} {
    global macro_masters
    set m [get_property $cell ref_name]
    if {$m eq "tmu_engine" || $m in $macro_masters} { return 0 }
    foreach o [get_pins -of_objects $cell -filter "direction == output"] { if {[sta::is_clock $o]} { return 0 } }
    return 1
}
foreach clock {clk ring_clk} {
    set sums {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {![regexp {^(u_engine\d)/} $name -> inst]} { continue }
        if {![is_reg [$pin instance]]} { continue }
        set t [arr $pin $clock]
        if {$t eq ""} { continue }
        dict lappend sums $inst $t
    }
    foreach inst [lsort [dict keys $sums]] {
        set l [dict get $sums $inst]
        set m [expr {[tcl::mathop::+ {*}$l] / double([llength $l])}]
        # top port registers of this engine, as the clock check finds them
        set inputs {}; set outputs {}
        foreach pin [get_pins $inst/*] {
            set n [get_name $pin]
            if {$n in {clk ring_clk} || [string match scan_* $n]} continue
            if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
        }
        set ends {}
        if {[llength $inputs]} { lappend ends {*}[get_fanin -to $inputs -startpoints_only -only_cells] }
        if {[llength $outputs]} { lappend ends {*}[get_fanout -from $outputs -endpoints_only -only_cells] }
        set offs {}
        foreach cell $ends {
            if {[string match u_engine* [get_full_name $cell]]} continue
            if {![is_reg $cell]} continue
            foreach p [get_pins -quiet -of_objects $cell] {
                if {[get_property $p direction] eq "input" && ![catch {sta::is_clock $p} ck] && $ck} {
                    set t [arr $p $clock]
                    if {$t ne ""} { lappend offs [expr {$t - $m}] }
                }
            }
        }
        set pa [arr [get_pins $inst/$clock] $clock]
        if {[llength $offs]} {
            puts [format "probe %s %s %s: engine registers %d mean %.1f ps (pin %.1f, insertion from pin %.1f), %d top port registers %.1f to %.1f ps" $corner $inst $clock [llength $l] $m $pa [expr {$m-$pa}] [llength $offs] [tcl::mathfunc::min {*}$offs] [tcl::mathfunc::max {*}$offs]]
        } else {
            puts [format "probe %s %s %s: engine registers %d mean %.1f ps, no port registers" $corner $inst $clock [llength $l] $m]
        }
    }
}
