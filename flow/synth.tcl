# Walpole-ARQ synthesis, run as yosys -c flow/synth.tcl from make
yosys -import

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# cell libraries as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# sources
# The bitmap loops over the window unroll past slang's default limit. Arrays
# stay registers: some are written under a different gated clock per element,
# which Yosys cannot map as a memory.
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --unroll-limit=1000000 \
  --no-implicit-memories --top $top]
foreach cell [concat $::env(MACRO_NAMES) $::env(RTL_CELLS)] {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Units stay separate modules so that area and paths can be reported per unit.
# Wrappers and small helpers are flattened into them.
synth -top $top -run :fine
foreach unit $::env(SYNTH_KEEP_UNITS) {
  setattr -mod -set keep_hierarchy 1 "${unit}*"
}
flatten
opt_clean

# Adders go through Yosys's own carry-lookahead map, not the kit's full and
# half adder cells, which make long ripple chains at this period.
synth -top $top -run coarse:fine -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: -noabc
renames -wire
opt -purge

# dont-use list, flops first
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt
setundef -zero

# Mapping for delay. The platform's short script maps with delay targets and
# sizes, and it runs in minutes where the long one takes an hour here.
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr

set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$lib_args {*}$dont_use \
  -constr $constr_file -D $period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $out_dir/check.txt check
tee -o $out_dir/stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out_dir/$top.v
