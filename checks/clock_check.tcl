# Clock tree check

set level $::env(LEVEL)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(LAYOUT_DIR)
set stem $out_dir/${level}_$corner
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

proc finish {} {
    global failures checks level corner
    puts "clock check: $level $corner, $checks checks, $failures failed"
    exit [expr {$failures > 0 || $checks == 0}]
}

proc capture {command} {
    with_output_to_variable text $command
    return $text
}

# Read the limits, the settings and the kit at one corner
# The flow's own procedures stop on a missing file or an empty query, and
# here each such stop is a failed input.
file mkdir $out_dir
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
    proc ::fail {message} {
        report inputs 0 $message
        finish
    }
    source [check_file $::env(CLOCK_LIMITS)]
    source [check_file $flow_dir/$level/settings.tcl]
    read_kit $corner
    read_def [check_file $::env(CLOCK_DEF)]
    read_spef [check_file $::env(CLOCK_SPEF)]
} message]} {
    report inputs 0 "cannot read the design: [lindex [split $message \n] 0]"
    finish
}
if {![info exists limit(skew_share)] || ![info exists limit(engine_offset)]} {
    report inputs 0 "$::env(CLOCK_LIMITS) lacks a limit"
    finish
}
report inputs 1 "$::env(CLOCK_DEF) and $::env(CLOCK_SPEF) at $corner, [llength [[ord::get_db_block] getInsts]] instances"

# Time the built tree with the functional constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [check_file $::env(CLOCK_SPEF)]
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
    report clocks 0 "the constraints define no clock"
    finish
}

# Refuse a clock driver without parasitics
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    report parasitics 0 "unparsed parasitic annotation report"
    finish
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [sta::is_clock $pin]} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    report parasitics 0 "[llength $missing] clock drivers without parasitics ([join [lrange $missing 0 4] { }])"
} else {
    report parasitics 1 "every clock driver annotated"
}

# Sort each clock's pins into registers, memories, blocks and gates
# A clock gate's own clock pin is no sink of the tree, because the
# registers behind it are, so the gates are left out of the figures.
proc sink_kind {pin} {
    global macro_masters
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master eq "tmu_engine"} {
        return block
    }
    if {$master in $macro_masters} {
        return memory
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            return gate
        }
    }
    return register
}

# Read the rising arrival of each clock at a pin, midway between early and late
# The midpoint leaves out the derates, so the figures show the tree itself.
proc arrivals_at {pin} {
    set found {}
    set text [capture [list report_arrival $pin]]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc span {values} {
    if {[llength $values] == 0} {
        return "none"
    }
    return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the arrivals of every clock's sinks
# A block lists the pins of both clocks under each, so a pin that carries
# only the other clock is passed over.
foreach clock $clocks {
    foreach kind {register memory block gate} {
        set arrivals($clock,$kind) {}
    }
    set unreached($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set found [arrivals_at $pin]
        if {![dict exists $found $clock]} {
            if {[dict size $found] == 0} {
                lappend unreached($clock) [get_full_name $pin]
            }
            continue
        }
        set time [dict get $found $clock]
        dict set pin_arrival $clock [get_full_name $pin] $time
        lappend arrivals($clock,[sink_kind $pin]) $time
    }
}

# Read the timer's own skew report
set skew_report [capture {report_clock_skew -setup -digits 1}]
append skew_report [capture {report_clock_skew -hold -digits 1}]
append skew_report [capture {report_clock_latency -digits 1}]
set channel [open $stem.clocks.rpt w]
puts $channel $skew_report
close $channel
set timer_skew {}
foreach line [split $skew_report \n] {
    if {[regexp {^Clock (\S+)} $line -> current]} {
        continue
    }
    if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew} $line -> value kind]} {
        dict set timer_skew $current,$kind $value
    }
}

