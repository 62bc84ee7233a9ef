# Functional ECO on the routed database

source [file join [file dirname [info script]] config.tcl]
set stage_input 0_start.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] fill.tcl]

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set final_dir [file normalize $result_dir/../final]
file mkdir $final_dir

# Note the start: cells, their placement status, and cells that already
# drive nothing, which the sweep leaves alone
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc sequential {inst} {
  return [regexp {__(s?df|s?dl|dlclkp|sdlclkp)|sky130_sram} [[$inst getMaster] getName]]
}

set start_status [dict create]
set start_dead [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[drives_nothing $inst]} {
    dict set start_dead [$inst getName] 1
  }
}
puts "eco: [dict size $start_status] cells at the start, [dict size $start_dead] of them drive nothing"

# Lock every start cell, so that neither the legalizer nor the router's
# antenna cure moves one; r46 lost two cells by a site each without it
proc lock_start {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] && [$inst getPlacementStatus] eq "LOCKED"
        && [dict get $::start_status $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
lock_start

# Take out the fill cells, which the new cells need room from, and the
# metal fill, which would block the new wires
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "eco: $fills metal fill shapes taken out"

global_route -start_incremental

# Apply the edit list
set touched_nets [dict create]
set new_cells {}
set new_registers {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc net_of {reference} {
  lassign $reference kind name
  set net [$::block findNet $name]
  if {$kind eq "db"} {
    if {$net eq "NULL"} {
      error "eco: no net $name in the database"
    }
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc connect_pins {inst pins} {
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set net [net_of $reference]
    $iterm connect $net
    touch $net
  }
}

proc eco_cell {name master inputs outputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  connect_pins $inst $inputs
  connect_pins $inst $outputs
  lappend ::new_cells $inst
}

# A new register is the scan twin of its synthesised cell, clocked from the
# leaf of the register beside it and enabled from that register's scan
# enable net, so that it shares its clock, gate and edge
proc eco_register {name master reference inputs outputs} {
  regsub {__} $master {__s} scan_master
  set inst [odb::dbInst_create $::block [$::db findMaster $scan_master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $scan_master"
  }
  set beside [$::block findInst $reference]
  if {$beside eq "NULL"} {
    error "eco: no register $reference"
  }
  connect_pins $inst $inputs
  connect_pins $inst $outputs
  set enable [[$beside findITerm SCE] getNet]
  [$inst findITerm SCE] connect $enable
  touch $enable
  lappend ::new_cells $inst
  lappend ::new_registers [list $inst $beside]
}

proc eco_rewire {name pin reference} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set iterm [$inst findITerm $pin]
  set net [net_of $reference]
  if {[$iterm getNet] eq $net} {
    incr ::kept_pins
    return
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lappend ::rewired_pins $iterm
  incr ::rewired
}

set rewired 0
set kept_pins 0
set rewired_pins {}
source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells created, [llength $new_registers] of them registers, $rewired register pins rewired, $kept_pins already on their net"

# Sweep the gates that drive nothing now, walking back from the nets that
# lost a load
set removed {}
set candidates [dict keys $touched_nets]
while {[llength $candidates]} {
  set next_candidates {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $start_dead [$inst getName]] || [sequential $inst] || ![drives_nothing $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net ne "NULL" && ![$input_net isSpecial]} {
          touch $input_net
          lappend next_candidates [$input_net getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set candidates [lsort -unique $next_candidates]
}
set empty_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr empty_nets
  }
}
puts "eco: [llength $removed] cells swept, $empty_nets empty nets removed"
set handle [open $result_dir/removed_cells.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle

# Stop here when only the edited netlist is wanted, for a quick proof
if {[setting ECO_NETLIST_ONLY ""] ne ""} {
  foreach pair $new_registers {
    lassign $pair inst beside
    [$inst findITerm SCD] connect [[$beside findITerm SCD] getNet]
  }
  write_verilog $::env(ECO_NETLIST_ONLY)
  exit
}

# Find the registers that each new gate feeds, walking back from every
# rewired register pin through new gates
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set anchors [dict create]
foreach iterm $rewired_pins {
  set location [[$iterm getInst] getLocation]
  set pending [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver_pin [$net getITerms] {
      set driver [$driver_pin getInst]
      if {![$driver_pin isOutputSignal] || ![dict exists $new_names [$driver getName]]} {
        continue
      }
      dict lappend anchors [$driver getName] $location
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

# Place each new gate at the middle of the registers that it feeds. The
# middle of all its connections took the copied adder of the dwell's sum
# across the die, where configuration nets reach, and left wires of 0.7 pF
# on it (setup -9.2 ns before repair).
set anchored 0
foreach inst $new_cells {
  if {![dict exists $anchors [$inst getName]]} {
    continue
  }
  set points [dict get $anchors [$inst getName]]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $inst setPlacementStatus PLACED
  incr anchored
}
puts "eco: $anchored of [llength $new_cells] new cells placed at the middle of the registers that they feed"

# Place any other new cell on the cell nearest to the mean of the cells
# that it connects to, a register on the register whose clock it takes
set dbu [$block getDbUnitsPerMicron]
foreach pass {1 2 3} {
  foreach inst $new_cells {
    if {[dict exists $anchors [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([lsearch -exact $new_cells $neighbour] >= 0 && $pass == 1)} {
          continue
        }
        if {[[$neighbour getMaster] getType] ne "CORE"} {
          continue
        }
        lappend points [$neighbour getLocation]
      }
    }
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set best [lindex $points 0]
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
        set best $point
      }
    }
    $inst setLocation {*}$best
    $inst setPlacementStatus PLACED
  }
}
foreach pair $new_registers {
  lassign $pair inst beside
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
}

# Put each new cell that stands inside a fence into the fence's group
proc join_new_cells {cells} {
  set joined 0
  foreach region [$::block getRegions] {
    set group [$::block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      foreach inst $cells {
        if {[$inst getGroup] ne "NULL"} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "eco: $joined new cells joined the group of their fence"
}

# Legalize the new cells
join_new_cells $new_cells
set_placement_padding -masters $padding_masters -left 1 -right 1
detailed_placement
check_placement
set_placement_padding -masters $padding_masters -left 0 -right 0

# Stitch each new register into the chain of the register beside it, right
# after it, and rewrite the chain table
set table_in [open $::env(ECO_CHAINS_IN)]
gets $table_in header
set chains [dict create]
set clocks [dict create]
while {[gets $table_in line] >= 0} {
  lassign [split $line "\t"] chain position name clock
  dict lappend chains $chain $name
  dict set clocks $chain $clock
}
close $table_in

proc scan_input_of {chain index names} {
  if {$index + 1 < [llength $names]} {
    return [[$::block findInst [lindex $names [expr {$index + 1}]]] findITerm SCD]
  }
  set port [$::block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
      }
    }
  }
  error "eco: scan_out\[$chain\] has no buffer to take the chain from"
}

foreach pair $new_registers {
  lassign $pair inst beside
  set found 0
  dict for {chain names} $chains {
    set index [lsearch -exact $names [$beside getName]]
    if {$index < 0} {
      continue
    }
    while {$index + 1 < [llength $names] && [lindex $names [expr {$index + 1}]] in [lmap item $new_registers {[lindex $item 0] getName}]} {
      incr index
    }
    set next [scan_input_of $chain $index $names]
    set chain_net [$next getNet]
    [$inst findITerm SCD] connect $chain_net
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $output
    }
    $next disconnect
    $next connect $output
    touch $chain_net
    touch $output
    dict set chains $chain [linsert $names [expr {$index + 1}] [$inst getName]]
    puts "eco: [$inst getName] stitched into chain $chain after [lindex $names $index]"
    set found 1
    break
  }
  if {!$found} {
    error "eco: [$beside getName] is in no chain"
  }
}
set table_out [open $result_dir/scan_chains.tsv w]
puts $table_out $header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $table_out "$chain\t$position\t$name\t[dict get $clocks $chain]"
    incr position
  }
}
close $table_out

# Repair slew, load and timing of what changed, with the start cells and
# the nets that the ECO left alone kept as they are, then legalize the new
# cells, fill the rows and route every touched net again
proc repair_and_route {round} {
  global block start_status touched_nets new_cells eco_limit_margin eco_hold_margin padding_masters
  global filler_masters antenna_margin report_dir
  remove_fill_cells
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  set before [llength [$block getInsts]]
  repair_design {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""] -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -setup -hold -skip_pin_swap -setup_margin 0.05 -hold_margin $eco_hold_margin
  set repair_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
      lappend repair_cells $inst
    }
  }
  puts "eco: round $round, [expr {[llength [$block getInsts]] - $before}] cells added by repair"
  join_new_cells $repair_cells
  set_placement_padding -masters $padding_masters -left 1 -right 1
  detailed_placement
  check_placement
  foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }

  # Fill the rows before routing, so that the router sees the decaps
  set_placement_padding -masters $padding_masters -left 0 -right 0
  filler_placement $filler_masters

  set rerouted 0
  dict for {name -} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: round $round, $rerouted nets to route again"
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/functional_eco_drc_$round.rpt -verbose 1

  # Repair antennas on the rerouted nets and route again
  foreach pass {1 2 3} {
    set antennas [check_antennas -report_file $report_dir/functional_eco_antenna_${round}_$pass.rpt]
    puts "eco: round $round, antenna pass $pass, $antennas nets"
    if {$antennas == 0} {
      break
    }
    remove_fill_cells
    global_route -start_incremental
    repair_antennas -iterations 5 -ratio_margin $antenna_margin
    foreach inst [$block getInsts] {
      if {![dict exists $start_status [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          touch [$iterm getNet]
        }
      }
    }
    set diodes {}
    foreach inst [$block getInsts] {
      if {![dict exists $start_status [$inst getName]] && [$inst getGroup] eq "NULL"} {
        lappend diodes $inst
      }
    }
    join_new_cells $diodes
    set_placement_padding -masters $padding_masters -left 1 -right 1
    detailed_placement
    set_placement_padding -masters $padding_masters -left 0 -right 0
    filler_placement $filler_masters
    global_connect
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
      -output_drc $report_dir/functional_eco_drc_${round}_$pass.rpt -verbose 1
  }
  check_placement
}

# Take out the fill cells by name, since the decaps count as cells
proc remove_fill_cells {} {
  foreach inst [$::block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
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

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] match value
  return $value
}

repair_and_route 0

# Repair again on the extracted wires, metal fill included, until nothing is
# left. The fill's coupling took a new path of r46's ECO from +0.11 to
# -0.10 ns in the router's view, so every round is judged after fill. Fill
# stays off met5, which belongs to the chip.
fill_rules_without $platform_dir/fill.json $result_dir/fill.json met5
set clean 0
foreach round {1 2 3 4} {
  density_fill -rules $result_dir/fill.json
  extract_corners $report_dir
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  set antennas [check_antennas]
  set limit_misses [limit_misses]
  puts [format "eco: before round %d, setup %.3f ns, hold %.3f ns, %d antenna nets, %d slew and load misses" \
    $round $setup_slack $hold_slack $antennas $limit_misses]
  report_checks -path_delay max -group_path_count 2 -fields {cap slew fanout} -digits 3
  if {$setup_slack >= 0 && $hold_slack >= 0 && $antennas == 0 && $limit_misses == 0} {
    set clean 1
    break
  }
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
  }
  global_route -start_incremental
  repair_and_route $round
}
if {![llength [$block getFills]]} {
  density_fill -rules $result_dir/fill.json
}

# Fill the freed sites
filler_placement $filler_masters
swap_decaps_beside $padding_masters
global_connect
check_placement

# Check the slew at every clock leaf that gained a sink
extract_corners $report_dir
foreach pair $new_registers {
  lassign $pair inst beside
  report_slews [get_pins [list [$inst getName]/CLK]]
  report_slews [get_pins [list [$beside getName]/CLK]]
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

unlock_start
write_db $result_dir/functional_eco.odb
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
file copy -force $sram_lef $final_dir
if {!$clean} {
  puts "eco: FAIL, misses left after the last round"
  exit 1
}
