# Sessions with a slow and a fast corner

# Read the kit, the level's macros and each corner's timing views
# The memories have a typical view only, so the same file serves both corners.
proc read_kit_at {corners} {
    global platform_dir cell_groups flavours corner_tag macro_masters extra_libs corner_libraries
    define_corners {*}$corners
    foreach corner $corners {
        set files {}
        foreach flavour $flavours {
            foreach group $cell_groups {
                lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour $corner_tag($corner)]
            }
        }
        foreach master $macro_masters {
            lappend files $platform_dir/lib/NLDM/$master.lib
        }
        lappend files {*}[string map [list %corner% $corner] $extra_libs]
        foreach file $files {
            read_liberty -corner $corner [check_file $file]
        }
        set corner_libraries($corner) $files
    }
}

proc open_stage_at {stage corners} {
    global build_dir
    read_kit_at $corners
    read_db [check_file $build_dir/$stage.odb]
}

# Read the constraints of a built tree, with budgets from the mean arrival
# The shift mode gets scenes of its own, so every repair after the tree
# also mends hold along the scan chains and from the scan ports.
proc read_tree_constraints {} {
    global corner_libraries
    set ::clock_tree_built 1
    set_mode func
    read_constraints
    set_propagated_clock [all_clocks]
    read_constraints $::env(SHIFT_SDC) shift
    foreach corner {ss ff} {
        define_scene ${corner}_shift -mode shift -liberty $corner_libraries($corner)
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# Report setup at the slow corner and hold at both, to the log and a file
proc report_corners {stage} {
    global build_dir
    set report $build_dir/$stage.timing.rpt
    set channel [open $report w]
    foreach {side scenes} {max ss min {ss ff ss_shift ff_shift}} {
        set name [expr {$side eq "max" ? "setup" : "hold"}]
        foreach scene $scenes {
            set line [format "timing %s %s: wns %.1f ps, tns %.1f ps" $name $scene \
                [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
            puts $line
            puts $channel $line
        }
    }
    close $channel
    report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
    foreach scene {ss ff ss_shift ff_shift} {
        report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report
    }
    report_clock_skew -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    report_design_area
}

# Every endpoint must be constrained once the tree is built
# With a reference pin, the timer lists input ports that drive nothing as
# unconstrained endpoints. They carry no path, so they are only named.
proc check_tree_constraints {stage} {
    global build_dir
    set unloaded {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            lappend unloaded [$bterm getName]
        }
    }
    if {[llength $unloaded] > 0} {
        puts "timing setup check: [llength $unloaded] input ports drive nothing ([join [lrange $unloaded 0 9] { }])"
    }
    set report $build_dir/$stage.check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set channel [open $report]
    set lines {}
    set spares 0
    foreach line [split [read $channel] \n] {
        set item [string trim $line]
        if {$item eq "" || $item in $unloaded || [regexp {^Warning: There (are|is) \d+ (unconstrained endpoints?|unclocked register/latch pins?)\.$} $item]} {
            continue
        }

        # Leave out the spare cells, whose clock and data are tied off
        if {[regexp {^spare_[0-9]+_} $item]} {
            incr spares
            continue
        }
        lappend lines $line
    }
    close $channel
    if {$spares > 0} {
        puts "timing setup check: $spares spare cell pins left out"
    }
    if {[llength $lines] > 0} {
        puts [join [lrange $lines 0 20] \n]
        fail "timing setup check found [llength $lines] lines of faults, see $report"
    }
    puts "timing setup check: clean"
}
