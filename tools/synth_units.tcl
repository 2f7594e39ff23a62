# Synthesis of a level with its units kept

# Keep every module and optimize across the borders
# The cells are then grouped into the modules, so the result has the flat
# run's cells and each cell name begins with the path of its unit.
set_keep_hierarchy -all -across
source [file join [file dirname [file normalize [info script]]] synth.tcl]

# Write one flat netlist with the unit paths
write_netlist -flat -paths $out_dir/${level}_paths.v
puts "netlist with unit paths written to $out_dir/${level}_paths.v"
