# ---------------------------------------------------------------------------
# ot_order.toml    Sign-off configuration of the ordering partition
# ---------------------------------------------------------------------------
include = "signoff/ot_order.limits.toml"
design  = "designs/ot_order.json"

[files]
synth = "build/ot_order/1_synth.v"
odb   = "build/ot_order/final.odb"
gds   = "build/ot_order/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ot_order_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ot_order_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement and again by clock leaf after the tree"

# Partition port budgets: 850 ps outside every port, from the boundary rule
# that each partition output leaves a flop and each input reaches one. No
# input changes sooner than 30 ps after the mean edge, the fastest
# clock-to-output of the launching flops (Timing Budgets of the
# specification), which flat timing checks across the boundary.
[[timing.port]]
name      = "*"
input_ns  = [0.03, 0.85]
output_ns = [0.0, 0.85]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# The error bit of a snoop response is set by the top for an undefined snoop
# type, and such a snoop never reaches the ordering partition. The bit stays
# in the partition's response port so that the response has one format at
# both levels.
[[allow]]
what   = "constant_output"
names  = ["rsp_data[19]"]
reason = "the top sets the error bit of a response; the partition never answers an undefined snoop type"

# Partition bench at the ordering partition's own ports. From the top's
# ports no bench can hold a notice channel low, offer a completion while
# the partition is in reset or see the order in which bank events are
# taken, so those cases are driven here.
[[extra_bench]]
top      = "ot_order_tb"
files    = ["tb/ot_tb_pkg.sv", "tb/ot_order_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=notices +seed=2", "+test=resets +seed=3", "+test=order +seed=4"]
