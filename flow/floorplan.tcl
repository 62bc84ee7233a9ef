# Floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

# Area of a cell once its flop is swapped for the scan twin
proc scan_area {master} {
  set name [$master getName]
  if {[regexp {__df} $name]} {
    set master [[ord::get_db] findMaster [regsub {__df} $name {__sdf}]]
  }
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Measure cells as they will be after the scan swap
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  if {[regexp {__s?e?df} [$master getName]]} {
    incr flop_count
  }
  set cell_area [expr {$cell_area + [scan_area $master]}]
}
puts [format "floorplan: %d flops, scan-inserted cell area %.0f um2" $flop_count $cell_area]

# Macro sides
set macro_lef [[ord::get_db] findMaster $macro_master]
set macro_short [expr {[$macro_lef getHeight] / double($dbu)}]
set macro_long [expr {[$macro_lef getWidth] / double($dbu)}]

# Orientation of a macro from the side that its port 0 faces and the end
# that holds its port-0 address and clock pins
proc orientation {port0 pin_end} {
  return [dict get {
    east,bottom R90 east,top MYR90 west,top R270 west,bottom MXR90
    south,west R0 south,east MY north,west MX north,east R180
  } $port0,$pin_end]
}

# Lay out a row of macros, channels and gaps between x0 and x1
proc row_layout {items x0 x1 width_of} {
  global channel_least macro_halo
  set fixed 0.0
  set least 0.0
  set weights 0.0
  foreach {item side} [row_items $items] {
    switch $item {
      channel {
        set least [expr {$least + [dict get $channel_least $side]}]
        set weights [expr {$weights + [channel_weight $side]}]
      }
      gap { set fixed [expr {$fixed + 2 * $macro_halo}] }
      default { set fixed [expr {$fixed + [$width_of $side]}] }
    }
  }
  set spare [expr {$x1 - $x0 - $fixed - $least}]
  set x $x0
  set placed {}
  foreach {item side} [row_items $items] {
    switch $item {
      channel {
        set width [expr {[dict get $channel_least $side] + $spare * [channel_weight $side] / $weights}]
        lappend placed [list channel $side $x [expr {$x + $width}]]
      }
      gap {
        set width [expr {2 * $macro_halo}]
      }
      default {
        set width [$width_of $side]
        lappend placed [list $item $side $x [expr {$x + $width}]]
      }
    }
    set x [expr {$x + $width}]
  }
  return [list $spare $placed]
}

# Share of the spare width that a channel takes: in proportion to its least
# width, except a spacer between macros
proc channel_weight {kind} {
  if {$kind eq "space"} {
    return 0.0
  }
  return [dict get $::channel_least $kind]
}

# Pairs of item and side: a channel's side is its kind, a gap has none
proc row_items {items} {
  set pairs {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    set item [lindex $items $i]
    if {$item eq "gap"} {
      lappend pairs gap {}
    } else {
      incr i
      lappend pairs $item [lindex $items $i]
    }
  }
  return $pairs
}

proc turned_width {side} {
  return $::macro_short
}

proc unturned_width {side} {
  return $::macro_long
}

# Snap to the placement site grid
proc on_site {x} {
  return [expr {round($x / $::site_width) * $::site_width}]
}

# Lowest position at or above a height whose top edge, a side higher, lies
# 1.0 to 1.5 um above a gcell line
proc aligned_above {y side} {
  set offset [expr {fmod($y + $side, $::gcell)}]
  if {$offset < 1.0} {
    set y [expr {$y + 1.0 - $offset}]
  } elseif {$offset > 1.5} {
    set y [expr {$y + $::gcell - $offset + 1.0}]
  }
  return [expr {ceil($y * 200 - 1e-6) / 200.0}]
}

