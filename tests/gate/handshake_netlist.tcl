# Flat RTL after proc as JSON, for the handshake cone check
yosys -import

set sources $::env(HANDSHAKE_FILES)
set top $::env(HANDSHAKE_TOP)
read_verilog -lib tests/gate/fakeram7_256x256.v tests/gate/fakeram7_256x32.v tests/models/ICGx1_ASAP7_75t_L.v
read_slang -D SYNTHESIS --ignore-assertions --unroll-limit=1000000 --no-implicit-memories \
  --blackboxed-module fakeram7_256x256 --blackboxed-module fakeram7_256x32 \
  --blackboxed-module ICGx1_ASAP7_75t_L --top $top {*}$sources
setattr -unset init
hierarchy -check -top $top
yosys proc
flatten
opt_clean
write_json $::env(HANDSHAKE_JSON)
