# Filler cells and the final database

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/$::env(LEVEL)/settings.tcl

# Start from the routed database, or from its repair where the level has one
set routed_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "9_detail_route"}]
open_stage_at $routed_stage {ss ff}
read_tree_constraints
set block [ord::get_db_block]

# Fill the gaps in the rows, each threshold flavour with its own filler
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
connect_supplies
check_placement -verbose
check_port_buffers
set fillers [llength [lmap inst [$block getInsts] {expr {[string match FILLER* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
puts "fill: $fillers filler cells"

# Write the final database, DEF and netlist
set final_dir $::env(FINAL_DIR)
set final_name $::env(FINAL_NAME)
file mkdir $final_dir
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "10_final"}]
save_stage $final_stage
write_db $final_dir/$final_name.odb
write_def $final_dir/$final_name.def
write_verilog $final_dir/$final_name.v
puts "final: $final_dir/$final_name.odb, .def and .v"

# Time the extracted wires at both corners
set_wire_model
set_extraction_rules_file [check_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing
write_spef $final_dir/$final_name.spef
report_corners $final_stage
