# Sarlat-FAVG scan test mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Take the reset ports in place of the synchronised resets
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that shift, capture and the switching between them are all timed at the tester's period.

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ADC samples and marks
set_input_delay {*}$core -max 4.0 [get_ports adc_*]
set_input_delay {*}$core -min 0.0 [get_ports adc_*]

# Pass-through bus
set_input_delay {*}$core -max 4.5 [get_ports aux_in_*]
set_input_delay {*}$core -min 0.0 [get_ports aux_in_*]
set_output_delay {*}$core -max 5.5 [get_ports aux_out_*]
set_output_delay {*}$core -min 0.0 [get_ports aux_out_*]

# AXI4 master
set axi_in [get_ports -filter "direction == input" m_axi_*]
set axi_out [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 5.0 $axi_in
set_input_delay {*}$core -min 0.0 $axi_in
set_output_delay {*}$core -max 5.0 $axi_out
set_output_delay {*}$core -min 0.0 $axi_out

# APB4 slave and interrupt
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 10.0 $apb_in
set_input_delay {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 10.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan chains
# The layout gives chains 0 to 22 to clk and chain 23 to pclk, so each scan port is timed against its chain's clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5.0 [get_ports {scan_in[23]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max 5.0 [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[23]}]

# Test controls
# The tester drives scan_en on its own cycle, in step with the edges it gives the clocks, and scan_en reaches registers and clock gates of both. Time it against each clock, so that every scan enable pin gets a setup and a hold check from its own clock's edge.
set_input_delay {*}$core -max 5.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb -max 5.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max 5.0 [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# Asynchronous resets
# Test mode takes the reset ports straight to the clear pin of every register, and the tester holds both inactive while it shifts. Hold them at 1, so that the reset tree is timed in the functional mode only.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Clock crossings
# clk and pclk are asynchronous. Each crossing ends in a two-flop synchroniser or carries a word held stable behind a synchronised toggle, so bound the spread of its delays to one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Bound the crossings into the core the same way.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The tester pulses clk and pclk in separate capture cycles, never both in one, and no scan chain mixes the two clocks, so neither clock captures what the other launches on the same edge. Drop the hold check between them, which would otherwise ask for added delay of the order of the difference between the two clocks' insertion delays on direct crossings such as u_regs.cmd_request to its synchroniser.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Drop the hold check into the core for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# scan_en carries a delay against each clock, so each delay also reaches the other clock's registers as a crossing, where the crossing bound above is shorter than the scan enable tree. Bound every path from scan_en to one test period instead, since the tester holds scan_en for a whole cycle and pulses each clock on the edges of that cycle. The bound keeps the clock latencies, so within one clock it equals the period check, and a timing model of the block, which folds the clock tree into its arcs, reads the same slack as the flat block.
set_max_delay 40.0 -from [get_ports scan_en]
