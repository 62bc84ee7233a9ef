# Routing

set stage_input 8_cts.odb
source [file join [file dirname [info script]] setup.tcl]

proc report_stage_timing {stage} {
  puts "timing: $stage"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner {slow fast} {
    puts "setup at the $corner corner"
    report_check_types -scenes $corner -max_delay -format slack_only
    puts "hold at the $corner corner"
    report_check_types -scenes $corner -min_delay -format slack_only
  }
}

set_placement_padding -masters $padding_masters -left 1 -right 1
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# Give the clock trunk its rule of width and spacing on met3 and met4
source [file join [file dirname [info script]] clock.tcl]
create_ndr -name clock_trunk -width "li1:met2 *1 met3:met4 *$clock_trunk_width met5 *1" \
  -spacing "li1:met2 *1 met3:met4 *$clock_trunk_spacing met5 *1"
set trunk_nets [concat [clock_trunk_nets] [clock_upper_nets $pclk_port]]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "route: [llength $trunk_nets] trunk nets under the rule clock_trunk"

# Route globally, with the gap settings of the global router
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt

# The taps are not padded on the global routes. These put the latest net
# 0.4 ns later than extraction does, and unevenly, so that pads laid on
# them left every net 1 ns past the latest unpadded one after routing.
set_scene slow
puts "clock: [clock_keep_trunk] trunk, tap and pad cells kept"

# Repair slew, load, setup and hold on the global routes, then legalize and
# route again
estimate_parasitics -global_routing
report_stage_timing "global route, before repair"
repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""]
repair_timing -setup -hold -skip_pin_swap -hold_margin $hold_margin
join_fences
detailed_placement
check_placement
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt \
  -guide_file $result_dir/route.guide
estimate_parasitics -global_routing
report_stage_timing "global route, after repair"
write_db $result_dir/9_groute.odb

# Repair antennas on the global routes; the macro LEF copy gives every SRAM
# input a gate area, so long nets into the macros are counted too
repair_antennas $diode_master -ratio_margin $antenna_margin
join_fences
detailed_placement
check_placement

# Fill the rows before detailed routing, so that the router sees the fill.
# Fill cells carry no poly, so the padding is taken off first.
set_placement_padding -masters $padding_masters -left 0 -right 0
filler_placement $filler_masters
check_placement

# Route the signals on met1 to met4; met5 carries only the grid
set route_start [clock seconds]
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $report_dir/route_drc.rpt -verbose 1

# Pad the taps on the extracted wires, since the tree step's estimate
# leaves the nets up to 0.3 ns apart after routing, then trim the pads'
# sizes in one more pass, and size the pclk tree's buffers in each. The
# slow corner is timed on OpenROAD's extraction here. In each pass, take
# out the fill, legalize the changed cells, fill again and route the
# changed nets. The global router writes its congestion report again for
# the changed nets, so the report of the whole block is kept aside.
file copy -force $report_dir/route_congestion.rpt $result_dir/route_congestion.whole
for {set pass 1} {$pass <= $clock_pad_passes + $clock_trim_route_passes} {incr pass} {
  extract_corners $report_dir
  extract_slow_reference $report_dir
  set_scene slow
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set_placement_padding -masters $padding_masters -left 1 -right 1
  global_route -start_incremental
  if {$pass <= $clock_pad_passes} {
    puts "clock: [clock_pad [clock_tap_nets] extraction] pad cells on the extracted wires, pass $pass"
  } else {
    puts "clock: [clock_trim_pads [clock_tap_nets] $clock_trim_cells $clock_trim_tolerance $clock_trim_passes] pad sizes changed, pass $pass"
  }
  puts "clock: [clock_balance_port_tree $pclk_port $clock_balance_cells $clock_balance_slew $clock_balance_passes] pclk buffer sizes changed, pass $pass"
  join_fences
  detailed_placement
  check_placement
  set_placement_padding -masters $padding_masters -left 0 -right 0
  filler_placement $filler_masters
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/route_drc.rpt -verbose 1
}
file rename -force $result_dir/route_congestion.whole $report_dir/route_congestion.rpt
puts "clock: [clock_keep_trunk] trunk, tap and pad cells kept"
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set stream [open $report_dir/route_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $stream
}
puts "route: detailed routing took [expr {[clock seconds] - $route_start}] s, $violations violations left"
write_db $result_dir/10_route.odb

# Check antennas and wiring on the routed design
check_antennas -report_file $report_dir/antenna.rpt
global_connect
check_placement

# Report timing on extracted wires
extract_corners $report_dir
report_stage_timing "detailed route"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/route_hold.rpt

# Write the routed design, with the macro LEF copy beside it for pictures
# and the GDS stream
set final_dir [file normalize $result_dir/../final]
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
file copy -force $sram_lef $final_dir
