# Sarlat-FAVG layout settings

set design sarlat_favg

# Floorplan

# cell area over the placeable core at first placement, taps and fill excluded
set utilization_target 0.56
set utilization_tolerance 0.02
set aspect_ratio 1.3
set die_area_limit 7.0e6
set die_area_goal 6.367e6

# growth of the cell area in timing-driven global placement, from repair
# buffers: 941,897 to 959,848 um2 on r38
set placement_growth 0.019

# global routing cell: 15 met2 pitches of 0.46 um
set gcell 6.9

proc gcells_up {length} {
  return [expr {ceil($length / $::gcell - 1e-6) * $::gcell}]
}

# core origin: 18 sites and 3 rows in from the die corner, and 1.26 um above
# a gcell line, so that every macro top edge lies 0.8 to 1.5 um above one
set core_margin_x 8.28
set core_margin_y 8.16

# Clock trunk

# The clk pin stands on the west edge in the upper slot, and the trunk runs
# from it along the slot, into the north channels, down through the
# openings of the middle row and the south channels, and along the lower
# slot and the corridor. Taps stand on it every 250 um, and the tree builder
# builds only the nets below the taps.
set clock_port clk
set pclk_port pclk
set clock_tap_pitch 250.0
set clock_opening_least 30.0
# risers end at this share of the north tier height
set clock_tap_depth 0.75
# the express run from the pin ends, and the spine starts, at this share of
# the core's width
set clock_express_share 0.5

# The trunk repeats with clkinv_16, whose stage at the slow corner takes
# about 0.27 ns for 1,000 um of met4, against 0.47 ns for clkbuf_16. The
# trunk starts with a clkbuf_16 at the pin, whose input of 7.5 fF suits the
# pin's driving cell. A tap is a clkbuf_16 where the trunk carries the clock true and a clkinv_16
# where it carries it inverted. Each stage drives up to 1,500 um of wire as
# the placement estimate prices it (met4), an input pin counted as the wire
# of the same capacitance; the global routes put about 1.9 times that
# capacitance on it.
set clock_repeater sky130_fd_sc_hd__clkinv_16
set clock_pin_repeater sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_inverter sky130_fd_sc_hd__clkinv_16
set clock_stage_wire 1500.0
set clock_repeater_wire 260.0
set clock_tap_wire 150.0
set clock_gate_wire 25.0
# The clock gates at a site where the trunk carries the clock inverted hang
# on one inverter of this cell. A clkinv_2 for each gate took 0.24 ns at
# the slow corner.
set clock_gate_inverter sky130_fd_sc_hd__clkinv_4
# Where a site carries more gates than this, they share a tap's buffer or
# inverter instead.
set clock_site_gates 6
# A gate's sinks at a site are split among clones while they spread wider
# than the clone spread (width and height together) and each clone keeps
# the least count. One clone's sinks spread over 670 um had a tree of three
# levels on one side and four on the other, 0.29 ns apart.
set clock_clone_least 8
set clock_clone_spread 400.0

# The trunk's nets are routed on met3 and met4 at double spacing. Double
# width as well put 0.08 pF more on a stage of 1,670 um on the global
# routes, and the wire resistance is of no account at these lengths.
set clock_trunk_width 1
set clock_trunk_spacing 2

# Sinks of a clock domain at a site below the least count join the nearest
# larger group of the domain. A tap drives at most the tap load of sinks
# within the tap spread (width and height of their box together), and after
# the tree is built it takes over the leaf buffers of its tree while it
# drives no more than the tap fanout. A tap of 284 sinks kept two levels
# of buffers below it and arrived 0.2 ns after all other taps.
set clock_tap_least 16
set clock_tap_sinks 250
set clock_tap_spread 600.0
set clock_tap_fanout 16

