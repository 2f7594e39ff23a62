# Top power grid

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/tmu/settings.tcl

open_stage 1_floorplan ss
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cover the engines' free M6 bands while the grid is built
# pdngen cuts straps at obstructions, so no top M6 strap enters a band.
# It ends a strap 0.052 um before a cover, but the engine's M6 blockage
# is wide metal, and a 0.288 um strap needs the layer's wide spacing of
# 0.072 um from it. Each cover therefore reaches past its engine by that
# spacing. The covers are removed again once the grid stands.
set m6 [$tech findLayer M6]
set dbu [$block getDbUnitsPerMicron]
set m6_keepout [$m6 getSpacing [expr {round($m6_width * $dbu)}] 0]
foreach engine $engines {
    set inst [$block findInst [lindex $engine 0]]
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $m6_keepout}] [expr {[$box yMin] - $m6_keepout}] \
        [expr {[$box xMax] + $m6_keepout}] [expr {[$box yMax] + $m6_keepout}]
}
puts [format "supply: M6 covers reach %.3f um past the engines" [expr {double($m6_keepout) / $dbu}]]
set covers [lmap obstruction [$block getObstructions] {expr {[[$obstruction getBBox] getTechLayer] eq $m6 ? $obstruction : [continue]}}]

# Build rails and straps up to the M8 and M9 mesh
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Join the engines' M6 pins to the M7 straps
define_pdn_grid -name engines -voltage_domains CORE -macro -cells tmu_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# Strap the register files densely on M5 and join their M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing -pitch $macro_m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
foreach obstruction $covers {
    odb::dbObstruction_destroy $obstruction
}

connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage 2_power_grid
