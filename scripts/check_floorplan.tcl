# Floorplan and scan check

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]

set database $::env(CHECK_DB)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

# A routed database gets the placed checks; its wires' top layer is left to
# the sign-off routing check
set routed [expr {$stage eq "routed"}]
if {$routed} {
  set stage placed
}
puts "check: $database at stage $stage"
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  puts "  MISS $message"
  incr ::misses
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc rect {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
  return [rect [$object getBBox]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

# Union area of boxes on the grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Die and core
puts "check: die"
lassign [rect [$block getDieArea]] - - die_width die_height
set die_area [expr {$die_width * $die_height}]
puts [format "  die %.2f x %.2f um, %.4f mm2, aspect %.3f" $die_width $die_height [expr {$die_area / 1e6}] [expr {$die_width / $die_height}]]
if {abs($die_width / $die_height - $aspect_ratio) > 0.01} {
  miss [format "die aspect %.3f, not %.2f" [expr {$die_width / $die_height}] $aspect_ratio]
}
foreach limit [list $die_area_limit $die_area_goal] {
  if {$die_area > $limit} {
    miss [format "die area %.0f um2 over %.0f um2" $die_area $limit]
  }
}
set core [rect [$block getCoreArea]]
lassign $core cx0 cy0 cx1 cy1

# Macros by slot
puts "check: macros"
set macros [dict create]
set cells {}
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$inst getName] $inst
  } elseif {[$master getName] eq $tap_master} {
    incr taps
  } elseif {![string match *__fill_* [$master getName]] && ![string match *__decap_* [$master getName]]} {
    lappend cells $inst
  }
}
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_short [microns [$macro_master_db getHeight]]
set macro_long [microns [$macro_master_db getWidth]]

# Side that port 0 faces, and the end with its address pins, by orientation
set port0_side {R90 east MYR90 east R270 west MXR90 west R0 south MY south MX north R180 north}
set pin_end {R90 bottom MYR90 top R270 top MXR90 bottom R0 west MY east MX west R180 east}
set opposite {east west west east north south south north}

# Slots of the floorplan: each tier's macros with the side of port 0, and
# the middle row's with port 0 and the pin end
set slots [dict create]
foreach {row items} $macro_rows {
  for {set i 0} {$i < [llength $items]} {incr i} {
    set item [lindex $items $i]
    if {$item eq "gap"} {
      continue
    }
    incr i
    if {$item eq "channel"} {
      continue
    }
    set side [lindex $items $i]
    if {$row eq "middle"} {
      lassign [split $side _] port0 end
    } else {
      set port0 $side
      set end [expr {$row eq "south" ? "top" : "bottom"}]
    }
    dict set slots $item [list $row $port0 $end]
  }
}

