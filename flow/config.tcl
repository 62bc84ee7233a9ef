# Sarlat-FAVG layout settings

set design sarlat_favg

# Floorplan

# cell area over the placeable core at first placement, taps and fill excluded
set utilization_target 0.56
set utilization_tolerance 0.02
set aspect_ratio 1.3
set die_area_limit 7.0e6

# global routing cell: 15 met2 pitches of 0.46 um
set gcell 6.9

proc gcells_up {length} {
  return [expr {ceil($length / $::gcell - 1e-6) * $::gcell}]
}

# core origin: 18 sites and 3 rows in from the die corner, and 1.26 um above
# a gcell line, so that every macro top edge lies 0.8 to 1.5 um above one
set core_margin_x 8.28
set core_margin_y 8.16

# Macros

set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_halo 10.0

# Each turned macro is 99 gcells tall (683.1 um), so with gaps in whole
# gcells all rows of a wall keep the offset of the core origin. The west wall
# is turned R90 and the east wall R270, so that port 0 faces the center. The
# address, select and clock pins of each port sit on the short ends, and the
# ends of the top and bottom rows face the die edge, where only the core
# margin is left for wiring. So the west bottom row is mirrored (MYR90) and
# the east top row too (MXR90): port 0 keeps its side, and its end pins turn
# to a gap. The strip buffers are not turned; they stand above the corridor,
# one over the other, with port 0 of each facing the other.
#
# The even reference macros share the west wall's read bus, the odd ones the
# east wall's, and each bus is registered in its wall channel. Three of them
# fill the outer column, whose port 0 faces the channel. The fourth stands
# in the inner middle row: its read data must pass round the macro to reach
# the channel, and there both ends open onto a gap, where the bottom row
# would send it along the die edge.
#   instance  column       row          orientation
set macro_slots {
  u_ref0   west_outer   top          R90
  u_ref2   west_outer   middle       R90
  u_ref4   west_outer   bottom       MYR90
  u_src0   west_inner   top          R90
  u_ref6   west_inner   middle       R90
  u_src1   west_inner   bottom       MYR90
  u_acc0   east_inner   top          MXR90
  u_ref7   east_inner   middle       R270
  u_acc1   east_inner   bottom       R270
  u_ref1   east_outer   top          MXR90
  u_ref5   east_outer   middle       R270
  u_ref3   east_outer   bottom       R270
  u_strip0 strip        strip_upper  R0
  u_strip1 strip        strip_lower  MX
}

# nets at a macro side: port 0 has 32 din, 32 dout, 9 addr, 4 wmask, csb,
# web and clk; port 1 has 32 dout, 9 addr, csb and clk
set port0_nets 80
set port1_nets 43
set west_pins 150

# Nets that cross a wall pass its inner column through the two gaps: the
# west pins, the port-0 sides of the three outer macros and the port-1 sides
# of the two registration macros, 476 nets (468 counted at placement; 455
# and 458 in the east wall). A budget of 70% of met3 and half of met1
# gives 2.5 nets/um, but global routing overflowed at 214 um of gap and
# came close to clean at 290 um, about 1.6 nets/um, so the walls would need
# 300 um of gap. That makes a 7.27 mm2 die, over the allotment, so the gaps
# take the 248 um that fit: the corridor, which also carries the pins, 22
# gcells, and the upper gap 14.
set corridor_gap [expr {22 * $gcell}]
set upper_gap [expr {14 * $gcell}]

# vertical channel capacity: 70% of met4 (0.92 um pitch) and half of met2 (0.46)
set channel_nets_per_um [expr {0.7 / 0.92 + 0.5 / 0.46}]

# channel between a wall's columns: at the mouth of the upper gap it carries
# port 0 of the outer top macro and port 1 of the inner top macro, and half
# of the same from the middle row, 185 nets or 100 um, 15 gcells
set wall_channel [gcells_up [expr {max(60.0, 1.5 * ($port0_nets + $port1_nets) / $channel_nets_per_um)}]]

# channel between the stacked strip buffers: both port-0 sides, with the read
# data of each leaving to both sides, 224 nets at 2.5 nets/um (70% of met3
# and half of met1), 90 um, 13 gcells
set strip_channel [gcells_up [expr {max(60.0, (2 * $port0_nets + 2 * 32) / 2.5)}]]

