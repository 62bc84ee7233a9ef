include = "signoff/sarlat_favg.limits.toml"
design = "design.json"

[files]
synth = "build/sarlat_favg/synth/sarlat_favg.v"
def = "build/sarlat_favg/final/sarlat_favg.def"
gds = "build/sarlat_favg/final/sarlat_favg.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sarlat_favg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sarlat_favg_shift.sdc"]

# Port budgets in scan shift, the same as in functional mode
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["aux_in_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["aux_out_*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan and test ports in both modes
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 5.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The typical view of the SRAM sets a 0.04 ns transition limit on its address and mask pins, which no cell of the kit meets at the slow corner. These pins are held to the design's 1.5 ns limit in the constraints."
