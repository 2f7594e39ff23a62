# Excepted endpoints and clk-to-clk paths

set level $::env(LEVEL)
set mode $::env(MODE)
set out_dir $::env(EXCEPTED_DIR)
set stem $out_dir/${level}_$mode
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
    global failures checks level mode
    puts "excepted endpoints: $level $mode, $checks checks, $failures failed"
    exit [expr {$failures > 0 || $checks == 0}]
}

# Read the kit and the final layout at the slow corner
# The flow's own procedures stop on a missing file or an empty query, and
# here each such stop is a failed input.
file mkdir $out_dir
puts "excepted endpoints: $level, mode $mode, $::env(SDC)"
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
    proc ::fail {message} {
        report inputs 0 $message
        finish
    }
    source [check_file $flow_dir/$level/settings.tcl]
    suppress_message STA 1212
    read_kit ss
    read_def [check_file $::env(EXCEPTED_DEF)]
    read_spef [check_file $::env(EXCEPTED_SPEF)]
} message]} {
    report inputs 0 "cannot read the design: [lindex [split $message \n] 0]"
    finish
}
report inputs 1 "$::env(EXCEPTED_DEF) and $::env(EXCEPTED_SPEF), [llength [[ord::get_db_block] getInsts]] instances"

# Hold the path exceptions back while the constraints are read
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set held {}
proc hold_exception {command args} {
    set text "$command $args"
    set frame [info frame -1]
    if {[dict exists $frame cmd]} {
        set text [string trim [dict get $frame cmd]]
    }
    lappend ::held [list $command $text $args]
}
foreach command $exception_commands {
    rename ::$command ::timer_$command
    interp alias {} ::$command {} hold_exception $command
}
set ::clock_tree_built 1
if {[catch {read_constraints} message]} {
    report constraints 0 "cannot read $::env(SDC): [lindex [split $message \n] 0]"
    finish
}
set_propagated_clock [all_clocks]
read_spef $::env(EXCEPTED_SPEF)
foreach command $exception_commands {
    interp alias {} ::$command {}
    rename ::timer_$command ::$command
}
if {[llength $held] == 0} {
    report constraints 0 "$::env(SDC) holds no path exception in mode $mode"
    finish
}
if {[llength [get_clocks -quiet clk]] != 1} {
    report constraints 0 "$::env(SDC) defines no clock clk"
    finish
}
report constraints 1 "[llength $held] path exceptions held back"

# Collect the registers and memories clocked by clk
set clk_starts [all_registers -clock clk -clock_pins]
set clk_cells {}
foreach cell [all_registers -clock clk -cells] {
    dict set clk_cells [get_full_name $cell] 1
}
puts "clk registers and memories: [dict size $clk_cells]"

# Record the worst clk-to-clk register path at every endpoint, setup and hold
proc clk_paths {} {
    global clk_starts
    set found {}
    foreach end [find_timing_paths -from $clk_starts -to [get_clocks clk] -path_delay min_max \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        set key [list [get_full_name [get_property $end endpoint]] [$end min_max]]
        dict set found $key [list [format %.4f [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [$end is_path_delay]]
    }
    return $found
}

# Split an exception into the path filters it applies to
proc filters {command arguments} {
    set filter {}
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word eq "-group"} {
            lappend groups [lindex $arguments [incr at]]
        } elseif {$word in {-comment -name}} {
            incr at
        }
    }
    if {$command ne "set_clock_groups"} {
        return [list $filter]
    }
    set pairs {}
    foreach one $groups {
        foreach other $groups {
            if {$one ne $other} {
                lappend pairs [list -from $one -to $other]
            }
        }
    }
    return $pairs
}

# Tell whether a filter side can name a clk register: a clock list with
# clk, a clk register or its pin, or no objects at all
proc side_has_clk {objects} {
    global clk_cells
    if {[llength $objects] == 0} {
        return 1
    }
    foreach object $objects {
        switch [sta::get_object_type $object] {
            clock {
                if {[get_name $object] eq "clk"} { return 1 }
            }
            instance {
                if {[dict exists $clk_cells [get_full_name $object]]} { return 1 }
            }
            pin {
                if {[dict exists $clk_cells [get_full_name [$object instance]]]} { return 1 }
            }
        }
    }
    return 0
}

# Find the clk-to-clk register paths that a filter matches
# The launch side is cut down to the clk registers that the filter names,
# so a worse path from elsewhere can't hide one at the same endpoint.
proc clk_matches {filter} {
    global clk_starts
    set from {}
    set to {}
    set through {}
    foreach {option objects} $filter {
        switch -regexp -- $option {
            from$ { lappend from {*}$objects }
            to$ { lappend to {*}$objects }
            default { lappend through $option $objects }
        }
    }
    if {![side_has_clk $from] || ![side_has_clk $to]} {
        return {}
    }
    set starts $clk_starts
    if {[llength $from] > 0 && [lsearch -exact [lmap object $from {sta::get_object_type $object}] clock] < 0} {
        set named {}
        foreach object $from {
            set cell [expr {[sta::get_object_type $object] eq "pin" ? [$object instance] : $object}]
            dict set named [get_full_name $cell] 1
        }
        set starts [lmap pin $clk_starts {expr {[dict exists $named [get_full_name [$pin instance]]] ? $pin : [continue]}}]
    }
    set ends [expr {[llength $to] > 0 && [lsearch -exact [lmap object $to {sta::get_object_type $object}] clock] < 0 ? $to : [get_clocks clk]}]
    if {[llength $starts] == 0} {
        return {}
    }
    set matched {}
    foreach end [find_timing_paths -from $starts {*}$through -to $ends -path_delay min_max \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        if {[get_name [get_property $end endpoint_clock]] eq "clk"} {
            dict set matched [get_full_name [get_property $end endpoint]] 1
        }
    }
    return [dict keys $matched]
}

