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

# Pins that the slew mending below moves under one buffer lie within this
# distance of the first pin of their cluster (um)
set eco_mend_cluster 200.0

# Clock slew at a register clock pin over which a clock buffer is put
# beside it, at the slow corner (ns), and that buffer
set eco_clock_slew 0.20
set eco_clock_buffer sky130_fd_sc_hd__clkbuf_8

# Mend each pin near its slew limit on the extracted wires: swap a weaker
# buffer that drives it for the strongest one, or, where the driver is
# already strong, put a buffer halfway along the wire to the pin. Repair
# left scan-enable nets of r40 at 1.71 ns, and sign-off read slews on
# scan-enable pins up to 36% above the flow's, so pins over 75% of the
# limit are mended.
set slew_mend_margin 25
proc strengthen_slew_drivers {round {halfway 1}} {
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
    if {$halfway} {
      dict lappend split [get_full_name $net] $pin_name
    }
  }
  # One buffer for each cluster of the pins of a net, halfway between the
  # driver and the cluster's middle. A single buffer halfway to the middle
  # of all the pins stood between clock gate clones up to a millimetre
  # apart on an enable net of db047d8 and drove 0.49 pF from there.
  set inserted 0
  set radius [expr {$::eco_mend_cluster * $dbu}]
  dict for {net_name pin_names} $split {
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
    lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] dx dy
    set clusters {}
    foreach pin_name $pin_names {
      lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin_name]]]] getLocation] lx ly
      set found -1
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [lindex $clusters $i 0] sx sy
        if {abs($lx - $sx) + abs($ly - $sy) <= $radius} {
          set found $i
          break
        }
      }
      if {$found < 0} {
        lappend clusters [list [list $lx $ly] [list [list $pin_name $lx $ly]]]
      } else {
        set cluster [lindex $clusters $found]
        lset clusters $found [list [lindex $cluster 0] [concat [lindex $cluster 1] [list [list $pin_name $lx $ly]]]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 1]
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set count [llength $members]
      set x [expr {($dx + $x / $count) / 2.0 / $dbu}]
      set y [expr {($dy + $y / $count) / 2.0 / $dbu}]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
        -buffer_name slew_${round}_$inserted -net_name slew_net_${round}_$inserted -location [list $x $y]
      incr inserted
    }
  }
  puts "eco: [llength $swapped] drivers of pins over [format %.2f $limit] ns of slew swapped for buf_16, $inserted buffers put halfway"
  return [expr {[llength $swapped] + $inserted}]
}

