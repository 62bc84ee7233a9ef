# Routed design ECO

source [file join [file dirname [info script]] config.tcl]
set stage_input 10_route.odb
source [file join [file dirname [info script]] setup.tcl]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

set final_dir [file normalize $result_dir/../final]
global_connect

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] match value
  return $value
}

# Repair in rounds on extracted wires until nothing is left or the rounds
# run out. Each round legalizes, fills and routes the changed nets again.
set round 0
while 1 {
  extract_corners $report_dir
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  set antennas [check_antennas]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set limit_misses [regexp -all {VIOLATED} $limits]
  puts [format "eco: after round %d, setup %.3f ns, hold %.3f ns, %d antenna nets, %d slew and load misses" \
    $round $setup_slack $hold_slack $antennas $limit_misses]
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= 0 && $antennas == 0 && $limit_misses == 0} {
    puts "eco: nothing left to fix"
    break
  }
  if {$round == $eco_rounds} {
    puts "eco: misses left after $eco_rounds rounds"
    break
  }
  incr round

  # Take out the fill by name, since the decaps count as cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set_placement_padding -masters $padding_masters -left 1 -right 1
  global_route -start_incremental
  repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""]
  repair_timing -setup -hold -skip_pin_swap -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

  # Repair slew and load again, because a hold buffer can land far from
  # the register that it feeds
  repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""]
  join_fences
  detailed_placement
  check_placement
  set_placement_padding -masters $padding_masters -left 0 -right 0
  filler_placement $filler_masters
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/eco_drc_$round.rpt -verbose 1
  check_antennas -report_file $report_dir/eco_antenna_$round.rpt
  check_placement
}

# Fill the metal layers to the kit's density rules
density_fill -rules $platform_dir/fill.json

# Report the repaired design
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $result_dir/12_eco.odb
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