# soft blockage beside the inner columns at each gap, where the wiring that
# crosses a wall fans out into the center
set mouth_width 40.0

# Pins

# West and east pins stand in the corridor, north and south pins over the
# center between the walls.
set pin_edges {
  west  {adc_* aux_in_* clk rst_n}
  east  {aux_out_*}
  north {m_axi_*}
  south {apb_* irq pclk presetn scan_in* scan_out* scan_en test_mode}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Pass-through stages

# regions on the corridor at one and two thirds of the width, sized for 30%
# density, which leaves room for the pin nets that fan out beside them
set stage_regions {
  u_aux?stage1_* 0.333
  u_aux?stage2_* 0.667
}
set region_fill 0.3
set region_density_limit 0.70

# Routing layers

set signal_layers met1-met4
set clock_layers met3-met4
set grid_layers {met4 met5}

# Power grid

set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_width 1.6
set strap_pitch_met4 54.28
set strap_pitch_met5 54.4

# macro rings, measured from the turned macro's lower edge: VGND at 1.36 to
# 3.1 and 680.0 to 681.74, VPWR at 4.76 to 6.5 and 676.6 to 678.34
set macro_ring_ground {2.23 680.87}
set macro_ring_power {5.63 677.47}

# Taps

set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Scan

set scan_chain_count 24
set scan_chain_limit 1200
set scan_clocks {clk pclk}
set sync_first_stage {*sync?stage1*}

# Placement

# The overflow at global routing swings between about 20 and 1,200 tracks
# with the draw of global placement, so the draw is fixed to one that routed
# with the least.
set place_density 0.7
set place_seed 2
# Cells that get a site of room on each side at every legalization: a tie
# cell, and and2_0, whose poly breaks the kit's rule npc.2 beside o21ai_0
# (29 markers at sign-off's DRC of r32)
set padding_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Buffers

set port_buffer sky130_fd_sc_hd__buf_4
set macro_output_buffer sky130_fd_sc_hd__buf_4

# Clock tree

# The clk pin stands on the west edge, so the tree crosses 3 mm of die, and
# with the default choice of cells it took 16 levels and 5.6 to 6.2 ns at the
# slow corner. clkbuf_16 alone above the leaves saves levels. Leaves of 64
# registers within 200 um gave 210 ps of clock slew at the typical corner,
# against a limit of 150 ps, so leaves hold 32 registers within 100 um.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 32
set clock_cluster_diameter 100

# The clock check allows 2% of the period between port registers and the
# mean arrival, 200 ps at 10 ns, so the tree keeps well inside it.
set clock_max_skew 0.15

# hold slack kept in hand by the repair, for the difference between the
# estimate and extracted wires. On extracted wires the SRAM address inputs
# still missed hold by up to 55 ps at sign-off, whose view of the macro is
# typical only, so the ECO keeps 0.1 ns.
set hold_margin 0.05
set eco_hold_margin 0.1

# Setup slack kept in hand by the ECO, for the difference between the flow's
# extraction and sign-off's, which found 30 ps more on an AXI input path;
# the ECO stops after three rounds of repair
set eco_setup_margin 0.05
set eco_rounds 3

# Slew and load margin of the ECO's repair, in percent of the limits:
# sign-off's extraction read 1.552 ns on a net that the flow held to 1.5
set eco_limit_margin 10

# From its second round the ECO clocks a register that still misses setup
# later by one clkbuf_1, where the paths that start at it keep this much
set skew_buffer sky130_fd_sc_hd__clkbuf_1
set skew_spare 1.0

# Global routing

# share of each layer held back from global routing for pin access and the
# detailed router. Overflow gathered on met1 where the nets that cross the
# west wall turn into the center, on edges that kept free tracks, so met1
# holds back 0.25 and met3 and met4 0.05; the detailed router stays clean.
set layer_adjustments {met1 0.25 met2 0.2 met3 0.05 met4 0.05}

# Antennas

# ratio margin, in percent, kept below the technology's antenna limits
set antenna_margin 30
set diode_master sky130_fd_sc_hd__diode_2

# Fill

# Decaps and fill cells go in before detailed routing, also in an ECO, so
# that the router sees them: decaps carry li1 that can break spacing to
# wires laid before them.
set filler_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
