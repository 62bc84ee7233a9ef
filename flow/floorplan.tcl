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

# Lay out the walls for a core height
proc wall_layout {core_height} {
  global core_margin_x core_margin_y aspect_ratio site_width macro_short macro_long
  global macro_halo corridor_gap wall_channel strip_channel macro_slots gcell mouth_width
  set die_height [expr {$core_height + 2 * $core_margin_y}]
  set core_width [expr {floor(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width) * $site_width}]
  set x0 $core_margin_x
  set y0 $core_margin_y
  set x1 [expr {$x0 + $core_width}]
  set y1 [expr {$y0 + $core_height}]
  set center [expr {($x0 + $x1) / 2.0}]

  # The top row sits up to a gcell below the core edge, inside its halo, so
  # that its top edge lies 0.8 to 1.5 um above a gcell line like the others.
  set offset [expr {fmod($y1, $gcell)}]
  if {$offset > 1.5} {
    set top_edge [expr {$y1 - ($offset - 1.45)}]
  } elseif {$offset < 0.8} {
    set top_edge [expr {$y1 - $offset - $gcell + 1.45}]
  } else {
    set top_edge $y1
  }
  set rows [dict create \
    bottom $y0 \
    middle [expr {$y0 + $macro_long + $corridor_gap}] \
    top [expr {round(($top_edge - $macro_long) * 200) / 200.0}]]

  # The center-facing edges of the inner columns and both sides of the strip
  # buffers, 99 gcells long, lie on gcell lines, so that the gcells beside
  # them keep all their tracks.
  set columns [dict create \
    west_outer $x0 \
    west_inner [expr {ceil(($x0 + 2 * $macro_short + $wall_channel) / $gcell) * $gcell - $macro_short}] \
    east_inner [expr {floor(($x1 - 2 * $macro_short - $wall_channel) / $gcell) * $gcell}] \
    east_outer [expr {$x1 - $macro_short}] \
    strip [expr {floor(($center - $macro_long / 2.0) / $gcell) * $gcell}]]

  # strip buffers unturned in the center, stacked clear of the corridor with
  # their port-0 sides facing each other across the strip channel
  set corridor_top [expr {$y0 + $macro_long + $corridor_gap}]
  set lower [aligned_above [expr {$corridor_top + $macro_halo}] $macro_short]
  dict set rows strip_lower $lower
  dict set rows strip_upper [aligned_above [expr {$lower + $macro_short + $strip_channel}] $macro_short]
  set layout [dict create core [list $x0 $y0 $x1 $y1] \
    die [list 0 0 [expr {$x1 + $core_margin_x}] [expr {$y1 + $core_margin_y}]]]

  # macros and their halos
  set macros {}
  set keepouts {}
  foreach {name column row orientation} $macro_slots {
    set x [expr {round([dict get $columns $column] * 200) / 200.0}]
    set y [expr {round([dict get $rows $row] * 200) / 200.0}]
    if {$orientation in {R90 R270 MXR90 MYR90}} {
      set box [list $x $y [expr {$x + $macro_short}] [expr {$y + $macro_long}]]
    } else {
      set box [list $x $y [expr {$x + $macro_long}] [expr {$y + $macro_short}]]
    }
    dict set macros $name [list $box $orientation]
    lappend keepouts [clip_box [grow_box $box $macro_halo] [list $x0 $y0 $x1 $y1]]
  }

  # routing-only gaps across every wall column
  set gaps {}
  foreach column {west_outer west_inner east_inner east_outer} {
    set x [dict get $columns $column]
    foreach {lower upper} {bottom middle middle top} {
      set bottom [expr {[dict get $rows $lower] + $macro_long}]
      set top [dict get $rows $upper]
      lappend gaps [list $x $bottom [expr {$x + $macro_short}] $top]
    }
  }

  # wall channels, kept for the wrapper registers
  set channels {}
  foreach {left right} [list \
      [expr {[dict get $columns west_outer] + $macro_short}] [dict get $columns west_inner] \
      [expr {[dict get $columns east_inner] + $macro_short}] [dict get $columns east_outer]] {
    lappend channels [list [expr {$left + $macro_halo}] $y0 [expr {$right - $macro_halo}] $y1]
  }
  dict set layout channels $channels

  # mouths of the gaps on the center side of each wall
  set mouths {}
  set west_edge [expr {[dict get $columns west_inner] + $macro_short + $macro_halo}]
  set east_edge [expr {[dict get $columns east_inner] - $macro_halo}]
  foreach {lower upper} {bottom middle middle top} {
    set bottom [expr {[dict get $rows $lower] + $macro_long}]
    set top [dict get $rows $upper]
    lappend mouths [list $west_edge $bottom [expr {$west_edge + $mouth_width}] $top]
    lappend mouths [list [expr {$east_edge - $mouth_width}] $bottom $east_edge $top]
  }

  # mouths of the strip channel at both ends
  set strip_left [dict get $columns strip]
  set strip_right [expr {$strip_left + $macro_long}]
  set strip_bottom [expr {[dict get $rows strip_lower] + $macro_short}]
  set strip_top [dict get $rows strip_upper]
  lappend mouths [list [expr {$strip_left - $mouth_width}] $strip_bottom $strip_left $strip_top]
  lappend mouths [list $strip_right $strip_bottom [expr {$strip_right + $mouth_width}] $strip_top]
  dict set layout mouths $mouths
  dict set layout macros $macros
  dict set layout halos $keepouts
  dict set layout gaps $gaps
  set corridor_bottom [expr {$y0 + $macro_long}]
  dict set layout corridor [list $corridor_bottom [expr {$corridor_bottom + $corridor_gap}]]
  dict set layout upper_gap [expr {[dict get $rows top] - [dict get $rows middle] - $macro_long}]
  return $layout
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
  set blocked [union_area [concat [dict get $layout halos] [dict get $layout gaps]]]
  return [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
}

# Grow the core in whole rows until the upper gap keeps its budget and the
# target utilization holds; the height goes to the upper gap, so the
# corridor keeps its size.
set rows [expr {int(ceil((3 * $macro_long + $corridor_gap + $upper_gap) / $row_height))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set layout [wall_layout $core_height]
  set gap [expr {[dict get $layout upper_gap]}]
  if {$gap >= $upper_gap - 1e-6 && $cell_area / [placeable_area $layout] <= $utilization_target} {
    break
  }
  incr rows
}
lassign [dict get $layout die] - - die_width die_height
set die_area [expr {$die_width * $die_height}]
set placeable [placeable_area $layout]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2; placeable %.0f um2; utilization %.1f%%" \
  $die_width $die_height [expr {$die_area / 1e6}] $placeable [expr {100.0 * $cell_area / $placeable}]]
puts [format "floorplan: corridor %.1f um, upper gap %.1f um, wall channel %.1f um, strip channel %.1f um" \
  $corridor_gap [dict get $layout upper_gap] $wall_channel $strip_channel]
if {$die_area > $die_area_limit} {
  puts [format "floorplan: die area %.0f um2 exceeds the allotment of %.0f um2 at %.0f%% utilization" \
    $die_area $die_area_limit [expr {100 * $utilization_target}]]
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

# Block halos and wall gaps
foreach box [concat [dict get $layout halos] [dict get $layout gaps]] {
  create_blockage -region $box
}

# Keep the global placer out of the mouths of the wall gaps and of the strip
# channel, where the wiring that crosses a wall or the center fans out
foreach box [dict get $layout mouths] {
  create_blockage -region $box -soft
}

# Remove rows under macros and the routing-only gaps, then insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach gap [dict get $layout gaps] {
  lassign [lmap value $gap {expr {round($value * $dbu)}}] gx0 gy0 gx1 gy1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $gx0 || [$box xMin] >= $gx1 || [$box yMax] <= $gy0 || [$box yMin] >= $gy1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {($gx0 - [$box xMin]) / $step}]
    set right_start [expr {[$box xMin] + int(ceil(($gx1 - [$box xMin]) / double($step))) * $step}]
    set right_sites [expr {([$box xMax] - $right_start) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $step
    }
  }
}
tapcell -tapcell_master $tap_master -distance $tap_distance

# Place pins by edge
lassign [dict get $layout core] x0 y0 x1 y1
lassign [dict get $layout corridor] corridor_bottom corridor_top
set center_left [expr {[lindex [dict get [dict get $layout macros] u_src0] 0 2] + $macro_halo}]
set center_right [expr {[lindex [dict get [dict get $layout macros] u_acc0] 0 0] - $macro_halo}]
set edge_ranges [dict create \
  west [list left $corridor_bottom $corridor_top] \
  east [list right $corridor_bottom $corridor_top] \
  north [list top $center_left $center_right] \
  south [list bottom $center_left $center_right]]
foreach {edge patterns} $pin_edges {
  lassign [dict get $edge_ranges $edge] side low high
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $side $low $high]
}