# Lay out the floorplan for a core height
proc floorplan_layout {core_height} {
  global core_margin_x core_margin_y aspect_ratio site_width macro_short macro_long
  global macro_halo corridor_band macro_rows gcell mouth_width middle_slot corridor_row edge_gap
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set core_width [expr {floor(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width) * $site_width}]
  set x0 $core_margin_x
  set y0 $core_margin_y
  set x1 [expr {$x0 + $core_width}]
  set y1 [expr {$y0 + $core_height}]
  set layout [dict create core [list $x0 $y0 $x1 $y1] \
    die [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]] feasible 1]

  # Heights in whole gcells from the core origin keep its offset, so that
  # every turned macro's top edge lies 1.26 um above a gcell line; the north
  # tier's top edge lies 0.8 to 1.5 um above a gcell line below the core edge
  # less its routing gap
  if {$corridor_row eq "south"} {
    set south_bottom [expr {$y0 + $corridor_band}]
  } else {
    set south_bottom [expr {$y0 + $edge_gap}]
  }
  set top [expr {$y1 - $edge_gap}]
  set offset [expr {fmod($top, $gcell)}]
  if {$offset > 1.5} {
    set top_edge [expr {$top - ($offset - 1.45)}]
  } elseif {$offset < 0.8} {
    set top_edge [expr {$top - $offset - $gcell + 1.45}]
  } else {
    set top_edge $top
  }
  set north_bottom [expr {round(($top_edge - $macro_long) * 200) / 200.0}]
  set south_top [expr {$south_bottom + $macro_long}]
  set band_bottom [expr {$south_top + $macro_halo}]
  set band_top [expr {$north_bottom - $macro_halo}]
  if {$corridor_row eq "south"} {
    set middle_bottom [aligned_above [expr {($band_bottom + $band_top - $macro_short) / 2.0}] $macro_short]
    dict set layout corridor [list $y0 [expr {$south_bottom - $macro_halo}]]
  } else {
    set middle_bottom [aligned_above [expr {$south_top + $corridor_band}] $macro_short]
    dict set layout corridor [list $band_bottom [expr {$middle_bottom - $macro_halo}]]
  }
  if {$middle_bottom - $band_bottom < $macro_halo + $middle_slot ||
      $band_top - $middle_bottom - $macro_short < $macro_halo + $middle_slot} {
    dict set layout feasible 0
  }
  dict set layout band [list $band_bottom $band_top]

  # routing gaps between the tiers and the die edge, where the macros' pins
  # on their outer ends are wired
  set gaps {}
  if {$edge_gap > 0} {
    if {$corridor_row ne "south"} {
      lappend gaps [list $x0 $y0 $x1 $south_bottom]
    }
    lappend gaps [list $x0 [expr {$north_bottom + $macro_long}] $x1 $y1]
  }
  dict set layout gaps $gaps

  set macros {}
  set channels {}
  foreach {row bottom top} [list \
      south $south_bottom $south_top \
      north $north_bottom [expr {$north_bottom + $macro_long}] \
      middle $middle_bottom [expr {$middle_bottom + $macro_short}]] {
    set width_of [expr {$row eq "middle" ? "unturned_width" : "turned_width"}]
    lassign [row_layout [dict get $macro_rows $row] $x0 $x1 $width_of] spare placed
    if {$spare < -1e-6} {
      dict set layout feasible 0
    }
    dict set layout spare $row $spare
    foreach entry $placed {
      lassign $entry name side left right
      if {$name eq "channel"} {
        lappend channels [list $row $side [on_site $left] $bottom [on_site $right] $top]
        continue
      }
      if {$row eq "middle"} {
        lassign [split $side _] port0 pin_end
      } else {
        set port0 $side
        set pin_end [expr {$row eq "south" ? "top" : "bottom"}]
      }
      set left [on_site $left]
      set right [expr {$left + [$width_of $side]}]
      dict set macros $name [list [list $left $bottom $right $top] [orientation $port0 $pin_end] $row $port0]
    }
  }

  # halos, clipped to the core
  set keepouts {}
  dict for {name macro} $macros {
    lappend keepouts [clip_box [grow_box [lindex $macro 0] $macro_halo] [list $x0 $y0 $x1 $y1]]
  }

  # soft blockages at the tier channels' mouths on the middle band
  set mouths {}
  foreach channel $channels {
    lassign $channel row kind left bottom right top
    if {$row eq "south"} {
      lappend mouths [list $left $top $right [expr {$top + $mouth_width}]]
    } elseif {$row eq "north"} {
      lappend mouths [list $left [expr {$bottom - $mouth_width}] $right $bottom]
    }
  }
  dict set layout macros $macros
  dict set layout channels $channels
  dict set layout halos $keepouts
  dict set layout mouths $mouths
  return $layout
}