# Pad cells, largest first, with the delay that each adds at the slow
# corner in front of a tap, the tap's own slowing behind the pad's weaker
# edge included; the spread of the nets' latest arrivals that is left
# unpadded; the rounds of padding on each kind of wire figures; and the
# holdback below the latest net on each. On extracted wires the taps are
# padded and routed again in passes. The tree step's estimate put the
# unpadded nets 0 to 0.3 ns earlier than extraction did, the far ones most.
# No pads are laid on the global routes, which put the latest net 0.4 ns
# later than extraction did, and unevenly. With clkbuf_2 as the smallest
# pad, nets short of the latest by up to 0.145 ns stayed unpadded and the
# padded ones overshot by up to 0.17 ns, so the two stronger buffers fill
# the steps below it.
set clock_pad_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_2 1.16}
  {sky130_fd_sc_hd__clkdlybuf4s25_2 0.75}
  {sky130_fd_sc_hd__clkdlybuf4s15_2 0.53}
  {sky130_fd_sc_hd__clkbuf_2 0.29}
  {sky130_fd_sc_hd__clkbuf_4 0.22}
  {sky130_fd_sc_hd__clkbuf_8 0.17}
}
set clock_pad_tolerance 0.06
set clock_pad_rounds {placement 8 extraction 1}
set clock_pad_passes 2
set clock_pad_holdback {placement 0.3 extraction 0.0}

# Cells that the pass after the padding tries for each pad; a net may end
# up to the tolerance after the aim; two rounds over the pads in one routed
# pass. A second routed pass aimed 0.07 ns later, because the nets without
# a pad had moved with the routing of the resized pads, and its repair
# stage stalled and put skew buffers on 60 register clock pins.
set clock_trim_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set clock_trim_tolerance 0.01
set clock_trim_passes 2
set clock_trim_route_passes 1

# The pclk tree's buffer sizes are chosen again in each pass on the
# extracted wires (clock_balance_port_tree), among the tree builder's
# sizes and clkbuf_2 for leaves of a few sinks, with the sinks' slew at ss
# held under 0.18 ns: under the ECO's bound of 0.20 ns, past which it puts
# a buffer beside a register clock pin, and about 0.11 ns at tt. Five
# passes over the tree at most.
set clock_balance_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_balance_slew 0.18
set clock_balance_passes 5

# Macros

set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_halo 10.0

