# Walpole-ARQ hand-off views of the final database: Liberty at one corner, and
# at the slow corner also SPEF, LEF, netlist and SDC
source flow/common.tcl

set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set out_dir $::env(VIEWS_DIR)

# Each corner's view comes from a session of its own, since with several
# corners loaded the fast view took the slow clock-to-output.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

# The kit has one set of extraction rules, so one SPEF serves every corner.
if {$corner eq "SLOW"} {
  write_spef $out_dir/$design.spef
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/$design.v
  write_sdc $out_dir/$design.sdc
}