# Name the kind of an excepted endpoint
proc endpoint_kind {pin} {
    global macro_masters
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    set name [get_full_name $pin]
    if {$master eq "tmu_engine"} {
        return engine_pin
    }
    if {$master in $macro_masters} {
        return memory_pin
    }
    if {[regexp {/(SE|SCE)$} $name]} {
        return scan_enable
    }
    if {[string match *sync.first_stage* $name]} {
        return synchronizer
    }
    if {[regexp {/(D|SI)$} $name]} {
        return held_data
    }
    return other
}

# Time the design without the exceptions
set before [clk_paths]
puts "clk-to-clk endpoints before the exceptions: [llength [lsort -unique [lmap key [dict keys $before] {lindex $key 0}]]]"

# List the endpoints of each exception before it is applied
set rows {}
set excepted {}
set counted 0
set index 0
foreach entry $held {
    lassign $entry command text arguments
    incr index
    set label "$index ($text)"
    set pins {}
    set starts {}
    set reaching {}
    foreach filter [filters $command $arguments] {
        if {[llength $filter] == 0} {
            report "exception $label" 0 "names no -from, -to or -through, so its endpoints can't be listed"
            continue
        }
        foreach end [find_timing_paths {*}$filter -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            set name [get_full_name $pin]
            dict set pins $name $pin
            if {![dict exists $starts $name]} {
                set clock [get_property $end startpoint_clock]
                dict set starts $name [list [get_full_name [get_property $end startpoint]] [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
            }
        }
        lappend reaching {*}[clk_matches $filter]
    }
    set kinds {}
    dict for {name pin} $pins {
        set kind [endpoint_kind $pin]
        dict incr kinds $kind
        dict lappend excepted $name $index
        lappend rows [list $index $text $name $kind {*}[dict get $starts $name]]
    }
    incr counted [dict size $pins]
    set summary [join [lmap {kind count} $kinds {list $kind $count}] ", "]
    puts "exception $label: [dict size $pins] endpoints ($summary)"
    report "exception $label" [expr {[llength $reaching] == 0}] \
        [expr {[llength $reaching] == 0 ? "matches no clk-to-clk register path" : "matches clk-to-clk register paths at [llength $reaching] endpoints ([lindex $reaching 0])"}]
    if {[dict exists $kinds other]} {
        report "kinds $label" 0 "[dict get $kinds other] endpoints of no known kind"
    }
}
puts "excepted endpoints, counted once for each exception: $counted"

# Apply the exceptions and time again
foreach entry $held {
    lassign $entry command text arguments
    $command {*}$arguments
}
set after [clk_paths]

# Compare the worst clk-to-clk path of every endpoint
# A second timing of the same paths can differ by a few thousandths of a
# ps, and two paths that close can swap, so only a larger move counts.
set tolerance 0.01
set changed {}
set swapped 0
dict for {key value} $before {
    if {![dict exists $after $key]} {
        lappend changed "[join $key { }] lost its clk-to-clk path"
        continue
    }
    set now [dict get $after $key]
    if {abs([lindex $now 0] - [lindex $value 0]) > $tolerance} {
        lappend changed "[join $key { }] went from {$value} to {$now}"
    } elseif {[lindex $now 1] ne [lindex $value 1]} {
        incr swapped
    }
}
dict for {key value} $after {
    if {![dict exists $before $key] || [lindex $value 2]} {
        lappend changed "[join $key { }] gained a bounded clk-to-clk path"
    }
}
set changed [lsort -unique $changed]
puts "endpoints whose worst clk-to-clk path swapped for one within $tolerance ps: $swapped"
report clk_to_clk [expr {[llength $changed] == 0}] \
    "[llength $changed] of [dict size $before] clk-to-clk register endpoint checks changed by the exceptions[expr {[llength $changed] ? " ([lindex $changed 0])" : ""}]"

# Write each excepted endpoint with its clk-to-clk slacks before and after
set with_clk 0
set channel [open $stem.tsv w]
puts $channel [join {exception command endpoint kind worst_start start_clock clk_setup_before clk_setup_after clk_hold_before clk_hold_after} \t]
foreach row $rows {
    set name [lindex $row 2]
    set slacks {}
    foreach key [list [list $name max] [list $name max] [list $name min] [list $name min]] table {before after before after} {
        set source [set $table]
        lappend slacks [expr {[dict exists $source $key] ? [lindex [dict get $source $key] 0] : "-"}]
    }
    puts $channel [join [concat $row $slacks] \t]
}
close $channel
foreach name [dict keys $excepted] {
    if {[dict exists $before [list $name max]] || [dict exists $before [list $name min]]} {
        incr with_clk
    }
}
puts "excepted endpoints that also end clk-to-clk register paths: $with_clk of [dict size $excepted], listed in $stem.tsv"
finish