proc grow_box {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc clip_box {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

# Area of a union of boxes, on the grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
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

proc placeable_area {layout} {
  lassign [dict get $layout core] x0 y0 x1 y1
  set boxes [concat [dict get $layout halos] [dict get $layout gaps]]
  dict for {name macro} [dict get $layout macros] {
    lappend boxes [lindex $macro 0]
  }
  return [expr {($x1 - $x0) * ($y1 - $y0) - [union_area $boxes]}]
}

# Add the buffers that timing-driven global placement inserts, so that the
# utilization holds at first placement
set placed_area [expr {$cell_area * (1.0 + $placement_growth)}]
puts [format "floorplan: %.0f um2 of cells expected at first placement" $placed_area]

# Take the smallest core, in whole rows, whose utilization at first
# placement is at most the target and whose rows and channels fit
set rows [expr {int(floor((2 * $macro_long + $macro_short + $corridor_band) / $row_height))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set layout [floorplan_layout $core_height]
  if {[dict get $layout feasible] && $placed_area / [placeable_area $layout] <= $utilization_target} {
    break
  }
  incr rows
}
lassign [dict get $layout die] - - die_width die_height
set die_area [expr {$die_width * $die_height}]
set placeable [placeable_area $layout]
puts [format "floorplan: candidate %s, die %.2f x %.2f um, %.3f mm2; placeable %.0f um2; utilization %.1f%%" \
  $floorplan_candidate $die_width $die_height [expr {$die_area / 1e6}] $placeable [expr {100.0 * $placed_area / $placeable}]]
lassign [dict get $layout band] band_bottom band_top
puts [format "floorplan: corridor %.1f um, middle band %.1f um, spare width south %.1f, north %.1f, middle %.1f um" \
  [expr {[lindex [dict get $layout corridor] 1] - [lindex [dict get $layout corridor] 0]}] [expr {$band_top - $band_bottom}] [dict get $layout spare south] [dict get $layout spare north] \
  [dict get $layout spare middle]]
foreach channel [dict get $layout channels] {
  lassign $channel row kind left bottom right top
  puts [format "floorplan: %-6s channel %-6s %.1f um wide at x %.1f" $row $kind [expr {$right - $left}] $left]
}
if {$die_area > $die_area_limit} {
  puts [format "floorplan: die area %.0f um2 exceeds the allotment of %.0f um2" $die_area $die_area_limit]
}

# Create die, core and rows
initialize_floorplan -site unithd \
  -die_area [dict get $layout die] \
  -core_area [dict get $layout core]

# Create routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place macros by slot
set macro_insts [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {get_full_name $cell}]
dict for {name slot} [dict get $layout macros] {
  set matches [lsearch -all -inline -glob $macro_insts "${name}?u_macro"]
  if {[llength $matches] != 1} {
    error "floorplan: [llength $matches] macros match slot $name"
  }
  lassign $slot box orientation
  lassign $box x y
  place_macro -macro_name [lindex $matches 0] -location [list $x $y] -orientation $orientation -exact
  [$block findInst [lindex $matches 0]] setPlacementStatus FIRM
  puts [format "floorplan: %-24s %-5s at %.3f %.3f" [lindex $matches 0] $orientation $x $y]
}
if {[llength $macro_insts] != [dict size [dict get $layout macros]]} {
  error "floorplan: [llength $macro_insts] macros in the netlist, [dict size [dict get $layout macros]] slots"
}

# Block the halos and the routing gaps at the die edge
foreach box [concat [dict get $layout halos] [dict get $layout gaps]] {
  create_blockage -region $box
}

# Keep the global placer out of the mouths of the tier channels, where the
# wiring of the macros fans out into the middle band
foreach box [dict get $layout mouths] {
  create_blockage -region $box -soft
}

# Remove rows under macros, halos and routing gaps, then insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach gap [dict get $layout gaps] {
  lassign [lmap value $gap {expr {round($value * $dbu)}}] gx0 gy0 gx1 gy1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $gy0 && [$box yMin] < $gy1} {
      odb::dbRow_destroy $row
    }
  }
}
tapcell -tapcell_master $tap_master -distance $tap_distance

