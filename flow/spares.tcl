# Spare cells

# Cut the placeable core into rectangles. The core less the macros and the
# hard blockages is sliced at their lower and upper edges, and slices of the
# same span are stacked into one rectangle: the corridor band, the slots, the
# tier channels and the middle band's logic. Partial and soft blockages are
# placeable.
proc spare_logic_rectangles {block} {
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density > 0 && $density < 100)} {
      continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Slice at every obstacle edge inside the core
  set edges [list $y0 $y1]
  foreach obstacle $obstacles {
    foreach y [list [lindex $obstacle 1] [lindex $obstacle 3]] {
      if {$y > $y0 && $y < $y1} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]

  set open [dict create]
  set rectangles {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set bottom [lindex $edges $i]
    set top [lindex $edges [expr {$i + 1}]]

    # Free spans of this slice
    set spans [list [list $x0 $x1]]
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 >= $top || $oy1 <= $bottom} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$ox1 <= $a || $ox0 >= $b} {
          lappend cut $span
          continue
        }
        if {$ox0 > $a} {
          lappend cut [list $a $ox0]
        }
        if {$ox1 < $b} {
          lappend cut [list $ox1 $b]
        }
      }
      set spans $cut
    }

    # Stack each span on an open rectangle of the same span, close the rest
    set next [dict create]
    foreach span $spans {
      set start $bottom
      if {[dict exists $open $span]} {
        set start [dict get $open $span]
        dict unset open $span
      }
      dict set next $span $start
    }
    dict for {span start} $open {
      lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $bottom]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $y1]
  }

  # Keep rectangles wide enough for a group, in microns, from south to north
  set dbu [$block getDbUnitsPerMicron]
  set kept {}
  foreach rectangle [lsort -integer -index 1 [lsort -integer -index 0 $rectangles]] {
    lassign [lmap value $rectangle {expr {$value / double($dbu)}}] rx0 ry0 rx1 ry1
    if {$rx1 - $rx0 >= $::spare_least_width && $ry1 - $ry0 >= $::spare_least_width} {
      lappend kept [list $rx0 $ry0 $rx1 $ry1]
    }
  }
  return $kept
}

# Tiles of the spare grid, one group each. A rectangle of area A is cut into
# at least ceil(A / spare_tile_area) tiles of equal size, as near square as
# its shape allows, so that every tile holds at most that area of logic.
proc spare_tiles {block} {
  set tiles {}
  foreach rectangle [spare_logic_rectangles $block] {
    lassign $rectangle x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set count [expr {int(ceil($width * $height / $::spare_tile_area - 1e-9))}]
    set rows [expr {max(1, min($count, round(sqrt($count * $height / $width))))}]
    set columns [expr {int(ceil(double($count) / $rows))}]
    set tile_width [expr {$width / $columns}]
    set tile_height [expr {$height / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend tiles [list [expr {$x0 + $column * $tile_width}] [expr {$y0 + $row * $tile_height}] \
          [expr {$x0 + ($column + 1) * $tile_width}] [expr {$y0 + ($row + 1) * $tile_height}]]
      }
    }
  }
  return $tiles
}

# Spare instances by group number
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] - group]} {
      dict lappend groups $group $inst
    }
  }
  return [lsort -integer -stride 2 -index 0 $groups]
}

# Centre of the box around a group's cells, in microns
proc spare_centre {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [lmap inst $insts {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

# Add one group at the centre of every tile. All inputs go to the low output
# of the group's tie cell, the flop's clock pin goes on the clock port's net
# so that the tree builder clocks it, and every output stays open. The flop's
# reset is tied low with its data, so it holds 0 from power-up.
proc insert_spares {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $::spare_clock] getNet]
  set tie_master [$db findMaster $::spare_tie]

  # Find the row orientation and the site grid
  set first_row [lindex [$block getRows] 0]
  set site [$first_row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set row_orient [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] - row_y
    if {![dict exists $row_orient $row_y]} {
      dict set row_orient $row_y [$row getOrient]
    }
  }

  set tiles [spare_tiles $block]
  set group 0
  set area 0.0
  set count 0
  foreach tile $tiles {
    incr group
    lassign $tile x0 y0 x1 y1

    # Make the tie cell, its net and the gates and flop on it
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm LO] connect $low
    set insts [list $tie]
    foreach {kind master_name number} $::spare_group {
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
        lappend insts $inst
      }
    }

    # Keep the resizer off every cell but the flop, which the tree builder
    # must reconnect (ODB-0370 on a dont_touch sink). An ECO that takes a
    # spare must clear dont_touch on the cell and its tie net first.
    $low setDoNotTouch 1
    foreach inst $insts {
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }

    # Pack the cells into rows around the tile centre; the tie cell counts
    # its padding of one site on each side
    set lines {}
    set line {}
    set width 0
    foreach inst $insts {
      set cell_width [[$inst getMaster] getWidth]
      if {[$inst getMaster] eq $tie_master} {
        incr cell_width [expr {2 * $site_width}]
      }
      if {$width > 0 && $width + $cell_width > $::spare_cluster_width * $dbu} {
        lappend lines [list $width $line]
        set line {}
        set width 0
      }
      lappend line $inst
      incr width $cell_width
    }
    lappend lines [list $width $line]

    # Place the rows on the site grid
    set centre_x [expr {($x0 + $x1) / 2.0 * $dbu}]
    set centre_y [expr {($y0 + $y1) / 2.0 * $dbu}]
    set bottom [expr {[$core yMin] + round(($centre_y - [llength $lines] * $row_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    foreach entry $lines {
      lassign $entry line_width line
      set x [expr {[$core xMin] + round(($centre_x - $line_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
      set orient [expr {[dict exists $row_orient $bottom] ? [dict get $row_orient $bottom] : "R0"}]
      foreach inst $line {
        if {[$inst getMaster] eq $tie_master} {
          incr x $site_width
        }
        $inst setOrient $orient
        $inst setLocation $x $bottom
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {[$inst getMaster] eq $tie_master} {
          incr x $site_width
        }
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        incr count
      }
      incr bottom $row_height
    }
  }
  global_connect
  puts [format "spares: %d groups, %d cells, %.0f um2" $group $count $area]
}

# Table of the groups: centre in microns and cells
proc write_spare_table {path} {
  set block [ord::get_db_block]
  set table [open $path w]
  puts $table "group\tx_um\ty_um\tcells"
  dict for {group insts} [spare_groups $block] {
    lassign [spare_centre $insts] x y
    set cells [lmap inst $insts {regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}}]
    puts $table [format "%d\t%.2f\t%.2f\t%s" $group $x $y [join [lsort $cells] " "]]
  }
  close $table
  puts "spares: table of [dict size [spare_groups $block]] groups in $path"
}

# Write the table of a saved database when run on its own
if {[info exists ::env(SPARE_DB)]} {
  source [file join [file dirname [info script]] config.tcl]
  read_db $::env(SPARE_DB)
  write_spare_table $::env(SPARE_TABLE)
}
