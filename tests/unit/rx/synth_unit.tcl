# Trial synthesis of one receive unit onto ASAP7 RVT cells at the slow corner
yosys -import

set unit $::env(UNIT)
set depth $::env(WINDOW_BLOCKS)
set lib_dir $::env(LIB_DIR)
set rtl_dir $::env(RTL_DIR)

set libs [glob $lib_dir/*.lib]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# clock gate and memories stay black boxes
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [list $kit_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $kit_dir/fakeram7_256x256.lib $kit_dir/fakeram7_256x32.lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --ignore-assertions --unroll-limit=1000000 -G WINDOW_BLOCKS=$depth --top $unit \
  $rtl_dir/arq_pkg.sv $rtl_dir/arq_clock_gate.sv $rtl_dir/arq_sram_256x256.sv \
  $rtl_dir/arq_sram_256x32.sv $rtl_dir/$unit.sv
hierarchy -check -top $unit
synth -top $unit -flatten -run :fine
synth -top $unit -run fine: -noabc
dfflibmap -liberty $lib_dir/seq.lib
opt
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -D 943 {*}$lib_args
opt_clean
tee -o $::env(REPORT) stat
write_verilog -noattr $::env(NETLIST)