# The macros stand in two tiers, turned 90 degrees so that their long sides
# and ports face channels and their short ends face the die edge or the
# logic, and three more lie unturned in a row across the middle band between
# the tiers. The north tier holds the registration macros, with the AXI pins
# in the channel between them. The candidates below were placed and
# globally routed (run record "Floorplan at the 56% outline"); they differ
# in where the corridor runs and where the middle row stands. A routing gap
# at the die edge keeps the pins on the tiers' outer ends reachable.
#
# A row is listed from west to east: a macro and the side that its port 0
# faces; a channel, named by what it carries; or a gap where two unused port-1
# sides stand back to back, two halos wide. The spare width of a row goes to
# its channels in proportion to their least width, except a spacer between
# macros in the middle row, which keeps its least width.
#
# Each macro's address, select and clock pins of port 0 sit on the short end
# next to its port-0 side. In the tiers that end faces the middle band; in
# the middle row the end is given.
set floorplan_candidates {
  edge_strips {
    corridor south
    edge_gap 0
    south {
      u_ref0 east  channel ref  u_ref2 west  gap
      u_ref4 east  channel ref  u_ref6 west  gap
      u_ref1 east  channel ref  u_ref3 west
    }
    north {
      channel port0  u_src0 west  channel port1  u_src1 east  channel axi
      u_acc0 east  channel port0  u_acc1 west  channel mixed  u_ref5 west
    }
    middle {
      u_strip0 south_east  channel space  u_strip1 south_east  channel logic  u_ref7 south_west
    }
  }
  center_strips {
    corridor south
    edge_gap 0
    south {
      u_ref0 east  channel ref  u_ref2 west  gap
      u_ref4 east  channel ref  u_ref6 west  gap
      u_ref1 east  channel ref  u_ref3 west
    }
    north {
      channel port0  u_src0 west  channel port1  u_src1 east  channel axi
      u_acc0 east  channel port0  u_acc1 west  channel mixed  u_ref5 west
    }
    middle {
      channel logic  u_strip0 south_west  channel space  u_strip1 south_east  channel logic  u_ref7 south_west
    }
  }
  middle_corridor {
    corridor middle
    edge_gap 13.8
    south {
      u_ref0 east  channel ref  u_ref2 west  channel pins
      u_ref4 east  channel ref  u_ref6 west  gap
      u_ref1 east  channel ref  u_ref3 west
    }
    north {
      channel port0  u_src0 west  channel port1  u_src1 east  channel axi
      u_acc0 east  channel port0  u_acc1 west  channel mixed  u_ref5 west
    }
    middle {
      channel logic  u_strip0 south_west  channel space  u_strip1 south_east  channel logic  u_ref7 south_west
    }
  }
  center_gap {
    corridor south
    edge_gap 13.8
    south {
      u_ref0 east  channel ref  u_ref2 west  gap
      u_ref4 east  channel ref  u_ref6 west  gap
      u_ref1 east  channel ref  u_ref3 west
    }
    north {
      channel port0  u_src0 west  channel port1  u_src1 east  channel axi
      u_acc0 east  channel port0  u_acc1 west  channel mixed  u_ref5 west
    }
    middle {
      channel logic  u_strip0 south_west  channel space  u_strip1 south_east  channel logic  u_ref7 south_west
    }
  }
  spread_up {
    corridor middle
    edge_gap 13.8
    south {
      u_ref0 east  channel ref  u_ref2 west  channel pins
      u_ref4 east  channel ref  u_ref6 west  gap
      u_ref1 east  channel ref  u_ref3 west
    }
    north {
      channel port0  u_src0 west  channel port1  u_src1 east  channel axi
      u_acc0 east  channel port0  u_acc1 west  channel mixed  u_ref5 west
    }
    middle {
      channel logic  u_strip0 north_east  channel logic  u_strip1 north_east  channel logic  u_ref7 south_west
    }
  }
  spread_down {
    corridor middle
    edge_gap 13.8
    south {
      u_ref0 east  channel ref  u_ref2 west  channel pins
      u_ref4 east  channel ref  u_ref6 west  gap
      u_ref1 east  channel ref  u_ref3 west
    }
    north {
      channel port0  u_src0 west  channel port1  u_src1 east  channel axi
      u_acc0 east  channel port0  u_acc1 west  channel mixed  u_ref5 west
    }
    middle {
      channel logic  u_strip0 south_east  channel logic  u_strip1 south_east  channel logic  u_ref7 south_west
    }
  }
}
set floorplan_candidate center_gap
if {[info exists ::env(FLOORPLAN_CANDIDATE)] && $::env(FLOORPLAN_CANDIDATE) ne ""} {
  set floorplan_candidate $::env(FLOORPLAN_CANDIDATE)
}
set candidate [dict get $floorplan_candidates $floorplan_candidate]
set corridor_row [dict get $candidate corridor]
set edge_gap [dict get $candidate edge_gap]
set macro_rows [dict filter $candidate key south north middle]

# Dual-port macros, whose port 1 must face a channel too
set dual_port_macros {u_src0 u_src1 u_acc0 u_acc1}

# nets at a macro side once its wrapper registers stand beside it: port 0
# has 32 write data, 9 address, 4 write mask, select and write enable in,
# and 32 read data out; port 1 has 9 address and select in and 32 read data
# out. Two reference macros of one wall share their 32 write data.
set port0_nets 79
set port1_nets 42
set shared_write_data 32
set axi_pins 282
set south_pins 141

# vertical channel capacity: 70% of met4 (0.92 um pitch) and half of met2 (0.46)
set channel_nets_per_um [expr {0.7 / 0.92 + 0.5 / 0.46}]

# least channel widths from the nets that leave them, and at least 60 um
# between macros
proc channel_width {nets} {
  return [expr {max(60.0, $nets / $::channel_nets_per_um)}]
}
set channel_least [dict create \
  ref [channel_width [expr {2 * $port0_nets - $shared_write_data}]] \
  port0 [channel_width [expr {2 * $port0_nets}]] \
  port1 [channel_width [expr {2 * $port1_nets}]] \
  mixed [channel_width [expr {$port0_nets + $port1_nets}]] \
  axi [channel_width [expr {$port0_nets + $port1_nets + $axi_pins}]] \
  pins [expr {max([channel_width $south_pins], $south_pins * 0.46 + 2 * $macro_halo)}] \
  space 60.0 \
  logic 60.0]