# Place pins by edge
lassign [dict get $layout core] x0 y0 x1 y1
lassign [dict get $layout corridor] corridor_bottom corridor_top
foreach channel [dict get $layout channels] {
  lassign $channel row kind left bottom right top
  if {$kind eq "axi"} {
    set axi_left [expr {$left + $macro_halo}]
    set axi_right [expr {$right - $macro_halo}]
  }
  if {$kind eq "pins"} {
    set south_left $left
    set south_right $right
  }
}
if {![info exists south_left]} {
  set south_left [expr {$x0 + (1.0 - $south_pin_span) / 2 * ($x1 - $x0)}]
  set south_right [expr {$x1 - (1.0 - $south_pin_span) / 2 * ($x1 - $x0)}]
}
set edge_ranges [dict create \
  west [list left $corridor_bottom $corridor_top] \
  east [list right $corridor_bottom $corridor_top] \
  north [list top $axi_left $axi_right] \
  south [list bottom $south_left $south_right]]
foreach {edge patterns} $pin_edges {
  lassign [dict get $edge_ranges $edge] side low high
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      if {[get_full_name $port] ne $clock_port} {
        lappend ports $port
      }
    }
  }
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $side $low $high]
}

# Place the clk pin on the west edge, on the met3 track nearest the middle
# of the upper slot, where the clock trunk starts. The slot runs the whole
# width above the middle row and opens into every north channel and every
# opening of the middle row, and the centre of the clk sinks lies near its
# height (1,097 um of 2,168 on r46's placement).
set middle_top 0.0
set north_bottom [lindex [dict get $layout die] 3]
dict for {name slot} [dict get $layout macros] {
  lassign $slot box orientation row
  if {$row eq "middle"} {
    set middle_top [expr {max($middle_top, [lindex $box 3])}]
  } elseif {$row eq "north"} {
    set north_bottom [expr {min($north_bottom, [lindex $box 1])}]
  }
}
set clock_pin_y [expr {0.34 + round((($middle_top + $north_bottom) / 2.0 - 0.34) / 0.68) * 0.68}]
place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list 0.0 $clock_pin_y] \
  -pin_size {0.8 0.3} -force_to_die_boundary
puts [format "floorplan: %s pin at y %.2f um, between the middle row at %.2f and the north tier at %.2f" \
  $clock_port $clock_pin_y $middle_top $north_bottom]

# Keep each chain's scan input and output side by side, in chain order from
# west to east, so that the stitch can give chain N the ports of index N
set scan_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names [get_ports $scan_pins]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

# Fence the pass-through stages in the corridor band
set cell_names [lmap cell [get_cells -hierarchical *] {get_full_name $cell}]
set region_bottom $corridor_bottom
set region_top $corridor_top
foreach {pattern fraction} $stage_regions {
  set members [lsearch -all -inline -glob $cell_names $pattern]
  if {[llength $members] == 0} {
    error "floorplan: no instance matches $pattern"
  }
  set area 0.0
  foreach name $members {
    set area [expr {$area + [scan_area [[$block findInst $name] getMaster]]}]
  }
  set width [expr {ceil($area / $region_fill / ($region_top - $region_bottom) / $site_width) * $site_width}]
  set middle [expr {round($fraction * $die_width / $site_width) * $site_width}]
  set left [expr {$middle - $width / 2.0}]
  set region_name [string map {? _ * {}} $pattern]
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round(($left + $width) * $dbu)}] [expr {round($region_top * $dbu)}]
  set group [odb::dbGroup_create $region $region_name]
  foreach name $members {
    $group addInst [$block findInst $name]
  }
  puts [format "floorplan: region %s, %d cells of %.0f um2 in %.2f x %.2f um at x %.2f" \
    $region_name [llength $members] $area $width [expr {$region_top - $region_bottom}] $left]
}

write_db $result_dir/1_floorplan.odb
