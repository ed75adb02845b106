# Walpole-ARQ global placement, scan stitch and legalization
source flow/common.tcl

read_libraries
read_db $::env(FLOORPLAN_DIR)/$design.odb
read_constraints $::env(SDC_FILE)
set_parasitic_model
set out_dir $::env(GLOBAL_DIR)
set block [ord::get_db_block]

# Timing-driven mode resizes the whole netlist at each reweighting step, which
# took over 40 minutes at this size, so timing is repaired in the next stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

set chain_dir $out_dir
source flow/scan_stitch.tcl

detailed_placement
check_placement -verbose

# every cell on both supplies, every endpoint timed
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out_dir/$net.grid_errors.txt
}
check_constrained

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
