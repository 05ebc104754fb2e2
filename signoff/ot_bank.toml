# ---------------------------------------------------------------------------
# ot_bank.toml    Sign-off configuration of the tracker bank
# ---------------------------------------------------------------------------
include = "signoff/ot_bank.limits.toml"
design  = "designs/ot_bank.json"

[files]
synth = "build/ot_bank/1_synth.v"
odb   = "build/ot_bank/final.odb"
gds   = "build/ot_bank/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ot_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ot_bank_shift.sdc"]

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
