# Engine port budgets in flat timing

namespace eval budget {
    variable ports {}
    variable clocks {}
    variable held {}
    variable delays {}
    variable uncertainty {}
    variable procedure_file /opt/signoff/sdc.tcl
}

# Expand port patterns against the engine's pin names
proc budget::sdc_get_ports {args} {
    variable ports
    set found {}
    foreach word $args {
        if {[string match -* $word]} {
            continue
        }
        foreach pattern $word {
            set matches [lsearch -all -inline -glob $ports [string map {[ \\[ ] \\]} $pattern]]
            if {[llength $matches] == 0} {
                error "get_ports $pattern matches no engine pin"
            }
            foreach name $matches {
                lappend found [list port $name]
            }
        }
    }
    return $found
}

proc budget::sdc_get_clocks {args} {
    variable clocks
    set found {}
    foreach word $args {
        foreach pattern $word {
            foreach name [dict keys $clocks $pattern] {
                lappend found [list clock $name]
            }
        }
    }
    if {[llength $found] == 0} {
        error "get_clocks $args matches no clock"
    }
    return $found
}

proc budget::sdc_all_clocks {} {
    variable clocks
    return [lmap name [dict keys $clocks] {list clock $name}]
}

proc budget::names {kind objects} {
    return [lmap object $objects {expr {[lindex $object 0] eq $kind ? [lindex $object 1] : [error "expected $kind objects, got $object"]}}]
}

proc budget::sdc_create_clock {args} {
    variable clocks
    set name ""
    set sources {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -name {set name [lindex $args [incr index]]}
            -period - -waveform {incr index}
            -add {}
            default {set sources [names port [lindex $args $index]]}
        }
    }
    dict set clocks $name $sources
}

proc budget::sdc_set_clock_uncertainty {args} {
    variable uncertainty
    lassign [lrange $args end-1 end] value objects
    set sides [lmap side {setup hold} {expr {"-$side" in $args ? $side : [continue]}}]
    if {[llength $sides] == 0} {
        set sides {setup hold}
    }
    foreach clock [names clock $objects] {
        foreach side $sides {
            dict set uncertainty $clock $side $value
        }
    }
}

proc budget::sdc_set_case_analysis {value objects} {
    variable held
    foreach name [names port $objects] {
        dict set held $name $value
    }
}

# Record a port delay as the timer keeps it, replaced unless -add_delay is given
proc budget::port_delay {direction args} {
    variable delays
    set clock ""
    set sides {}
    set add 0
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock {set clock [lindex $args [incr index]]}
            -reference_pin {incr index}
            -max {lappend sides max}
            -min {lappend sides min}
            -add_delay {set add 1}
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "set_${direction}_delay $word cannot be read as a budget"
                }
                lappend words $word
            }
        }
    }
    if {[llength $words] != 2 || $clock eq ""} {
        error "set_${direction}_delay $args cannot be read as a budget"
    }
    if {[llength $clock] == 2} {
        set clock [lindex $clock 1]
    }
    lassign $words value objects
    if {[llength $sides] == 0} {
        set sides {max min}
    }
    foreach name [names port $objects] {
        foreach side $sides {
            set entry [list $direction $clock $value]
            if {$add && [dict exists $delays $name $side]} {
                dict set delays $name $side [concat [dict get $delays $name $side] [list $entry]]
            } else {
                dict set delays $name $side [list $entry]
            }
        }
    }
}

# Refuse an exception that names a port, since it changes that port's budget
proc budget::exception {command args} {
    foreach word $args {
        foreach item $word {
            if {[llength $item] == 2 && [lindex $item 0] eq "port"} {
                error "$command names the port [lindex $item 1], so its budget cannot be read"
            }
        }
    }
}

