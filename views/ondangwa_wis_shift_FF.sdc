# Written by flow/views_sdc.tcl (make views) for shift at FF from constraints/views/ondangwa_wis_shift.sdc,
# with its pieces inlined, on eco/6_final.odb of the flow.
# Port budgets count from the register that sign-off picks as reference in this mode at this corner:
#   scan_clk  mean arrival 178.45 ps, u_tx_build1/u_b2_ring/bank[82]$_DFF_P_/CLK
# SCAN SHIFT MODE FOR THE TIMING VIEWS
# The mode's own pieces, without the port drivers and loads. write_timing_model adds the delay of a port's
# driving cell to every arc from that port, the clock ports included, and the top drives them itself.

# SCAN CLOCK
# One test clock reaches every domain through that domain's clock mux.

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Every clock mux selects scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it carries twice the cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# SCAN PORTS
set_input_delay -clock scan_clk -reference_pin [get_pins {u_tx_build1/u_b2_ring/bank[82]$_DFF_P_/CLK}] -max 2500.0 [get_ports scan_in*]
set_input_delay -clock scan_clk -reference_pin [get_pins {u_tx_build1/u_b2_ring/bank[82]$_DFF_P_/CLK}] -min 0.0 [get_ports scan_in*]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_tx_build1/u_b2_ring/bank[82]$_DFF_P_/CLK}] -max 2500.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -reference_pin [get_pins {u_tx_build1/u_b2_ring/bank[82]$_DFF_P_/CLK}] -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS IN SHIFT
# The tester holds the functional interfaces still while it shifts, so their ports have no clock here and are
# bounded by one scan period like asynchronous ports, with hold cut.
set functional_inputs [get_ports {xsbi_rx* map_rx*_ready map_tx*_data* map_tx*_valid ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set functional_outputs [get_ports {xsbi_tx* map_rx*_data* map_rx*_valid map_tx*_ready ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
# functional input held still during shift
set_max_delay -ignore_clock_latency -from $functional_inputs 10000.0
# functional input held still during shift
set_false_path -hold -from $functional_inputs
# functional output not observed during shift
set_max_delay -ignore_clock_latency -to $functional_outputs 10000.0
# functional output not observed during shift
set_false_path -hold -to $functional_outputs

# ASYNCHRONOUS RESETS IN SHIFT
# The raw resets still reach only their synchronizers, now clocked by scan_clk, so each is bounded by one scan
# period with latency ignored and its hold is cut.
foreach reset {core_rst_n rx_rst0_n rx_rst1_n tx_rst_n} {
    # raw reset into its synchronizer
    set_max_delay -ignore_clock_latency -from [get_ports $reset] 10000.0
    # raw reset has no clock, so no hold check
    set_false_path -hold -from [get_ports $reset]
}