# corridor between the south tier and the die edge or the middle row: the
# 150 west pins on met3 take 102 um, and at least 120 um stand between the
# macros, 20 gcells in all
set corridor_band [expr {20 * $gcell}]

# least height of the slots between the middle row and each tier
set middle_slot 60.0

# soft blockage at the mouth of each tier channel, where its wiring fans out
# into the middle band
set mouth_width 40.0

# Pins

# West and east pins stand in the corridor band, north pins in the AXI
# channel of the north tier, south pins along the middle of the south edge.
set pin_edges {
  west  {adc_* aux_in_* clk rst_n}
  east  {aux_out_*}
  north {m_axi_*}
  south {apb_* irq pclk presetn scan_in* scan_out* scan_en test_mode}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set south_pin_span 0.6

# Pass-through stages

# regions in the corridor band at one and two thirds of the width, sized for 30%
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

# The overflow at global routing swings with the draw of global placement,
# so the draw is fixed to one that routed with the least. On the release 1.3
# netlist draw 2 put three correlator rows in the south corridor, far from
# their hub, and the route stage overflowed by 24,906 tracks with 1,715
# violations left. At placement draws 1, 3 and 4 overflowed by 7,237,
# 14,201 and 6,170 tracks, and at the route stage draws 1 and 4 by 7,013
# and 8,139 with 0 violations and setup at -0.476 and -1.20 ns.
set place_density 0.7
set place_seed 1
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set place_seed $::env(PLACE_SEED)
}
# Routability-driven placement inflates cells where global routing would
# overflow; the logic stands in slots and channels between the macro rows
set place_routability 1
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
# mean arrival, 200 ps at 10 ns, so the tree keeps well inside it. The pclk
# tree spent all of a bound of 0.15 ns, and the tap trees keep well under
# 0.08 ns anyway.
set clock_max_skew 0.08

# hold slack kept in hand by the repair, for the difference between the
# estimate and extracted wires. On extracted wires the SRAM address inputs
# still missed hold by up to 55 ps at sign-off, whose view of the macro is
# typical only, so the ECO keeps 0.1 ns.
set hold_margin 0.05
set eco_hold_margin 0.1

# Setup slack kept in hand by the ECO, for the difference between the flow's
# extraction and sign-off's, which found 30 ps more on an AXI input path of
# r37 and 111 ps more on a counter path of r39; the ECO stops after six
# rounds of repair
set eco_setup_margin 0.15
set eco_rounds 6

# Slew and load margin of the ECO's repair, in percent of the limits:
# sign-off's extraction read 1.552 ns on a net that the flow held to 1.5
set eco_limit_margin 10

# Global routing

# share of each layer held back from global routing for pin access and the
# detailed router. With met1 holding back 0.25 and met3 and met4 0.05 the
# detailed router stayed clean on the wall floorplan and on r39.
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

# Spare cells

# Each group holds a tie cell and these cells (name, master, count). Flops of
# drive 1 are not approved.
set spare_group {
  nand2 sky130_fd_sc_hd__nand2_2 2
  nor2 sky130_fd_sc_hd__nor2_2 2
  inv sky130_fd_sc_hd__inv_2 2
  mux2 sky130_fd_sc_hd__mux2_2 1
  a21oi sky130_fd_sc_hd__a21oi_2 1
  buf sky130_fd_sc_hd__buf_2 1
  flop sky130_fd_sc_hd__dfrtp_2 1
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_clock clk

# at least one group per 200 x 200 um of placeable logic
set spare_tile_area 40000.0

# farthest that placeable logic may lie from a group centre, in x and in y;
# the widest tiles, in the slot above the middle row, leave 232 um
set spare_reach 250.0

# width of a group's rows, and the least width of a logic rectangle that
# gets groups
set spare_cluster_width 12.0
set spare_least_width 20.0

# Reset distribution

# tiles of the leaf and mid buffers of the core reset, in microns
set reset_leaf_tile 250.0
set reset_mid_tile 800.0
set reset_leaf_buffer sky130_fd_sc_hd__buf_16
set reset_mid_buffer sky130_fd_sc_hd__buf_16
set reset_root_buffer sky130_fd_sc_hd__buf_16
