# Gcell usage after global routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$::env(LEVEL)/settings.tcl

set stage 8_global_route
open_stage $stage ss
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Take the routing layers of the level
set layers {}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
for {set level [[$tech findLayer $min_routing_layer] getRoutingLevel]} {$level <= $top_level} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

# Read the gcell grid that the stage saved
# The router counts blocked tracks as used, so usage here is wires and
# blockage together.
proc read_grid {} {
    global layers
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        return {}
    }
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set result [dict create origins [list [$grid getGridX] [$grid getGridY]]]
    foreach layer $layers {
        set capacity {}
        set usage {}
        for {set y 0} {$y < $rows} {incr y} {
            set capacity_row {}
            set usage_row {}
            for {set x 0} {$x < $columns} {incr x} {
                lappend capacity_row [expr {int([$grid getCapacity $layer $x $y])}]
                lappend usage_row [expr {int([$grid getUsage $layer $x $y])}]
            }
            lappend capacity $capacity_row
            lappend usage $usage_row
        }
        dict set result capacity [$layer getName] $capacity
        dict set result usage [$layer getName] $usage
    }
    return $result
}

set routed [read_grid]
if {[llength $routed] == 0} {
    fail "$stage.odb holds no gcell grid, so it was not globally routed"
}
lassign [dict get $routed origins] grid_x grid_y
puts "congestion: read [llength $grid_x] x [llength $grid_y] gcells on [llength $layers] layers from $stage.odb"

# Route again with every net skipped, to leave the blockage alone
# Every net has a fanout above zero, so this route lays no wire, and the
# usage in the grid that it saves is the blockage alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock M4-$max_routing_layer
global_route -allow_congestion -skip_large_fanout_nets 0
set blocked [read_grid]
if {[llength $blocked] == 0 || [dict get $blocked origins] ne [dict get $routed origins]} {
    fail "the route without nets gave another gcell grid than $stage.odb"
}
puts "congestion: read the blockage of every gcell"

# Write the die, the blocks and each layer's gcells
set out_path $::env(CONGESTION_OUT)
set channel [open $out_path w]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $channel "grid_x [lmap value $grid_x {format %.3f [expr {double($value) / $dbu}]}]"
puts $channel "grid_y [lmap value $grid_y {format %.3f [expr {double($value) / $dbu}]}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel [format "block %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
foreach layer $layers {
    set name [$layer getName]
    puts $channel "layer $name [string tolower [$layer getDirection]]"
    set y 0
    foreach capacity_row [dict get $routed capacity $name] usage_row [dict get $routed usage $name] blockage_row [dict get $blocked usage $name] {
        puts $channel "row $name $y [lmap capacity $capacity_row usage $usage_row blockage $blockage_row {string cat $capacity : $usage : $blockage}]"
        incr y
    }
}
close $channel
puts "congestion: wrote $out_path"
