# Synthesis of one level

set level $::env(SYNTH_LEVEL)
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sources [split [string trim $::env(SYNTH_SOURCES)]]
puts "synthesis of $level ($top) into $out_dir"

# Read the slow corner, LVT first, then SLVT
foreach flavour {LVT SLVT} {
    foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}

# Read the macros last, so the cells set the units
foreach master [split [string trim $::env(SYNTH_MACROS)]] {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
foreach view [split [string trim $::env(SYNTH_BLOCK_LIBS)]] {
    read_liberty $view
}

# Read the technology and cell views for wire estimates
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master [split [string trim $::env(SYNTH_MACROS)]] {
    read_lef $platform_dir/lef/$master.lef
}
flow_source $platform_dir/setRC.tcl

# Bar cells without a scan twin and the kit's weak cells
# Flops must map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep registers and their polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {$level eq "engine"} {
    set_design_rules -block
}

# Hold SLVT to the paths that need it
if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# Read the design
set read_options [list -top $top]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter [split [string trim $::env(SYNTH_PARAMETERS)]] {
        lappend read_options -parameter $parameter
    }
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define [split [string trim $::env(SYNTH_DEFINES)]] {
        lappend read_options -define $define
    }
}
foreach box [split [string trim $::env(SYNTH_BLACKBOXES)]] {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
set_thread_count 4
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate, also one that is always enabled
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v

# Report
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
puts "netlist written to $out_dir/$level.v"

# Count cells by kind
array set count {cells 0 standard 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 slvt 0}
set usage [open $out_dir/cells.txt]
while {[gets $usage line] >= 0} {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} {
        continue
    }
    lassign $line number area cell
    if {$cell in {cells ports}} {
        continue
    }
    incr count(cells) $number
    if {![string match *_ASAP7_75t_* $cell]} {
        incr count(macros) $number
        continue
    }
    incr count(standard) $number
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
        incr count(flops) $number
    } elseif {[string match ICG* $cell]} {
        incr count(clock_gates) $number
    } elseif {[string match BUF* $cell]} {
        incr count(buffers) $number
    } elseif {[string match INV* $cell]} {
        incr count(inverters) $number
    }
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr count(slvt) $number
    }
}
close $usage

# Write the summary
set summary [open $out_dir/summary.txt w]
puts $summary [format "%-22s %s" level $level]
foreach key {cells standard flops clock_gates buffers inverters macros slvt} {
    puts $summary [format "%-22s %d" $key $count($key)]
}
puts $summary [format "%-22s %.1f" slvt_share_pct [expr {100.0 * $count(slvt) / max(1, $count(standard))}]]
puts $summary [format "%-22s %.1f" worst_slack_ps [worst_slack -max]]
puts $summary [format "%-22s %.1f" total_negative_ps [total_negative_slack -max]]
close $summary