# Box of the given depth in front of one side of a box
proc front {box side depth} {
  lassign $box x0 y0 x1 y1
  switch $side {
    east { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    west { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
  }
}

set macro_boxes {}
set macro_by_name [dict create]
dict for {name slot} $slots {
  set matches [lsearch -all -inline -glob [dict keys $macros] "${name}?u_macro"]
  if {[llength $matches] != 1} {
    miss "slot $name holds [llength $matches] macros"
    continue
  }
  set inst [dict get $macros [lindex $matches 0]]
  set box [box_of $inst]
  lappend macro_boxes $box
  dict set macro_by_name $name $box
  lassign $box x0 y0 x1 y1
  lassign $slot row port0 end
  set orient [$inst getOrient]
  puts [format "  %-18s %-5s at %9.3f %9.3f, %s row, port 0 %s" [$inst getName] $orient $x0 $y0 $row $port0]
  if {![dict exists $port0_side $orient] || [dict get $port0_side $orient] ne $port0 || [dict get $pin_end $orient] ne $end} {
    miss "[$inst getName] is $orient, not with port 0 $port0 and its pins at the $end end"
  }
  set turned [expr {$orient in {R90 R270 MXR90 MYR90}}]
  if {$turned != ($row ne "middle")} {
    miss "[$inst getName] is $orient in the $row row"
  }
  set offset [expr {fmod($y1, $gcell)}]
  if {$offset < 0.8 || $offset > 1.5} {
    miss [format "%s top edge %.2f um above a gcell line" [$inst getName] $offset]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
if {[dict size $macros] != [llength $macro_boxes]} {
  miss "[dict size $macros] macros, [llength $macro_boxes] in slots"
}

# Every used port side faces a channel of at least 60 um inside the core,
# never the die edge or another macro
set used_sides 0
dict for {name box} $macro_by_name {
  lassign [dict get $slots $name] row port0 end
  set sides [list $port0]
  if {$name in $dual_port_macros} {
    lappend sides [dict get $opposite $port0]
  }
  foreach side $sides {
    lassign [front $box $side 60.0] fx0 fy0 fx1 fy1
    if {$fx0 < $cx0 - 1e-3 || $fy0 < $cy0 - 1e-3 || $fx1 > $cx1 + 1e-3 || $fy1 > $cy1 + 1e-3} {
      miss "$name has a port facing the die edge on its $side side"
    }
    dict for {other other_box} $macro_by_name {
      if {$other ne $name && [overlap [list $fx0 $fy0 $fx1 $fy1] $other_box]} {
        miss "$name faces $other within 60 um on its $side side"
      }
    }
    incr used_sides
  }
}
puts "  $used_sides used port sides face a channel"

# Macros stand at least two halos apart
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
    lassign [lindex $macro_boxes $i] ax0 ay0 ax1 ay1
    lassign [lindex $macro_boxes $j] bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$gap < 2 * $macro_halo - 1e-3} {
      miss [format "macros %d and %d only %.1f um apart" $i $j $gap]
    }
  }
}

# Keep-outs: halos, routing-only gaps and regions
puts "check: keep-outs"
set blockages {}
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
    continue
  }
  lappend blockages [rect [$blockage getBBox]]
}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set halo [list [expr {max($x0 - $macro_halo, $cx0)}] [expr {max($y0 - $macro_halo, $cy0)}] \
    [expr {min($x1 + $macro_halo, $cx1)}] [expr {min($y1 + $macro_halo, $cy1)}]]
  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    lassign $halo hx0 hy0 hx1 hy1
    if {$bx0 <= $hx0 + 1e-3 && $by0 <= $hy0 + 1e-3 && $bx1 >= $hx1 - 1e-3 && $by1 >= $hy1 - 1e-3} {
      set covered 1
    }
  }
  if {!$covered} {
    miss [format "no %.0f um halo blockage around the macro at %.1f %.1f" $macro_halo $x0 $y0]
  }
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
    continue
  }
  set box [box_of $inst]
  foreach blockage [concat $macro_boxes $blockages] {
    if {[overlap $box $blockage]} {
      if {$intruders < 5 && $stage ne "first"} {
        miss "[$inst getName] lies in a keep-out"
      }
      incr intruders
      break
    }
  }
}
# Global placement is not legal yet, so keep-outs are judged once it is
if {$intruders && $stage ne "first"} {
  miss "$intruders cells in keep-outs"
}
puts "  [llength $blockages] hard and $partial partial blockages, [expr {[llength $cells] - $intruders}] of [llength $cells] cells clear of them and of the macros"

# Utilization at first placement
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placeable [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area [concat $macro_boxes $blockages]]}]
set utilization [expr {$cell_area / $placeable}]
puts [format "  cells %.0f um2 (taps and fill excluded), placeable %.0f um2, utilization %.1f%%" \
  $cell_area $placeable [expr {100 * $utilization}]]

