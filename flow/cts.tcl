# Clock tree and repair

set stage_input ../place/6_place.odb
source [file join [file dirname [info script]] setup.tcl]

set_placement_padding -masters $padding_masters -left 1 -right 1

proc region_group_at {x y} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return ""
}

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer each SRAM output right outside the macro halo, inside a fence if
# one stands there. The macro output may drive 27.56 fF, and without a
# buffer there the read data wires ran up to 300 fF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {round(($macro_halo + 2.0) * $dbu)}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }

    # Skip the unread outputs of an unused port: a buffer beside them would
    # be legalized far off and load the pin with the wire to it
    set net [$iterm getNet]
    if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set edges [list [expr {$x - [$box xMin]}] left [expr {[$box xMax] - $x}] right \
      [expr {$y - [$box yMin]}] bottom [expr {[$box yMax] - $y}] top]
    switch [lindex [lsort -integer -stride 2 -index 0 $edges] 1] {
      left {set x [expr {[$box xMin] - $step}]}
      right {set x [expr {[$box xMax] + $step}]}
      bottom {set y [expr {[$box yMin] - $step}]}
      top {set y [expr {[$box yMax] + $step}]}
    }
    set group [region_group_at $x $y]
    set pin_name [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set buffer [insert_buffer -buffer_cell $macro_output_buffer \
      -net [get_nets -of_objects [get_pins $pin_name]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name macro_out]
    if {$group ne ""} {
      $group addInst [$block findInst [get_full_name $buffer]]
    }
    incr buffered
  }
}
puts "cts: $buffered SRAM outputs buffered"

# Repair slew and load; the router's options may add the nets of ports
# under case analysis, such as the scan enable
estimate_parasitics -placement
repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""]
join_fences
detailed_placement
check_placement

# Lay the clk trunk and its taps, and legalize them with the moved gates
source [file join [file dirname [info script]] clock.tcl]
set clock_nets [clock_build_trunk]
join_fences
detailed_placement

# Build the trees below the taps, below the clock gates and from the pclk
# pin, at the slow corner, with the skew bounded so that the tree builder
# does not spend it on data paths
set_scene slow
estimate_parasitics -placement
set pclk_net [[[ord::get_db_block] findBTerm pclk] getNet]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -tree_buf $clock_tree_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [concat $clock_nets [$pclk_net getName]] \
  -apply_ndr none {*}[setting PNR_CTS_OPTIONS ""]
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the mean
# arrival at the registers of the tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Take out the chained buffers at the top of each tap's tree, pad the early
# taps and gates at the slow corner, and keep the trunk as it stands
puts "clock: [clock_drop_tree_roots $clock_nets] chained tree buffers taken out"

# Take out the chained upper levels of the pclk tree too, below the buffer
# at the pin. The tree builder ran the pin's buffer into one buffer near
# the registers and two more levels of buffers a few microns apart, and
# each level cost about 0.4 ns at the slow corner.
foreach iterm [[[[ord::get_db_block] findBTerm $pclk_port] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set pclk_root [clock_output_net [$iterm getInst]]
  }
}
puts "clock: [clock_drop_tree_roots [list [$pclk_root getName]]] chained pclk tree buffers taken out"
join_fences
detailed_placement
set_scene slow
puts "clock: [clock_pad $clock_nets placement] pad cells"
join_fences
detailed_placement
puts "clock: [clock_keep_trunk] trunk, tap and pad cells kept"
estimate_parasitics -placement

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

# Write out the tree: gates, macro clock pins and port registers
proc tree_latency {pins} {
  set result {}
  foreach corner {slow fast} {
    set times {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
        lappend times $early $late
      }
    }
    if {[llength $times]} {
      lappend result [format "%s %.3f to %.3f ns" $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
  if {![llength $result]} {
    return "no arrival"
  }
  return [join $result ", "]
}

set tree_report [open $report_dir/clock_tree.rpt w]
foreach clock {clk pclk} {
  set sinks [all_registers -clock $clock -clock_pins]
  puts $tree_report "clock $clock: [llength $sinks] register clock pins, latency [tree_latency $sinks]"
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
  set gated [get_fanout -from [get_pins [get_full_name $gate]/GCLK] -endpoints_only]
  puts $tree_report [format "gate %s: %d loads, gate clock %s, loads %s" [get_full_name $gate] [llength $gated] \
    [tree_latency [get_pins [get_full_name $gate]/CLK]] [tree_latency $gated]]
}
foreach macro [get_cells -filter "ref_name == $macro_master"] {
  foreach pin [get_pins [get_full_name $macro]/clk*] {
    puts $tree_report "macro pin [get_full_name $pin]: [tree_latency $pin]"
  }
}
foreach direction {input output} {
  set ports [get_ports -filter "direction == $direction" {adc_* aux_* m_axi_* apb_* irq}]
  if {$direction eq "input"} {
    set registers [get_fanout -from $ports -endpoints_only -only_cells]
  } else {
    set registers [get_fanin -to $ports -startpoints_only -only_cells]
  }
  set pins {}
  foreach register $registers {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  puts $tree_report "port registers on $direction paths: [llength $pins], latency [tree_latency $pins]"
}
close $tree_report
report_cts -out_file $report_dir/cts.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_clock_latency >> $report_dir/clock_skew.rpt

report_stage_timing "clock tree, before repair"

# Repair setup and hold at both corners on the tree
repair_timing -setup -hold -skip_pin_swap -hold_margin $hold_margin
join_fences
detailed_placement
check_placement

# Report timing and area after the tree
estimate_parasitics -placement
report_stage_timing "clock tree, after repair"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.rpt

write_db $result_dir/8_cts.odb
