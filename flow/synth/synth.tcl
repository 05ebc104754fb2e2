# ---------------------------------------------------------------------------
# synth.tcl    Partition synthesis to ASAP7 slow-corner cells
# ---------------------------------------------------------------------------

yosys -import
source $::env(FLOW_DIR)/common/kit.tcl

set design  $::env(DESIGN)
set out_dir $::env(BUILD)
set reports $out_dir/reports
file mkdir $reports

set cell_libs [kit_cell_libs slow]
set lib_args  [concat {*}[lmap lib [concat $cell_libs [kit_sram_libs]] { list -liberty $lib }]]
set dont_use  [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

# Cells and memories are black boxes seen through their Liberty
foreach lib [concat $cell_libs [kit_sram_libs]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
    {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Registers that must stay apart, for the top
if {[info exists ::env(SYNTH_KEEP_REGISTERS)]} {
    source $::env(FLOW_DIR)/synth/keep_registers.tcl
}

# ---------------------------------------------------------------------------
# Coarse synthesis and hierarchy
# ---------------------------------------------------------------------------

synth -top $design -run :fine

# Modules named in SYNTH_KEEP keep their boundary. Everything else, the
# shared wrappers included, is flattened.
foreach pattern $::env(SYNTH_KEEP) {
    setattr -mod -set keep_hierarchy 1 $pattern
}
synth -top $design -flatten -run coarse:fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# No full-adder extraction: the kit's FA and HA cells were slower than
# mapped logic at this clock.
synth -top $design -run fine:check -noabc
chformal -remove
delete {t:$print}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

# Flops take the names of the registers they hold, so that equivalence
# matches them by name.
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

dfflibmap -liberty [kit_register_lib slow] {*}$dont_use
opt

setundef -zero

# ---------------------------------------------------------------------------
# Logic mapping
# ---------------------------------------------------------------------------

set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file

# SLVT is left to timing repair, which keeps it to the cells that need it.
# Mapped by ABC, it took a third of the cells.
set map_libs [kit_cell_libs slow {RVT LVT}]
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}[concat {*}[lmap lib $map_libs { list -liberty $lib }]] {*}$dont_use \
    -constr $constraints -D $::env(SYNTH_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ---------------------------------------------------------------------------
# Write and count
# ---------------------------------------------------------------------------

tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args
write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v
