# ---------------------------------------------------------------------------
# keep_registers.tcl    Register copies kept apart through synthesis
# ---------------------------------------------------------------------------

# Registers of the modules in SYNTH_KEEP_REGISTERS are mapped bit by bit and
# kept, because synthesis otherwise merges copies that share an input. The
# reset module's copies for each partition were merged into one flop, whose
# net then crossed the die into every partition (-15.9 ps in S11's flat
# timing).
yosys proc
foreach module $::env(SYNTH_KEEP_REGISTERS) {
    yosys simplemap ${module}*/t:\$dff
    yosys setattr -set keep 1 ${module}*/t:\$_DFF_P_
    yosys select -assert-min 1 ${module}*/t:\$_DFF_P_ a:keep %i
}
