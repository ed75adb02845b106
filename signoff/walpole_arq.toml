include = ["signoff/walpole_arq.limits.toml", "signoff/power_sources.toml", "signoff/$variant.toml"]
name = "walpole_arq-$variant"
design = "design.json"
patience = 4

# The ECO's start is the base's final database (signoff/eco.toml).
[vars]
variant = "base"
eco_start = "base"

[files]
synth = "build/$variant/synth/walpole_arq.v"
odb = "build/$variant/final/walpole_arq.odb"
gds = "build/$variant/final/walpole_arq.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# Power comes from the sustained workload run at the typical corner. The feed
# points, one per bump on the M9 supply pins, are in power_sources.toml.
[power]
workload = "test=workload,seed=1"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports beyond the specification's budgets: clocks, resets and test
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains in the layout"

# raw resets reach only the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.set_request", "u_apb_regs.snap_request", "u_apb_regs.set_ack_clk", "u_apb_regs.snap_ack_clk"]
reason = "request and acknowledge of the settings and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.window_reg", "u_apb_regs.timeout_reg", "u_apb_regs.holdoff_reg", "u_apb_regs.ack_interval_reg", "u_apb_regs.counter_held"]
reason = "held words, taken only after the synchronized request or acknowledge of their handshake"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts on the first registered cycle with apb_psel and is answered no earlier than the second access cycle, so apb_penable carries nothing the completer needs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB registers are word-aligned and every writable field lies in bits 15:0, so the byte address bits, the upper write data and its strobes carry nothing the registers take"
