# Walpole-ARQ hand-off views of the final database, one session per corner or mode
source flow/common.tcl

set corner $::env(VIEW_CORNER)
foreach lib [concat $::env(${corner}_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb
set ::clock_tree_built 1
set out_dir $::env(VIEWS_DIR)

# mode constraints
# The chip times the block with its own drivers and loads, so the SDC of a
# mode is written as the flow read it, and the timing models are built from a
# copy of the functional constraints without the driving cell and load.
if {[info exists ::env(VIEW_MODE)]} {
  read_constraints $::env(VIEW_SDC)
  write_sdc $out_dir/${design}_$::env(VIEW_MODE).sdc
  exit
}

set source [open $::env(SDC_FILE)]
set model_sdc $out_dir/${design}_model.sdc
set copy [open $model_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {$dropped != 2} {
  error "expected one set_driving_cell and one set_load in $::env(SDC_FILE), found $dropped"
}
read_constraints $model_sdc

# The kit has one set of extraction rules, so the SPEF of every corner is
# the same extraction, written under each corner's name. The timer reads no
# parasitics from the extraction itself, so the model is timed on the SPEF
# read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# Each corner's model comes from a session of its own, since with several
# corners loaded the fast view took the slow clock-to-output.
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib

if {$corner eq "SLOW"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/$design.v
}
