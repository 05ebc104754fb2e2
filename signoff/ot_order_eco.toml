# ---------------------------------------------------------------------------
# ot_order_eco.toml    Sign-off configuration of the ordering partition's ECO
# ---------------------------------------------------------------------------
include = "signoff/ot_order.limits.toml"
name    = "ot_order-eco"
design  = "build/eco/ot_order/design.json"

# The netlist is the patched RTL's own synthesis, so that equivalence holds
# the layout to the revision and not to the base
[files]
synth = "build/eco/ot_order/1_synth.v"
odb   = "build/eco/ot_order/final.odb"
gds   = "build/eco/ot_order/final.gds"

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
reason = "scan chains are stitched by location after placement and again by clock leaf after the tree, and the ECO's flops join them"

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

# Partition bench at the ordering partition's own ports, from the patched
# copy of the testbench
[[extra_bench]]
top      = "ot_order_tb"
files    = ["build/eco/tb/ot_tb_pkg.sv", "build/eco/tb/ot_order_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=notices +seed=2", "+test=resets +seed=3", "+test=order +seed=4"]

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The base's routed and repaired database, before fill. The ECO adds its
# cells beside the base's and it adds no flop. Base cells on the term's
# paths are sized or take a lower threshold ahead of legalization, which
# locks every other base cell; legalization moved the one listed under
# except to a nearby free place (the ECO stage's cell report lists it, run
# S20). It counts against the 250-cell limit with the added cells.
[frozen]
start  = "build/ot_order/eco.odb"
keep   = ["pins", "outline", "clock_tree", "placement"]
except = ["u_lookup/_459_"]
reason = "base cells on the paths through the new term, resized or given a lower threshold by the ECO stage's timing repair; legalization, with every other base cell locked, moved each to a nearby free place"

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------

[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 250