# Judge the sinks and the skew of each clock
set results [open $stem.results w]
puts $results "# Clock figures of $level at $corner, written by checks/clock_check.tcl"
foreach clock $clocks {
    set own [concat $arrivals($clock,register) $arrivals($clock,memory)]
    set count [expr {[llength $own] + [llength $arrivals($clock,block)]}]
    set groups {}
    foreach {kind noun} {register registers memory memories block "engine pins"} {
        if {[llength $arrivals($clock,$kind)] > 0} {
            lappend groups "[llength $arrivals($clock,$kind)] $noun at [span $arrivals($clock,$kind)]"
        }
    }
    if {[llength $arrivals($clock,gate)] > 0} {
        lappend groups "[llength $arrivals($clock,gate)] clock gates left out"
    }
    if {[llength $arrivals($clock,register)] > 0} {
        set register_mean [mean $arrivals($clock,register)]
        lappend groups [format "register mean %.1f ps" $register_mean]
        puts $results [format "mean %s %.2f" $clock $register_mean]
    }

    # Note the arrival at the loads of the clock's own port
    # The constraints drive every input through a cell, whose delay lands on
    # the port's loads. Inside the top the engine's clock pin is driven by
    # the top's tree instead, so the top subtracts this arrival from the mean.
    set port [get_ports -quiet $clock]
    if {[llength $port] == 1} {
        set loads [get_pins -quiet -of_objects [get_nets -quiet $clock] -filter "direction == input"]
        set times {}
        foreach load $loads {
            set found [arrivals_at $load]
            if {[dict exists $found $clock]} {
                lappend times [dict get $found $clock]
            }
        }
        if {[llength $times] == 0} {
            report "port $clock" 0 "no arrival at the loads of port $clock"
        } else {
            puts $results [format "port %s %.2f" $clock [mean $times]]
            lappend groups [format "port loads at %.1f ps" [mean $times]]
        }
    }
    if {[llength $groups] == 0} {
        lappend groups "no sinks"
    }
    puts "clock $clock $corner: [join $groups {, }]"
    if {$count == 0 && [llength $unreached($clock)] == 0} {
        report "sinks $clock" 0 "no register, memory or engine pin on this clock"
        continue
    }
    if {[llength $unreached($clock)] > 0} {
        report "sinks $clock" 0 "[llength $unreached($clock)] of [expr {$count + [llength $unreached($clock)]}] sinks have no arrival ([join [lrange $unreached($clock) 0 4] { }])"
    } else {
        report "sinks $clock" 1 "$count sinks, each reached by the clock"
    }
    if {![dict exists $timer_skew $clock,setup] || ![dict exists $timer_skew $clock,hold]} {
        report "skew $clock" 0 "unparsed skew report, see $stem.clocks.rpt"
        continue
    }
    if {[llength $own] == 0} {
        report "skew $clock" 0 "no register or memory clock pin to measure"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$own]
    set latest [tcl::mathfunc::max {*}$own]
    set skew [expr {$latest - $earliest}]
    set bound [expr {$limit(skew_share) * [get_property [get_clocks $clock] period]}]
    report "skew $clock" [expr {$skew <= $bound}] [format "%.1f ps, insertion delay %.1f to %.1f ps at registers and memories, limit %.1f ps (report_clock_skew %.1f ps setup, %.1f ps hold)" \
        $skew $earliest $latest $bound [dict get $timer_skew $clock,setup] [dict get $timer_skew $clock,hold]]
}
close $results

# Measure the top's port registers against each engine's mean arrival
# An engine's registers are clocked at its pin arrival plus its own mean
# insertion delay from the pin, which the engine's check at the same corner
# wrote: its mean register arrival less the arrival at its clock port's
# loads, which holds the driving cell of the engine's constraints.
if {$level eq "tmu"} {
    set engine_results $out_dir/engine_$corner.results
    if {![file readable $engine_results]} {
        report engine_offset 0 "cannot read $engine_results, run the engine's check at $corner first"
        finish
    }
    set channel [open $engine_results]
    set engine_mean {}
    set engine_port {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^mean (\S+) (-?[\d.]+)$} $line -> clock value]} {
            dict set engine_mean $clock $value
        } elseif {[regexp {^port (\S+) (-?[\d.]+)$} $line -> clock value]} {
            dict set engine_port $clock $value
        }
    }
    close $channel
    foreach engine [lsort [lmap cell [get_cells -filter "ref_name == tmu_engine" *] {get_full_name $cell}]] {
        foreach clock $clocks {
            if {![dict exists $engine_mean $clock] || ![dict exists $engine_port $clock]} {
                report "engine_offset $engine $clock" 0 "$engine_results has no mean or no port arrival for $clock"
                continue
            }
            set clock_pin [get_pins -quiet $engine/$clock]
            if {[llength $clock_pin] != 1 || ![dict exists $pin_arrival $clock $engine/$clock]} {
                report "engine_offset $engine $clock" 0 "no arrival at $engine/$clock"
                continue
            }
            set reference [expr {[dict get $pin_arrival $clock $engine/$clock] + [dict get $engine_mean $clock] - [dict get $engine_port $clock]}]

            # Find the top's registers on the engine's data pins
            set inputs {}
            set outputs {}
            foreach pin [get_pins -of_objects [get_cells $engine]] {
                if {[sta::is_clock $pin] || [string match scan_* [get_name $pin]]} {
                    continue
                }
                if {[get_property $pin direction] eq "input"} {
                    lappend inputs $pin
                } else {
                    lappend outputs $pin
                }
            }
            set ends {}
            if {[llength $inputs] > 0} {
                lappend ends {*}[get_fanin -to $inputs -startpoints_only -only_cells]
            }
            if {[llength $outputs] > 0} {
                lappend ends {*}[get_fanout -from $outputs -endpoints_only -only_cells]
            }
            set offsets {}
            foreach cell $ends {
                foreach pin [get_pins -quiet -of_objects $cell] {
                    if {[dict exists $pin_arrival $clock [get_full_name $pin]] && [sink_kind $pin] eq "register"} {
                        lappend offsets [expr {[dict get $pin_arrival $clock [get_full_name $pin]] - $reference}]
                    }
                }
            }
            if {[llength $offsets] == 0} {
                report "engine_offset $engine $clock" 0 "no register of the top on the engine's data pins"
                continue
            }
            set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
            set noun [expr {[llength $offsets] == 1 ? "port register" : "port registers"}]
            report "engine_offset $engine $clock" [expr {$worst <= $limit(engine_offset)}] [format \
                "%d %s at %s from the engine's mean arrival of %.1f ps, worst %.1f ps, limit %.1f ps" \
                [llength $offsets] $noun [span $offsets] $reference $worst $limit(engine_offset)]
        }
    }
}

finish
