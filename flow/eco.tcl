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

# Mend each pin near its slew limit on the extracted wires: swap a weaker
# buffer that drives it for the strongest one, or, where the driver is
# already strong, put a buffer halfway along the wire to the pin. Repair
# left scan-enable nets of r40 at 1.71 ns, and sign-off read slews on
# scan-enable pins up to 36% above the flow's, so pins over 75% of the
# limit are mended.
set slew_mend_margin 25
proc strengthen_slew_drivers {round} {
  set limit [expr {1.5 * (1.0 - $::slew_mend_margin / 100.0)}]

  # Free the test controls while the slews are read: held constant by the
  # func SDC, the scan-enable tree carries no transition in the timer, and
  # sign-off read 1.51 ns on SCE pins where the held timer read 0.54
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set_max_transition 1.5 [current_design]
  set_case_analysis 0 $controls
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strongest [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  set swapped {}
  set split [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line - pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL"} {
      continue
    }

    # Leave the clock trunk and the reset tree as they were built
    set db_net [$block findNet [get_full_name $net]]
    if {[$inst isDoNotTouch] || ($db_net ne "NULL" && [$db_net isDoNotTouch])} {
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__buf_(\d+)$} [[$inst getMaster] getName] - drive] && $drive < 16} {
      if {[$inst getName] ni $swapped} {
        $inst swapMaster $strongest
        lappend swapped [$inst getName]
      }
      continue
    }
    dict lappend split [get_full_name $net] $pin_name
  }
  set inserted 0
  dict for {net_name pin_names} $split {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] dx dy
    set x 0.0
    set y 0.0
    foreach pin_name $pin_names {
      lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]] getLocation] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
    }
    set count [llength $pin_names]
    set x [expr {($dx + $x / $count) / 2.0 / $dbu}]
    set y [expr {($dy + $y / $count) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $pin_names] \
      -buffer_name slew_${round}_$inserted -net_name slew_net_${round}_$inserted -location [list $x $y]
    incr inserted
  }
  puts "eco: [llength $swapped] drivers of pins over [format %.2f $limit] ns of slew swapped for buf_16, $inserted buffers put halfway"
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
  set clean [expr {$setup_slack >= 0 && $hold_slack >= 0 && $antennas == 0 && $limit_misses == 0}]
  if {$clean && $setup_slack >= $eco_setup_margin} {
    puts "eco: nothing left to fix"
    break
  }
  if {$round == $eco_rounds} {
    puts [expr {$clean ? "eco: no misses left, setup margin not reached" : "eco: misses left after $eco_rounds rounds"}]
    break
  }
  incr round
  strengthen_slew_drivers $round

  # Take out the fill by name, since the decaps count as cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set_placement_padding -masters $padding_masters -left 1 -right 1
  global_route -start_incremental
  repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""] -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -hold -skip_pin_swap -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

  # Repair slew and load again, because a hold buffer can land far from
  # the register that it feeds
  repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""] -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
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

source [file join [file dirname [info script]] fill.tcl]
swap_decaps_beside $padding_masters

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
