# Port slack of one level, mode and corner

set level $::env(LEVEL)
set corner $::env(CHECK_CORNER)
set form $::env(CHECK_FORM)
set sdc_path $::env(SDC)
set out_path $::env(CHECK_OUT)

proc check_fail {check message} {
    puts "FAIL $check: $message"
    exit 1
}

puts "handoff sdc check: $level at $corner, $form constraints $sdc_path"
if {$form ni {project handoff}} {
    check_fail inputs "CHECK_FORM must be project or handoff, not $form"
}

# Load the final layout at this corner
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
    proc ::fail {message} {
        check_fail inputs $message
    }
    source [check_file $flow_dir/$level/settings.tcl]
    read_kit $corner
    read_def [check_file $::env(CHECK_DEF)]
    read_spef [check_file $::env(CHECK_SPEF)]
    check_file $sdc_path
} message]} {
    check_fail inputs "cannot read the design: [lindex [split $message \n] 0]"
}

# Read the project constraints as sign-off does, with its budget procedures and clocks propagated
if {$form eq "project"} {
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc_path} message]} {
        check_fail sdc "$sdc_path: [lindex [split $message \n] 0]"
    }
    set_propagated_clock [all_clocks]
}

# Read the hand-off constraints with plain SDC commands alone
# A safe interpreter has no source, file or exec, and every command outside
# the list below is unknown there, as in a timer that lacks the budget procedures.
if {$form eq "handoff"} {
    set sdc_commands {
        all_clocks all_inputs all_outputs all_registers current_design current_instance
        get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
        create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
        set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
        set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
        set_input_delay set_max_delay set_max_time_borrow set_min_delay set_multicycle_path
        set_output_delay set_propagated_clock set_sense
        set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
        set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
        set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
        set_resistance set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode
        set_wire_load_model set_wire_load_selection_group set_hierarchy_separator set_units
    }
    set reader [interp create -safe]
    foreach command $sdc_commands {
        interp alias $reader $command {} $command
    }
    # Run one whole command at a time, so that a failure names its line
    set channel [open $sdc_path]
    set command ""
    set line_number 0
    foreach line [split [read $channel] \n] {
        incr line_number
        if {$command eq ""} {
            set first_line $line_number
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        if {[catch {$reader eval $command} message]} {
            check_fail sdc "$sdc_path line $first_line: [lindex [split $message \n] 0]"
        }
        set command ""
    }
    close $channel
    if {[string trim $command] ne ""} {
        check_fail sdc "$sdc_path ends inside a command that starts on line $first_line"
    }
    interp delete $reader
}

# Read the parasitics again, because the constraints set port loads after them
read_spef $::env(CHECK_SPEF)

# Write the worst setup and hold slack of every port
# Each port is taken as a startpoint or an endpoint of timed paths. A port
# without such a path, such as a clock, a port held by case analysis or an
# input that drives nothing, gets "none".
proc port_slack {port direction side} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        return none
    }
    return [format %.3f [tcl::mathfunc::min {*}[lmap end $ends {sta::time_sta_ui [$end slack]}]]]
}

set channel [open $out_path.new w]
set ports 0
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction in {power ground}} {
        continue
    }
    if {$direction ni {input output}} {
        check_fail slack "$port is $direction, which the check does not time"
    }
    set slacks [list [port_slack $object $direction max] [port_slack $object $direction min]]
    if {$slacks ne {none none}} {
        incr timed
    }
    puts $channel [join [list $port $direction {*}$slacks] \t]
    incr ports
}
close $channel
if {$timed == 0} {
    check_fail slack "no port has a timed path"
}
file rename -force $out_path.new $out_path
puts [format "handoff sdc check: %d ports, %d timed; worst setup %.3f ps, hold %.3f ps" \
    $ports $timed [worst_slack -max] [worst_slack -min]]
puts "PASS read: $level $corner $form constraints, slack of every port in $out_path"
