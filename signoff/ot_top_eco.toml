# ---------------------------------------------------------------------------
# ot_top_eco.toml    Sign-off configuration of the top's ECO revision
# ---------------------------------------------------------------------------
include = ["signoff/ot_top.limits.toml", "flow/top/power_sources.toml"]
name    = "ot_top-eco"
design  = "build/eco/ot_top/design.json"

# The base top's layout, read again with the ECO ordering partition's
# abstract, its netlist, and a GDS merged with that partition's layout
[files]
synth = "build/ot_top/1_synth.v"
odb   = "build/eco/ot_top/final.odb"
gds   = "build/eco/ot_top/final.gds"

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

# The revision's partition is judged by a sign-off run of its own, under
# another name than the base partition's
[[macro]]
name   = "ot_order"
report = "build/signoff/ot_order_eco/report.json"
lef    = "build/eco/ot_order/views/ot_order.lef"
gds    = "build/eco/ot_order/final.gds"
lib    = { slow = "build/eco/ot_order/views/ot_order_slow.lib", typical = "build/eco/ot_order/views/ot_order_typical.lib", fast = "build/eco/ot_order/views/ot_order_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement and again by clock leaf after the tree"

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

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31 to 16 of read data are set only by the ID register, 32'h4F54_0100, whose bits 16, 17, 19, 21, 23, 28, 29 and 31 are 0; every other register is 16 bits wide or less"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable register, the window base, has 14 bits; write data bits 31 to 14 have no register to write"

# Crossings between the core clock and the APB clock, and the asynchronous
# resets. Entries from the first sign-off of the rebuilt top (run S8), which
# drafted them from the final netlist.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_pclk.req_toggle", "u_apb_regs.ack_toggle"]
reason = "request and acknowledge toggles of the APB handshake, each into a two-stage ot_sync in the other clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_in_apb.meta", "u_reset.u_core_sync.meta"]
reason = "asynchronous core reset, released through a synchroniser in each clock"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset.u_apb_in_core.meta", "u_reset.u_apb_sync.meta"]
reason = "asynchronous APB reset, released through a synchroniser in each clock"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_pclk.xfer_addr", "u_apb_pclk.xfer_wdata", "u_apb_pclk.xfer_write"]
reason = "held in the APB clock from the request toggle until the acknowledge returns; the core side takes them only while access, from the request synchroniser, is set"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.rsp_error", "u_apb_regs.rsp_rdata"]
reason = "loaded only at an access, at the acknowledge toggle, and never reset; neither half of the handshake is reset by rst_n, so they are held from the toggle until the next request in every reset case, and the APB side takes them when the acknowledge synchroniser shows the toggle"

[[crossing]]
scheme = "static"
from   = ["u_order.rsp_data[19]"]
reason = "tied low inside ot_order, which never sets a response's error bit (a constant output allowed in its own sign-off); the top sets that bit itself"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

# The base top's final database. The revision's database is read from its
# DEF with the ECO partition's abstract, so every top cell, pin and clock
# cell stays where it is. (Until S15 the revision was judged on the base's
# database itself, which sign-off refused as a frozen start.)
[frozen]
start = "build/ot_top/final.odb"
keep  = ["pins", "outline", "clock_tree", "placement"]