# Keep each chain's scan input and output side by side, in chain order from
# west to east, so that the stitch can give chain N the ports of index N
set scan_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -group -order -pin_names [get_ports $scan_pins]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks

# Fence the wrapper registers that face each wall channel, of port 0 of the
# outer macros and port 1 of the inner ones, and the wall's shared buses, and
# keep other logic out: the channels carry every net that crosses a wall, and
# logic there crowds the mouths of the gaps.
set cell_names [lmap cell [get_cells -hierarchical *] {get_full_name $cell}]
foreach box [dict get $layout channels] wall {west east} {
  set members [lsearch -all -inline -glob $cell_names "u_ref_wall_${wall}?*"]
  foreach {name column row orientation} $macro_slots {
    if {$column eq "${wall}_outer"} {
      lappend members {*}[lsearch -all -inline -glob $cell_names "${name}?p*"]
    } elseif {$column eq "${wall}_inner"} {
      lappend members {*}[lsearch -all -inline -glob $cell_names "${name}?p1_*"]
    }
  }
  set region_name ${wall}_channel
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType EXCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  odb::dbBox_create $region $bx0 $by0 $bx1 $by1
  set group [odb::dbGroup_create $region $region_name]
  set area 0.0
  foreach name $members {
    set inst [$block findInst $name]
    $group addInst $inst
    set area [expr {$area + [scan_area [$inst getMaster]]}]
  }
  puts [format "floorplan: region %s, %d wrapper and bus cells of %.0f um2 in %.2f x %.2f um" \
    $region_name [llength $members] $area [expr {($bx1 - $bx0) / double($dbu)}] [expr {($by1 - $by0) / double($dbu)}]]
}

# Fence the pass-through stages on the corridor
set region_bottom [expr {$corridor_bottom + $macro_halo}]
set region_top [expr {$corridor_top - $macro_halo}]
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