if {$stage eq "first" && abs($utilization - $utilization_target) > $utilization_tolerance + 1e-9} {
  miss [format "utilization %.1f%%, outside %.0f%% plus or minus %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

# Region density
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set region_box [rect [lindex $boxes 0]]
  lassign $region_box rx0 ry0 rx1 ry1
  set area 0.0
  set members 0
  foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 >= $rx0 - 1e-3 && $x1 <= $rx1 + 1e-3 && $y0 >= $ry0 - 1e-3 && $y1 <= $ry1 + 1e-3} {
      set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      if {![$inst isPlaced] || ![overlap [box_of $inst] $region_box]} {
        miss "[$inst getName] lies outside region [$region getName]"
      }
    }
  }
  set density [expr {$area / (($rx1 - $rx0) * ($ry1 - $ry0))}]
  puts [format "  region %s: %d members, %.2f x %.2f um at x %.1f, density %.1f%%" [$region getName] \
    $members [expr {$rx1 - $rx0}] [expr {$ry1 - $ry0}] $rx0 [expr {100 * $density}]]
  if {$density > $region_density_limit} {
    miss [format "region %s density %.1f%% over %.0f%%" [$region getName] [expr {100 * $density}] [expr {100 * $region_density_limit}]]
  }
}
set region_names [lmap region [$block getRegions] {$region getName}]
foreach {pattern fraction} $stage_regions {
  if {[string map {? _ * {}} $pattern] ni $region_names} {
    miss "no region for $pattern"
  }
}

# Pins by edge
puts "check: pins"
if {$corridor_row eq "south"} {
  set corridor_bottom $cy0
  set corridor_top [expr {$cy0 + $corridor_band - $macro_halo}]
} else {
  set corridor_bottom $cy1
  set corridor_top $cy1
  dict for {name box} $macro_by_name {
    lassign [dict get $slots $name] row
    if {$row eq "south"} {
      set corridor_bottom [expr {min($corridor_bottom, [lindex $box 3] + $macro_halo)}]
    } elseif {$row eq "middle"} {
      set corridor_top [expr {min($corridor_top, [lindex $box 1] - $macro_halo)}]
    }
  }
}
puts [format "  corridor from %.1f to %.1f um" $corridor_bottom $corridor_top]
if {$corridor_top - $corridor_bottom < 100.0} {
  miss [format "corridor only %.1f um tall" [expr {$corridor_top - $corridor_bottom}]]
}

# The clk pin stands in the slot between the middle row and the north tier
set slot_bottom 0.0
set slot_top $die_height
dict for {name box} $macro_by_name {
  lassign [dict get $slots $name] row
  if {$row eq "middle"} {
    set slot_bottom [expr {max($slot_bottom, [lindex $box 3] + $macro_halo)}]
  } elseif {$row eq "north"} {
    set slot_top [expr {min($slot_top, [lindex $box 1] - $macro_halo)}]
  }
}
set counted 0
foreach {edge patterns} $pin_edges {
  foreach pattern $patterns {
    set ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]
    if {[llength $ports] == 0} {
      miss "no port matches $pattern"
    }
    set wrong 0
    foreach name $ports {
      set bterm [$block findBTerm $name]
      set pin [lindex [$bterm getBPins] 0]
      if {$pin eq ""} {
        miss "$name has no pin"
        continue
      }
      set box [lindex [$pin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      lassign [rect $box] x0 y0 x1 y1
      set side ""
      if {$x0 <= 1e-3} { set side west }
      if {$x1 >= $die_width - 1e-3} { set side east }
      if {$y0 <= 1e-3} { set side south }
      if {$y1 >= $die_height - 1e-3} { set side north }
      set inside 1
      if {$name eq $clock_port} {
        if {$y0 < $slot_bottom || $y1 > $slot_top} {
          set inside 0
        }
      } elseif {$side in {west east} && ($y0 < $corridor_bottom - 1.0 || $y1 > $corridor_top + 1.0)} {
        set inside 0
      }
      set expected [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
      if {$side ne $edge || !$inside || $layer ne $expected} {
        if {$name eq $clock_port && $side eq $edge && $layer eq $expected} {
          miss [format "%s at y %.2f to %.2f um, outside the slot from %.2f to %.2f um" $name $y0 $y1 $slot_bottom $slot_top]
        } elseif {$wrong < 3} {
          miss "$name on the $side edge on $layer, not the $edge edge on $expected"
        }
        incr wrong
      }
      incr counted
    }
    if {$wrong} {
      miss "$wrong ports of $pattern misplaced"
    }
  }
}
set signal_ports [llength [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
if {$counted != $signal_ports} {
  miss "[expr {$signal_ports - $counted}] ports are in no edge group"
}
puts "  $counted ports checked"

# Routing layers
puts "check: layers"
if {$signal_layers ne "met1-met4" || [lindex $grid_layers end] ne "met5"} {
  miss "signals on $signal_layers and grid on $grid_layers, not met1-met4 and met5"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    set layers {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] > 0 && [lsearch $layers met5] < 0} {
      miss "[$net getName] has no met5 straps"
    }
    puts "  [$net getName] on [join $layers { }]"
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL" && !$routed} {
      foreach box [$wire getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
          miss "[$net getName] is routed on met5"
          break
        }
      }
    }
  }
}

