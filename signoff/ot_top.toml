# ---------------------------------------------------------------------------
# ot_top.toml    Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = ["signoff/ot_top.limits.toml", "flow/top/power_sources.toml"]
design  = "designs/ot_top.json"

[files]
synth = "build/ot_top/1_synth.v"
odb   = "build/ot_top/final.odb"
gds   = "build/ot_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ot_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ot_top_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "ot_bank"
lef  = "build/ot_bank/views/ot_bank.lef"
gds  = "build/ot_bank/final.gds"
lib  = { slow = "build/ot_bank/views/ot_bank_slow.lib", typical = "build/ot_bank/views/ot_bank_typical.lib", fast = "build/ot_bank/views/ot_bank_fast.lib" }

[[macro]]
name = "ot_order"
lef  = "build/ot_order/views/ot_order.lef"
gds  = "build/ot_order/final.gds"
lib  = { slow = "build/ot_order/views/ot_order_slow.lib", typical = "build/ot_order/views/ot_order_typical.lib", fast = "build/ot_order/views/ot_order_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"

# Scan ports keep the tightest functional budget in capture, and in shift
# every port keeps at least that budget too
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5