# Read the engine's constraints in an interpreter of their own
# Only the commands that set a budget are kept. The reference pin of
# at_mean_arrival is dropped, because the flat figures count from the
# instance's own mean arrival.
proc budget::read {path engine_ports} {
    variable ports $engine_ports
    variable procedure_file
    set sandbox [interp create]
    $sandbox eval {rename source tcl_source}
    $sandbox eval {proc unknown {args} {error "the command [lindex $args 0] is not read as a budget"}}
    $sandbox alias source apply {{sandbox procedure_file path} {
        if {$path eq $procedure_file} {
            return
        }
        $sandbox eval [list tcl_source $path]
    }} $sandbox $procedure_file
    $sandbox alias at_mean_arrival apply {{clock} {list -clock $clock}}
    foreach command {get_ports get_clocks all_clocks create_clock set_clock_uncertainty set_case_analysis} {
        $sandbox alias $command budget::sdc_$command
    }
    $sandbox alias set_input_delay budget::port_delay input
    $sandbox alias set_output_delay budget::port_delay output
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
        $sandbox alias $command budget::exception $command
    }
    foreach command {all_inputs all_outputs get_lib_cells get_cells set_driving_cell set_load set_timing_derate set_propagated_clock} {
        $sandbox alias $command apply {{args} {}}
    }
    if {[catch {$sandbox eval [list tcl_source $path]} message]} {
        interp delete $sandbox
        flat_fail read "engine budgets in $path: $message"
    }
    interp delete $sandbox
}

# Look up the budgets of one engine port
# Returns the kind (budget, clock, held or none) and a list of {clock max min}.
proc budget::of_port {name direction} {
    variable clocks
    variable held
    variable delays
    dict for {clock sources} $clocks {
        if {$name in $sources} {
            return [list clock $clock]
        }
    }
    if {[dict exists $held $name]} {
        return [list held [dict get $held $name]]
    }
    if {![dict exists $delays $name max] || ![dict exists $delays $name min]} {
        return [list none {}]
    }
    set entries {}
    foreach side {max min} {
        foreach entry [dict get $delays $name $side] {
            lassign $entry kind clock value
            if {$kind ne $direction} {
                flat_fail read "engine pin $name is an $direction but has an $kind delay"
            }
            dict set entries $clock $side $value
        }
    }
    set budgets {}
    dict for {clock values} $entries {
        if {![dict exists $values max] || ![dict exists $values min]} {
            flat_fail read "engine pin $name lacks a maximum or minimum delay on $clock"
        }
        lappend budgets [list $clock [dict get $values max] [dict get $values min]]
    }
    return [list budget $budgets]
}

