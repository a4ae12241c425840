# Written by flow/views_sdc.tcl (make views) for func at SS from constraints/views/ondangwa_wis_func.sdc,
# with its pieces inlined, on eco/6_final.odb of the flow.
# Port budgets count from the register that sign-off picks as reference in this mode at this corner:
#   core_clk  mean arrival 245.50 ps, u_rx_fifo0/gen_bank[1].u_sram/read_data[9]$_DFFE_PP_/CLK
#   hclk      mean arrival 193.58 ps, u_regs/tx_max_blocks[7]$_SDFF_PP0_/CLK
# FUNCTIONAL MODE FOR THE TIMING VIEWS
# The mode's own pieces, without the port drivers and loads. write_timing_model adds the delay of a port's
# driving cell to every arc from that port, the clock ports included, and the top drives them itself.

# FUNCTIONAL CLOCKS
# Times in ps. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.

create_clock -name core_clk -period 1000.0 [get_ports core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# Recovered clocks at 622.08 MHz + 20 ppm
create_clock -name rx_clk0 -period 1607.4 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1607.4 [get_ports rx_clk1]
set_clock_uncertainty -setup 48.3 [get_clocks {rx_clk0 rx_clk1}]
set_clock_uncertainty -hold 8.0 [get_clocks {rx_clk0 rx_clk1}]

create_clock -name tx_clk -period 1607.5 [get_ports tx_clk]
set_clock_uncertainty -setup 48.3 [get_clocks tx_clk]
set_clock_uncertainty -hold 8.0 [get_clocks tx_clk]

create_clock -name hclk -period 2500.0 [get_ports hclk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# Test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it carries twice the cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# XSBI
# The SerDes quad sits next to the west edge, so clock and data arrive together and the budget is taken at the pins.
set_input_delay -clock rx_clk0 -max 700.0 [get_ports xsbi_rx0_data*]
set_input_delay -clock rx_clk0 -min 0.0 [get_ports xsbi_rx0_data*]
set_input_delay -clock rx_clk1 -max 700.0 [get_ports xsbi_rx1_data*]
set_input_delay -clock rx_clk1 -min 0.0 [get_ports xsbi_rx1_data*]
set_output_delay -clock tx_clk -max 640.0 [get_ports xsbi_tx*_data*]
set_output_delay -clock tx_clk -min 0.0 [get_ports xsbi_tx*_data*]

# MAPPER
# Budgets count from the mean arrival of core_clk at the registers.
set_input_delay -clock core_clk -reference_pin [get_pins {u_rx_fifo0/gen_bank[1].u_sram/read_data[9]$_DFFE_PP_/CLK}] -max 400.0 [get_ports {map_rx*_ready map_tx*_data* map_tx*_valid}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_rx_fifo0/gen_bank[1].u_sram/read_data[9]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {map_rx*_ready map_tx*_data* map_tx*_valid}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_rx_fifo0/gen_bank[1].u_sram/read_data[9]$_DFFE_PP_/CLK}] -max 450.0 [get_ports {map_rx*_data* map_rx*_valid map_tx*_ready}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_rx_fifo0/gen_bank[1].u_sram/read_data[9]$_DFFE_PP_/CLK}] -min 0.0 [get_ports {map_rx*_data* map_rx*_valid map_tx*_ready}]

# AHB-LITE
# ahb_hresetn is released by the fabric on an hclk edge and is timed like any other AHB input.
set_input_delay -clock hclk -reference_pin [get_pins {u_regs/tx_max_blocks[7]$_SDFF_PP0_/CLK}] -max 1300.0 [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_input_delay -clock hclk -reference_pin [get_pins {u_regs/tx_max_blocks[7]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set_output_delay -clock hclk -reference_pin [get_pins {u_regs/tx_max_blocks[7]$_SDFF_PP0_/CLK}] -max 1250.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay -clock hclk -reference_pin [get_pins {u_regs/tx_max_blocks[7]$_SDFF_PP0_/CLK}] -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]

# CLOCK DOMAIN CROSSINGS
# Every crossing goes through a synchronizer, a qualified handshake or the SRAM, so each is bounded by the
# shorter period of its two clocks with latency ignored, which keeps Gray pointer bits and handshake data
# ahead of their synchronized qualifier. Hold is cut because the clocks have no fixed phase.
set crossing_pairs {
    core_clk rx_clk0 1000.0
    core_clk rx_clk1 1000.0
    core_clk tx_clk 1000.0
    core_clk hclk 1000.0
    rx_clk0 hclk 1607.4
    rx_clk1 hclk 1607.4
    tx_clk hclk 1607.5
}
foreach {first second bound} $crossing_pairs {
    # asynchronous crossing bounded by the shorter period
    set_max_delay -ignore_clock_latency -from [get_clocks $first] -to [get_clocks $second] $bound
    # asynchronous crossing bounded by the shorter period
    set_max_delay -ignore_clock_latency -from [get_clocks $second] -to [get_clocks $first] $bound
    # no hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks $first] -to [get_clocks $second]
    # no hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks $second] -to [get_clocks $first]
}

# ASYNCHRONOUS RESETS
# Each raw reset reaches only the first stage of its reset synchronizer, so it is bounded by one period of
# that domain's clock with latency ignored, and its hold is cut because it has no clock.
set reset_bounds {
    core_rst_n 1000.0
    rx_rst0_n 1607.4
    rx_rst1_n 1607.4
    tx_rst_n 1607.5
}
foreach {reset bound} $reset_bounds {
    # raw reset into its synchronizer
    set_max_delay -ignore_clock_latency -from [get_ports $reset] $bound
    # raw reset has no clock, so no hold check
    set_false_path -hold -from [get_ports $reset]
}

# SCAN PORTS IN FUNCTIONAL MODE
# scan_in reaches only scan inputs and scan_out leaves only the last flop of a chain, whose clocks differ by chain,
# so each is bounded like an asynchronous port and its hold is cut.
# scan input without a functional clock
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] 2500.0
# scan input without a functional clock
set_false_path -hold -from [get_ports scan_in*]
# scan output without a functional clock
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] 2500.0
# scan output without a functional clock
set_false_path -hold -to [get_ports scan_out*]