# Scan chains
if {$stage eq "placed"} {
  puts "check: scan chains"

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }

  proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK_N]
    }
    for {set depth 0} {$depth < 100} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return ""
      }
      set next [$driver getInst]
      set iterm [$next findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$next findITerm A]
      }
      if {$iterm eq "NULL"} {
        return ""
      }
    }
    return ""
  }

  set chained [dict create]
  set chain_clocks [dict create]
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] - index]} {
      continue
    }
    incr chain_count
    set flops {}
    set net [$bterm getNet]
    set reached ""
    set inversions 0
    for {set step 0} {$step < 100000} {incr step} {
      if {$net eq "NULL"} {
        break
      }
      set ports [lmap port [$net getBTerms] {$port getName}]
      set input [lsearch -inline -glob $ports scan_in*]
      if {$input ne ""} {
        set reached $input
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
        set net [[$inst findITerm SCD] getNet]
      } elseif {[regexp {__(clk)?(buf|dlygate|dlybuf|dlymetal)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[regexp {__(clk)?inv} [[$inst getMaster] getName]]} {
        incr inversions
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    set clocks [lsort -unique [lmap inst $flops {clock_of $inst}]]
    set last [lindex $flops 0]
    set last_name [expr {$last eq "" ? "none" : [$last getName]}]
    puts [format "  scan_out\[%s\] from %s: %d flops on %s" $index $reached [llength $flops] [join $clocks ,]]
    if {$reached eq ""} {
      miss "scan_out\[$index\] leads to no scan input"
    } elseif {$reached ne "scan_in\[$index\]"} {
      miss "scan_out\[$index\] leads to $reached"
    }
    dict set chain_clocks $index $clocks
    if {$inversions % 2} {
      miss "scan_out\[$index\] chain passes $inversions inverters"
    }
    if {[llength $flops] > $scan_chain_limit} {
      miss "scan_out\[$index\] chain holds [llength $flops] flops, over $scan_chain_limit"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $scan_clocks} {
      miss "scan_out\[$index\] chain mixes or lacks clocks: $clocks"
    }
    if {$last ne "" && [string match $sync_first_stage $last_name]} {
      miss "scan_out\[$index\] chain ends on synchroniser stage $last_name"
    }
    foreach inst $flops {
      if {[dict exists $chained [$inst getName]]} {
        miss "[$inst getName] sits in two chains"
      }
      dict set chained [$inst getName] 1
    }
  }
  if {$chain_count != $scan_chain_count} {
    miss "$chain_count chains, not $scan_chain_count"
  }

  # Chains of each clock hold the ports after those of the clocks before it
  set rank 0
  for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $chain_clocks $index]} {
      continue
    }
    set clock_rank [lsearch $scan_clocks [lindex [dict get $chain_clocks $index] 0]]
    if {$clock_rank < $rank} {
      miss "scan_out\[$index\] chain on [lindex $scan_clocks $clock_rank] follows chains of [lindex $scan_clocks $rank]"
    }
    set rank [expr {max($rank, $clock_rank)}]
  }
  set unchained 0
  set total 0
  set spare_flops {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {__(s?e?df|dl[xr])} $name]} {
      if {[regexp {^spare_\d+_} [$inst getName]]} {
        lappend spare_flops [$inst getName]
        continue
      }
      incr total
      if {![dict exists $chained [$inst getName]]} {
        if {$unchained < 3} {
          miss "[$inst getName] ($name) is on no chain"
        }
        incr unchained
      }
    }
  }
  puts "  [dict size $chained] of $total flops on $chain_count chains"
  if {[llength $spare_flops]} {
    puts "  [llength $spare_flops] spare flops kept off the chains ([lindex $spare_flops 0] and others)"
  }
  if {$unchained} {
    miss "$unchained flops on no chain"
  }
}