# Clock pins whose slew at the slow corner is over the ECO's clock slew
# bound get a clock buffer beside them. On db047d8 a gate clone at its
# trunk site drove eight registers about 650 um away through one clkbuf_16
# (280 ps at ss, 171.8 ps at tt against sign-off's 150 ps); the bound at ss
# keeps the tt slew under the specification's 135 ps, since tt read 0.61 times
# ss there. The pins over the bound and those of the same net within the
# cluster radius of them move to a buffer at their middle.
proc mend_clock_slew {round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$::eco_mend_cluster * $dbu}]
  set inserted 0
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [llength $loads] < 2} {
      continue
    }
    set over {}
    foreach iterm $loads {
      if {![regexp {__(s?e?df|dlx)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] && [get_property $pin slew_max] > $::eco_clock_slew} {
        lappend over $iterm
      }
    }
    if {![llength $over]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $over {
      lassign [[$iterm getInst] getLocation] lx ly
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
    }
    set x [expr {$x / [llength $over]}]
    set y [expr {$y / [llength $over]}]
    set moved {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      if {$iterm in $over || abs($lx - $x) + abs($ly - $y) <= $radius} {
        lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) < $radius / 4} {
      continue
    }
    set name clk_mend_${round}_$inserted
    set buffer [insert_buffer -buffer_cell $::eco_clock_buffer -load_pins [get_pins $moved] \
      -buffer_name $name -net_name ${name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "eco: [llength $moved] clock pins of [$net getName] moved to $name"
    incr inserted
  }
  puts "eco: $inserted clock buffers put beside pins over [format %.3f $::eco_clock_slew] ns of slew"
  return $inserted
}

# Registers whose setup miss the repair cannot mend, because the paths into
# them cross the die and their clock arrives earlier than the launch, get a
# clock buffer in front of their clock pin. On the release 1.3 layout the
# beat logic of the AXI write channel stands 700 um from its port, and the
# register of m_axi_wlast, clocked 0.61 ns before the port's reference,
# ended every pass at -0.001 ns in the flow and -0.072 ns at sign-off. The
# buffer goes only where the register's own outputs and its data hold have
# room for its delay. The mend runs once the passes have stopped gaining,
# on the worst registers only.
set eco_skew_buffer sky130_fd_sc_hd__clkbuf_2
set eco_skew_delay 0.29
set eco_skew_hold 0.15
set eco_skew_count 20
proc mend_setup_skew {round} {
  set block [ord::get_db_block]
  set inserted 0
  set seen {}
  set paths [find_timing_paths -path_delay max -slack_max $::eco_setup_margin -group_path_count $::eco_skew_count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {![llength $cell] || [get_property $endpoint direction] ne "input"} {
      continue
    }
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $seen || ![regexp {__s?df} [[$inst getMaster] getName]]} {
      continue
    }
    lappend seen $name
    set clock_pin [get_pins -quiet $name/CLK]
    set output_pin [get_pins -quiet $name/Q]
    if {![llength $clock_pin] || ![llength $output_pin]} {
      continue
    }
    set output_slack [get_property $output_pin slack_max]
    set hold_slack [get_property $endpoint slack_min]
    if {$output_slack < $::eco_skew_delay + $::eco_setup_margin || $hold_slack < $::eco_skew_hold} {
      puts [format "eco: %s left without a skew buffer, output slack %.3f ns, data hold slack %.3f ns" \
        $name $output_slack $hold_slack]
      continue
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer_name clk_skew_${round}_$inserted
    set buffer [insert_buffer -buffer_cell $::eco_skew_buffer -load_pins $clock_pin \
      -buffer_name $buffer_name -net_name ${buffer_name}_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts [format "eco: %s clocked through %s, setup slack %.3f ns" $name $buffer_name [get_property $path slack]]
    incr inserted
  }
  puts "eco: $inserted skew buffers put in front of register clock pins"
  return $inserted
}

# Slew and load misses at the limits, with the test controls freed, as
# sign-off reads the scan-enable tree in both modes
proc limit_misses {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 $controls
  return [regexp -all {VIOLATED} $limits]
}

# One round of timing and limit repair on the routed design, with the
# stock commands: it legalizes, fills and routes the changed nets again. A
# router hook (PNR_ECO_REPAIR) may put its own routed repair in its place.
proc eco_repair {pass} {
  global padding_masters filler_masters report_dir eco_limit_margin eco_setup_margin eco_hold_margin
  eco_remove_fill
  set_placement_padding -masters $padding_masters -left 1 -right 1
  global_route -start_incremental
  repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""] -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -hold -skip_pin_swap -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

  # Repair slew and load again, because a hold buffer can land far from
  # the register that it feeds
  repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""] -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  eco_route_changes repair_$pass
}

# Take out the fill by name, since the decaps count as cells
proc eco_remove_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Legalize, fill and route what changed since global_route -start_incremental
proc eco_route_changes {name {changed 1}} {
  global padding_masters filler_masters report_dir
  if {!$changed} {
    set_placement_padding -masters $padding_masters -left 0 -right 0
    filler_placement $filler_masters
    global_connect
    global_route -end_incremental
    return
  }
  join_fences
  detailed_placement
  check_placement
  set_placement_padding -masters $padding_masters -left 0 -right 0
  filler_placement $filler_masters
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/eco_drc_$name.rpt -verbose 1
  check_antennas -report_file $report_dir/eco_antenna_$name.rpt
  check_placement
}

# The mends that the repair does not make: clock buffers beside register
# clock pins whose slew is over the ECO's bound, and buffers on nets whose
# slew nears the limit with the test controls freed, such as the scan
# enable, which the repair leaves alone while the controls are held
proc eco_mend {pass stalled} {
  global padding_masters
  eco_remove_fill
  set_placement_padding -masters $padding_masters -left 1 -right 1
  global_route -start_incremental
  set changed [expr {[mend_clock_slew $pass] + [strengthen_slew_drivers $pass]}]
  if {$stalled} {
    incr changed [mend_setup_skew $pass]
  }
  eco_route_changes mend_$pass $changed
}

set repair_hook [setting PNR_ECO_REPAIR ""]
if {$repair_hook ne ""} {
  source $repair_hook
}

# Mend and repair in passes on extracted wires until nothing is left or the
# passes run out
set pass 0
set previous_setup {}
while 1 {
  extract_corners $report_dir
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  set antennas [check_antennas]
  set limit_misses [limit_misses]
  puts [format "eco: after pass %d, setup %.3f ns, hold %.3f ns, %d antenna nets, %d slew and load misses" \
    $pass $setup_slack $hold_slack $antennas $limit_misses]
  set clean [expr {$setup_slack >= 0 && $hold_slack >= 0 && $antennas == 0 && $limit_misses == 0}]
  if {$clean && $setup_slack >= $eco_setup_margin} {
    puts "eco: nothing left to fix"
    break
  }
  if {$pass == $eco_rounds} {
    puts [expr {$clean ? "eco: no misses left, setup margin not reached" : "eco: misses left after $eco_rounds passes"}]
    break
  }
  set stalled [expr {$previous_setup ne "" && $setup_slack < $eco_setup_margin && $setup_slack - $previous_setup < 0.01}]
  set previous_setup $setup_slack
  incr pass
  eco_mend $pass $stalled
  eco_repair $pass
}

# Swap the buffers that drive pins near the slew limit for buf_16 once
# more after the last pass, and put no new buffer. The passes stop on
# slews under the limit, and a buffer that the last mend had put halfway
# drove a wire routed round a macro at 1.48 ns in the flow and 1.54 ns at
# sign-off.
eco_remove_fill
set_placement_padding -masters $padding_masters -left 1 -right 1
global_route -start_incremental
eco_route_changes mend_last [strengthen_slew_drivers last 0]
extract_corners $report_dir
puts [format "eco: after the last swaps, setup %.3f ns, hold %.3f ns, %d antenna nets, %d slew and load misses" \
  [worst_slack max] [worst_slack min] [check_antennas] [limit_misses]]

source [file join [file dirname [info script]] fill.tcl]
swap_decaps_beside $padding_masters

# Fill met1 to met4 to the kit's density rules. met5 belongs to the chip,
# whose wires and fill may cross the block there.
fill_rules_without $platform_dir/fill.json $result_dir/fill.json met5
density_fill -rules $result_dir/fill.json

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
