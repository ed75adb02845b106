# Unit cell count and netlist: yosys -c tests/unit/txd/synth_unit.tcl with UNIT, WINDOW_BLOCKS, UNIT_DIR set
yosys -import

set unit $::env(UNIT)
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_liberty -overwrite -setattr liberty_cell -lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
read_liberty -overwrite -setattr liberty_cell -lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

read_slang -G WINDOW_BLOCKS=$::env(WINDOW_BLOCKS) --top $unit \
  --blackboxed-module fakeram7_256x256 --blackboxed-module fakeram7_256x32 \
  --blackboxed-module ICGx1_ASAP7_75t_L \
  rtl/arq_pkg.sv rtl/arq_clock_gate.sv rtl/arq_sram_256x256.sv rtl/arq_sram_256x32.sv \
  rtl/arq_tx_segmenter.sv rtl/arq_tx_buffer.sv tests/unit/txd/arq_txd_pair.sv
hierarchy -check -top $unit
# adders and mapping as in the flow's synthesis
synth -top $unit -flatten -run :fine
synth -top $unit -run coarse:fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $unit -run fine: -noabc
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
opt

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set constr_file $::env(UNIT_DIR)/$unit.abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args -constr $constr_file -D 943
opt_clean
tee -o $::env(UNIT_DIR)/$unit.stat.txt stat {*}$lib_args
write_verilog -noattr $::env(UNIT_DIR)/$unit.v
