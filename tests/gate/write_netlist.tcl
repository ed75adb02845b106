# Gate netlist of a placed or final database, without filler, tap and decap cells
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(GATE_ODB)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(GATE_NETLIST)
