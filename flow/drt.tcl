# Walpole-ARQ detailed routing and fill
source flow/common.tcl

read_corner_libraries
read_db $::env(GRT_DIR)/$design.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set out_dir $::env(DRT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $out_dir/route_drc.rpt -or_seed 1 -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(DRT_END_ITERATION)

# The routed database is kept before fill, so that a failed fill costs no
# second routing.
write_db $out_dir/${design}_routed.odb

# A SPEF lists nets and instances in one name map, and the sign-off timer
# reads the parasitics of a net that shares an instance's name as partial, so
# such a net takes the suffix _net. No wire changes.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net ${name}_net exists already"
    }
    $net rename ${name}_net
  }
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
