# Flat RTL for Icarus, with the macros and the clock gate cell as black boxes
yosys -import

set sources $::env(GATE_RTL_FILES)
read_verilog -lib tests/gate/fakeram7_256x256.v tests/gate/fakeram7_256x32.v tests/models/ICGx1_ASAP7_75t_L.v
read_slang -D SYNTHESIS --ignore-assertions --unroll-limit=1000000 --no-implicit-memories \
  --blackboxed-module fakeram7_256x256 --blackboxed-module fakeram7_256x32 \
  --blackboxed-module ICGx1_ASAP7_75t_L --top walpole_arq {*}$sources
setattr -unset init
hierarchy -check -top walpole_arq
yosys proc
flatten
opt_clean
bwmuxmap
write_verilog -noattr $::env(GATE_RTL_NETLIST)
