# Timing repair on the routed wires

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl

open_stage_at 9_detail_route {ss ff}
read_tree_constraints
set_wire_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer
set block [ord::get_db_block]

# Time the extracted wires
set_extraction_rules_file [check_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing
report_corners 9_1_eco.before_repair

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires, keeping the routes of untouched nets
# The margins leave room for the difference between this extraction
# and sign-off's, and for the few picoseconds that hold inside the
# engines loses in flat timing.
set setup_margin 20
set hold_margin 12
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
connect_supplies
detailed_placement
check_placement -verbose

# Strip the wires of every net on a new, resized or moved cell
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
set stripped 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "eco: $changed cells new, resized or moved, [dict size $nets] nets on them, $stripped wires stripped"

# Route the stripped nets again
global_route -end_incremental -congestion_report_file $build_dir/9_1_eco.congestion.rpt
set drc_report $build_dir/9_1_eco.drc.rpt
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
    write_db $build_dir/9_1_eco.failed.odb
    write_def $build_dir/9_1_eco.failed.def
    fail "the repair's route left $violations violations and $faults wiring faults, see $drc_report and 9_1_eco.failed.def"
}
save_stage 9_1_eco

# Time the extracted wires again
extract_parasitics -for_timing
report_corners 9_1_eco
