[options]
mode prove
multiclock on
timeout 90

# Induction closes after one step. Four steps let the broken variant reach its output register.
depth 4

[engines]
smtbmc --keep-going z3

[script]
read -formal wis_clock_gate.sv wis_clock_gate_mutant.sv fakeregfile_128x64.sv
read -formal wis_sram_2clk.sv wis_sram_2clk_mutant.sv
prep
flatten
memory_map
opt_clean

# An unchanged copy proves trivially, so the changed gate is checked here by its missing latch.
select -assert-count 2 wis_sram_2clk/t:$dlatch
select -assert-count 1 wis_sram_2clk_mutant/t:$dlatch

# MITER
# The macro words, rdata_out and read_pending become outputs, so that the miter compares them with
# read_data. The gate latches stay inside, since the mutant has no latch in its changed gate.
expose -dff -shared */u_macro.* */read_pending
miter -equiv -flatten -make_outcmp wis_sram_2clk wis_sram_2clk_mutant wis_sram_miter
select -assert-count 131 wis_sram_miter/o:cmp_*

read -formal wis_sram_gate_latch.sv
prep -top wis_sram_gate_latch

[files]
rtl/wis_clock_gate.sv
rtl/wis_clock_gate_mutant.sv
rtl/fakeregfile_128x64.sv
rtl/wis_sram_2clk.sv
rtl/wis_sram_2clk_mutant.sv
wis_sram_gate_latch.sv
