include = "signoff/mop_top.limits.toml"
# The top is built from the sources with ECO 1's patch applied
# (eco/eco1/eco1.patch, doc/plan.rst, ECO 1), and its bench is the patched one.
design = "designs/mop_top_eco1.json"
patience = 4

[files]
synth = "build/top/synth/mop_top.v"
def = "build/top/final/mop_top.def"
gds = "build/top/final/mop_top.gds"

[[macro]]
name = "fakeram_256x128"
model = "tests/models/fakeram_256x128.sv"

[[macro]]
name = "mop_part"
lef = "build/part/views/mop_part.lef"
gds = "build/part/final/mop_part.gds"
lib = { slow = "build/part/views/mop_part_slow.lib", typical = "build/part/views/mop_part_typical.lib", fast = "build/part/views/mop_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mop_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mop_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mop_top/shift.sdc"]

# The widest writable field is ERROR's 13 bits, so write data above bit 12
# is never stored (Interface specification, APB interface and registers).
[[allow]]
what = "unread_input"
names = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are at most 13 bits wide, and writes ignore the bits above"

# APB bridge: a four-phase request and acknowledge, each through a two-flop
# synchronizer, with the address, write data and response held in their
# registers while the handshake is open
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "request and acknowledge of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
reason = "held in pclk registers while the request is high; the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error", "u_regs.response_data"]
reason = "held in clk registers from the acknowledge until the request falls, a core reset included, since the reset keeps an acknowledge whose request is still high; the APB side takes them after the synchronized acknowledge"

# Resets: each asserted asynchronously and released through its domain's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1"]
modes = ["func", "bist"]
reason = "core reset, synchronized to clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func", "bist"]
reason = "APB reset, synchronized to pclk"

# In test mode scan_clk clocks both reset synchronizers, and shift leaves
# scan_en free, so the raw resets reach their first stages under scan_clk too
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1"]
modes = ["shift"]
reason = "core reset, synchronized to scan_clk through the core root's mux in test mode"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["shift"]
reason = "APB reset, synchronized to scan_clk through the APB root's mux in test mode"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# The spine's last scan chain holds the APB domain's flip-flops alone, so in
# the at-speed modes its ports keep the APB ports' 4 ns each way.
[[timing.port]]
name = ["scan_in[205]", "scan_out[205]"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chain ports in the at-speed modes: the top's wire from the edge to a
# partition's scan pins takes 283 ps (30% of the period), and the partition
# keeps its own 450 ps beyond it.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]

# In shift every clocked port is timed against scan_clk at 10 ns, with 4 ns
# outside each way, as for APB.
[[timing.port]]
name = ["scan_*", "lw_*", "ro_*", "apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
