# Engine power grid

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/engine/settings.tcl

open_stage 1_floorplan ss
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Build rails, M5 straps and M6 straps with the pins on M6
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the macros densely on M5 and join their M4 supply bars
# A register file draws about 9 mW through its M4 bars, and the core's
# M5 pitch crosses it only once or twice, which gave 2.4% of drop.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing -pitch $macro_m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that no supply shape lies in a reserved band
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set intrusions 0
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
}
if {[llength $bands] != [llength $reserved_bands]} {
    fail "found [llength $bands] reserved bands on $reserved_layer"
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            foreach band $bands {
                lassign $band bottom top
                if {[$box yMax] > $bottom && [$box yMin] < $top} {
                    incr intrusions
                }
            }
        }
    }
}
if {$intrusions > 0} {
    fail "$intrusions supply shapes on $reserved_layer lie in the reserved bands"
}
puts "supply shapes: none in the reserved bands"

connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 2_power_grid