# Spare cells
if {$stage eq "placed"} {
  puts "check: spare cells"
  set groups [spare_groups $block]
  set tiles [spare_tiles $block]

  # One group for each tile of the grid, and one per 200 x 200 um of
  # placeable logic at least
  set least [expr {int(ceil($placeable / $spare_tile_area - 1e-9))}]
  puts [format "  %d groups, %d tiles, at least %d for %.0f um2 of placeable logic" \
    [dict size $groups] [llength $tiles] $least $placeable]
  if {[dict size $groups] != [llength $tiles] || [dict size $groups] < $least} {
    miss "[dict size $groups] spare groups, not [llength $tiles] (at least $least)"
  }

  # Every group holds the planned cells
  set planned [list $spare_tie]
  foreach {kind master number} $spare_group {
    lappend planned {*}[lrepeat $number $master]
  }
  set planned [lsort $planned]
  set centres [dict create]
  dict for {group insts} $groups {
    dict set centres $group [spare_centre $insts]
    set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
    if {$masters ne $planned} {
      miss "spare group $group holds [llength $masters] cells, not the [llength $planned] planned"
    }
  }

  # Every tile holds a group centre
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    set found 0
    dict for {group centre} $centres {
      lassign $centre x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      miss [format "no spare group in the tile %.1f %.1f to %.1f %.1f" $x0 $y0 $x1 $y1]
    }
  }

  # Reach: placeable logic on a 10 um grid against the nearest group centre
  set reach 0.0
  set farthest {}
  foreach rectangle [spare_logic_rectangles $block] {
    lassign $rectangle x0 y0 x1 y1
    for {set x [expr {$x0 + 5.0}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
      for {set y [expr {$y0 + 5.0}]} {$y < $y1} {set y [expr {$y + 10.0}]} {
        set nearest 1e9
        dict for {group centre} $centres {
          set distance [expr {max(abs($x - [lindex $centre 0]), abs($y - [lindex $centre 1]))}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $reach} {
          set reach $nearest
          set farthest [list $x $y]
        }
      }
    }
  }
  puts [format "  farthest placeable logic %.1f um from a group, at %.0f %.0f" $reach {*}$farthest]
  if {$reach > $spare_reach} {
    miss [format "placeable logic at %.0f %.0f lies %.1f um from the nearest spare group, over %.0f um" \
      {*}$farthest $reach $spare_reach]
  }

  # Inputs on the group's tie cell, outputs open, gates dont_touch, and the
  # flop free and clocked
  set flops 0
  dict for {group insts} $groups {
    foreach inst $insts {
      set name [$inst getName]
      set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
      set is_tie [expr {[[$inst getMaster] getName] eq $spare_tie}]
      if {$is_flop} {
        incr flops
        if {[$inst isDoNotTouch]} {
          miss "spare flop $name is dont_touch"
        }
        set clock [clock_of $inst]
        if {$clock ne $spare_clock} {
          miss "spare flop $name is clocked by '$clock', not $spare_clock"
        }
      } elseif {![$inst isDoNotTouch]} {
        miss "spare cell $name is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin $name/[$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          set drivers {}
          if {$net ne "NULL"} {
            set drivers [lmap driver [$net getITerms] {
              expr {[$driver isOutputSignal] ? [[$driver getInst] getName] : [continue]}}]
            lappend drivers {*}[lmap port [$net getBTerms] {$port getName}]
          }
          if {$drivers ne [list spare_${group}_tie]} {
            miss "spare input $pin is not tied to spare_${group}_tie (driven by [expr {$drivers eq {} ? "nothing" : $drivers}])"
          }
        } elseif {!$is_tie && $net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          if {$loads > 0} {
            miss "spare output $pin is not open ($loads loads)"
          }
        }
      }
    }
  }
  puts "  [dict size $groups] groups with $flops flops checked for ties, open outputs and dont_touch"
}

if {$misses} {
  puts "check: FAIL, $misses misses"
  exit 1
}
puts "check: PASS"
exit 0
