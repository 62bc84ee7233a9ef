# Sarlat-FAVG sign-off settings

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the layout flow's copy of the kit's LEF, with a gate area on every input,
# the same for both releases
lef = "build/sarlat_favg/final/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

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

# Scan chains, stitched after the first placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL declares the scan ports with the outputs tied low; the layout flow swaps every flop for its scan twin and stitches the chains by location. The functional mode holds scan_en and test_mode low."

# Fixed fields of the AXI4 master
[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot",
  "m_axi_awqos", "m_axi_wstrb", "m_axi_bready", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst",
  "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arqos", "m_axi_rready"]
reason = "Every burst is 16 beats of 8 bytes, incrementing, normal, modifiable and bufferable, with all byte lanes written; responses and read data are always accepted. The interface document lists these values."

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[10]", "apb_pwdata[11]"]
reason = "Registers are 32-bit words, so the byte offset of the address is not decoded; every access is taken whatever its protection type; no register has bits 10 and 11, so their write data is dropped. The interface document's register map gives these fields."

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_request", "u_regs.cmd_ack", "u_regs.result_request", "u_regs.result_ack"]
reason = "Toggle request and acknowledge of the two handshakes between pclk and clk, each into a two-flop favg_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Each reset port reaches only the clear pins of favg_reset_sync instances, which release it in each clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_config", "u_regs.held_start", "u_regs.held_stop"]
reason = "Configuration and command words held in pclk while the command handshake runs; clk takes them only when the synchronised request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_results", "u_regs.held_events"]
reason = "Results and events held in clk while the result handshake runs; pclk takes them only when the synchronised request toggles"

# Code that no input sequence reaches
[[coverage.exclude]]
module = "favg_register"
text = ["default: begin"]
reason = "The state register takes only its five named codes from reset on, so the default arm cannot be reached."
