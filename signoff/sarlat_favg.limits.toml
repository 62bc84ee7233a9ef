# Sarlat-FAVG limits

kind = "block"
kit = "sky130hd"

# Planned size; sign-off allows 1.5 times it
cells = 88000

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Core and APB clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.75]

# Front-end samples and marks
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

# Pass-through bus
[[timing.port]]
name = ["aux_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["aux_out_*"]
modes = ["func"]
output_ns = [0.0, 5.5]

# AXI4 master
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# APB slave and interrupt
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Chip allotment
[[goal]]
figure = "die_area_um2"
max = 7000000

# Outline at the 56% starting utilization, set at RTL freeze: 959,074 um2 of
# scan-inserted cells at first placement give 2,877 x 2,213 um at 1.3 to 1
[[goal]]
figure = "die_area_um2"
max = 6367000

# Frame shift ready after the last pixel
[[goal]]
figure = "bench_shift_latency_cycles"
max = 12000

# Registration rate
[[goal]]
figure = "bench_registration_cycles_per_pixel"
max = 1.10