# Average the clock arrival at each engine's registers, midway between early and late
proc budget::mean_arrivals {clock instances} {
    set sums {}
    foreach instance $instances {
        dict set sums $instance {0.0 0}
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [lindex [split [get_full_name $pin] /] 0]
        if {![dict exists $sums $instance] || [get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            flat_fail read "no clock arrival at [get_full_name $pin]"
        }
        lassign [dict get $sums $instance] sum count
        dict set sums $instance [list [expr {$sum + ($early + $late) / 2.0}] [incr count]]
    }
    set means {}
    dict for {instance item} $sums {
        lassign $item sum count
        if {$count == 0} {
            flat_fail read "no register of $instance is clocked by [get_name $clock]"
        }
        dict set means $instance [list [expr {$sum / $count}] $count]
    }
    return $means
}

# Sort the leaf pins on an engine pin's net into inside and outside
proc budget::sides {pin instance} {
    set inside {}
    set outside {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf] && ![$other is_top_level_port]} {
            continue
        }
        set role [expr {[$other is_driver] ? "driver" : ([$other is_load] ? "load" : "")}]
        if {$role eq ""} {
            continue
        }
        if {[string match $instance/* [get_full_name $other]]} {
            dict lappend inside $role $other
        } else {
            dict lappend outside $role $other
        }
    }
    $pins finish
    return [list $inside $outside]
}

# Read a time at one point of the worst path of each transition, in ps
# Returns {time edge} pairs, edge being the capture edge time of the path.
proc budget::times {quantity point side args} {
    set found {}
    foreach through {-rise_through -fall_through} {
        set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
            {*}[lreplace $args [lsearch $args POINT] [lsearch $args POINT] $through $point]]
        foreach end $ends {
            foreach path [$end points] {
                if {[$path pin] eq $point} {
                    lappend found [list [sta::time_sta_ui [$path $quantity]] [sta::time_sta_ui [$end target_clk_time]]]
                    break
                }
            }
        }
    }
    return $found
}

# Work out the top-side figure of one engine pin on one clock
# Setup reads the engine's side of the pin and hold the top's side, so the
# wire across the pin always counts against the top. Returns open for a pin
# that the top leaves unconnected, and nothing where no path of the clock
# crosses it.
proc budget::figure {pin instance direction clock mean check} {
    variable uncertainty
    lassign [sides $pin $instance] inside outside
    set launch [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set name [get_name $clock]
    set from [list -rise_from $clock]
    set to [list -rise_to $clock]
    set values {}
    if {$direction eq "input"} {
        if {![dict exists $outside driver] || ![dict exists $inside load]} {
            return open
        }
        if {$check eq "setup"} {
            foreach load [dict get $inside load] {
                foreach item [times arrival $load max {*}$from -through [dict get $outside driver] POINT {*}$to] {
                    lappend values [expr {[lindex $item 0] - $launch - $mean}]
                }
            }
        } else {
            foreach driver [dict get $outside driver] {
                foreach item [times arrival $driver min {*}$from POINT -through [dict get $inside load] {*}$to] {
                    lappend values [expr {[lindex $item 0] - $launch - $mean}]
                }
            }
        }
    } else {
        if {![dict exists $inside driver] || ![dict exists $outside load]} {
            return open
        }
        if {$check eq "setup"} {
            set margin [dict get $uncertainty $name setup]
            foreach driver [dict get $inside driver] {
                foreach item [times required $driver max {*}$from POINT -through [dict get $outside load] {*}$to] {
                    lassign $item required capture
                    lappend values [expr {$capture + $mean - $margin - $required}]
                }
            }
        } else {
            set margin [dict get $uncertainty $name hold]
            foreach load [dict get $outside load] {
                foreach item [times required $load min {*}$from -through [dict get $inside driver] POINT {*}$to] {
                    lassign $item required capture
                    lappend values [expr {$capture + $mean + $margin - $required}]
                }
            }
        }
    }
    if {[llength $values] == 0} {
        return {}
    }
    return [expr {$check eq "setup" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Name the group of an engine pin after the first word of its name
proc budget::group_of {name} {
    return [expr {$name eq "rst_n" ? "rst_n" : [lindex [split $name _] 0]}]
}

# Judge every engine instance against the budgets
# Setup is judged at SS and hold at FF, each in the session of its corner.
proc budget::judge {path instances mode corner report} {
    set check [expr {$corner eq "ff" ? "hold" : "setup"}]
    set engine_ports [lmap pin [get_pins -of_objects [get_cells [lindex $instances 0]]] {lindex [split [get_full_name $pin] /] end}]
    read $path $engine_ports
    puts "flat budget: $check of [llength $engine_ports] pins on each engine against $path"

    # Leave the scan outputs in func unjudged
    # The tester reads scan_out only while shifting, and in func the path
    # continues to the next engine's scan data pin, which scan_en deselects,
    # so these figures are listed and judged in shift only.
    set nominal [expr {$mode eq "func" ? {scan_out*} : {}}]

    # Refuse registers on falling edges, which the figures do not count
    if {[llength [all_registers -fall_clock [all_clocks] -edge_triggered]] > 0} {
        flat_fail read "registers on falling clock edges, which the budget figures do not count"
    }

    # Measure each instance's reference on every clock
    set means {}
    foreach clock [all_clocks] {
        dict for {instance item} [mean_arrivals $clock $instances] {
            lassign $item mean count
            dict set means [get_name $clock] $instance $mean
            puts [format "flat budget reference %s %s %s %s: mean register arrival %.1f ps over %d registers" \
                $mode $corner $instance [get_name $clock] $mean $count]
        }
    }

    # Keep the worst figure of each instance, group and direction
    set rows {}
    set open {}
    set unbudgeted {}
    foreach instance $instances {
        foreach name $engine_ports {
            set pin [get_pins $instance/$name]
            set direction [get_property $pin direction]
            lassign [of_port $name $direction] kind budgets
            set group [group_of $name]
            set key [list $group [expr {$direction eq "input" ? "in" : "out"}]]
            switch $kind {
                clock {continue}
                held {
                    if {![dict exists $rows $key $instance]} {
                        dict set rows $key $instance held
                    }
                    continue
                }
                none {lappend unbudgeted $name; continue}
            }
            foreach budget $budgets {
                lassign $budget clock_name maximum minimum
                set limit [expr {$check eq "setup" ? $maximum : $minimum}]
                set figure [figure $pin $instance $direction [get_clocks $clock_name] [dict get $means $clock_name $instance] $check]
                if {$figure in {"" open}} {
                    dict set open $instance/$name [expr {$figure eq "open" ? "unconnected at the top" : "no path on $clock_name"}]
                    continue
                }
                set spare [expr {$check eq "setup" ? $limit - $figure : $figure - $limit}]
                set judged [expr {[llength $nominal] == 0 || ![string match $nominal $name]}]
                set row [list $figure $limit $spare $name $clock_name $judged]
                set stored [expr {[dict exists $rows $key $instance] ? [dict get $rows $key $instance] : ""}]
                if {$stored eq "" || [lindex $stored 0] eq "held" || $spare < [lindex $stored 2]} {
                    dict set rows $key $instance $row
                }
            }
        }
    }
    if {[llength $unbudgeted] > 0} {
        flat_fail read "engine pins without a budget in $path: [lsort -unique $unbudgeted]"
    }

    # Write every row, and the instance that sets each group's bound
    set channel [open $report w]
    puts $channel "Engine port budgets, $check, mode $mode, corner $corner, budgets from $path"
    puts $channel "Figures in ps from each instance's mean register arrival. Spare is budget - figure for setup and figure - budget for hold."
    puts $channel [format "%-10s %-6s %-4s %-10s %9s %9s %9s  %s" instance group dir clock figure budget spare pin]
    set summary {}
    foreach key [lsort [dict keys $rows]] {
        lassign $key group direction
        set worst ""
        foreach instance $instances {
            if {![dict exists $rows $key $instance]} {
                puts $channel [format "%-10s %-6s %-4s no path crosses these pins" $instance $group $direction]
                continue
            }
            set row [dict get $rows $key $instance]
            if {[lindex $row 0] eq "held"} {
                puts $channel [format "%-10s %-6s %-4s held constant by the engine's constraints, no budget" $instance $group $direction]
                continue
            }
            lassign $row figure limit spare name clock_name judged
            set verdict [expr {!$judged ? "nominal, not judged" : ($spare < 0 ? "over" : "within")}]
            puts $channel [format "%-10s %-6s %-4s %-10s %9.1f %9.1f %9.1f  %s (%s)" $instance $group $direction $clock_name $figure $limit $spare $name $verdict]
            if {$judged && $spare < 0} {
                note_failure "budget $group" [format "%s %s %s %.1f ps against %.1f ps at %s" $instance $direction $check $figure $limit $name]
            }
            if {$worst eq "" || $spare < [lindex $worst 2]} {
                set worst [concat $row [list $instance $verdict]]
            }
        }
        if {$worst ne ""} {
            lassign $worst figure limit spare name clock_name judged instance verdict
            lappend summary [format "flat budget %s %s %s %s %s: %.1f ps against %.1f ps, set by %s at %s (%s)" \
                $check $mode $corner $group $direction $figure $limit $instance $name $verdict]
        }
    }
    puts $channel ""
    puts $channel [join $summary \n]
    puts [join $summary \n]

    # List the pins without a figure
    puts $channel ""
    dict for {name reason} $open {
        puts $channel "$name: $reason"
    }
    close $channel
    puts "flat budget $check $mode $corner: [dict size $open] engine pins without a figure ([join [lsort -unique [dict values $open]] {, }]), listed in $report"
}
