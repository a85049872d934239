include = "signoff/mop_part.limits.toml"
design = "designs/mop_part.json"

[files]
synth = "build/part/synth/mop_part.v"
def = "build/part/final/mop_part.def"
gds = "build/part/final/mop_part.gds"

[[macro]]
name = "fakeram_256x128"
model = "tests/models/fakeram_256x128.sv"

[[mode]]
name = "func"
sdc = ["constraints/mop_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mop_part/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mop_part/shift.sdc"]

# Every port is registered on both sides of the boundary. The spine's
# register and up to 320 um of buffered wire take 450 ps ahead of an input,
# and the top's wire, two 2:1 selects and the spine register's setup take
# 450 ps after an output; at least 20 ps of register and wire lie outside
# on the early side.
[[timing.port]]
name = "*"
input_ns = [0.020, 0.450]
output_ns = [0.020, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# The partition alone, driven at its own ports with inputs that the spine
# never produces, such as a grant in the last cycle of a reset
[[extra_bench]]
top = "mop_part_tb"
files = ["tests/part/mop_part_tb.sv"]
plusargs = ["+test=reset_grant", "+test=grant_spacing", "+test=errors", "+test=bist", "+test=random +seed=1", "+test=random +seed=2"]
