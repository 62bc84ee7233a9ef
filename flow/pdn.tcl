# Power grid

set stage_input 1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Connect cells and macros to the supplies
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Find the rotated macros and their supply rings, which run horizontally on
# met4 along the lower and upper edge of each; the regular straps cross the
# vertical rings of the unrotated ones
set macro_names [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {get_full_name $cell}]
set core_bottom [expr {[[$block getCoreArea] yMin] / 1000.0}]
set pair_offset [expr {$strap_width + 1.8}]
set pair_straps {}
set single_straps {}
foreach name $macro_names {
  set inst [$block findInst $name]
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  set bottom [expr {[[$inst getBBox] yMin] / 1000.0}]
  foreach offset $macro_ring_power {
    lappend pair_straps [expr {$bottom + $offset - $pair_offset}]
  }
  foreach offset $macro_ring_ground {
    set position [expr {$bottom + $offset}]
    if {[lsearch -real $pair_straps $position] < 0} {
      lappend single_straps $position
    }
  }
}
set pair_straps [lsort -real -unique $pair_straps]
set single_straps [lsort -real -unique $single_straps]
set ring_straps $single_straps
foreach position $pair_straps {
  lappend ring_straps $position [expr {$position + $pair_offset}]
}

# Build the core grid, fed from its met5 straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch_met4 -offset [expr {$strap_pitch_met4 / 4}]

# Lay the regular met5 straps as ground and power pairs, each pair left out
# where it would crowd a ring strap
set core_top [expr {[[$block getCoreArea] yMax] / 1000.0}]
set clearance [expr {$strap_width + 2.0}]
set half_pitch [expr {$strap_pitch_met5 / 2}]
set skipped 0
for {set position [expr {$core_bottom + $half_pitch / 2}]} {$position + $half_pitch < $core_top} \
    {set position [expr {$position + $strap_pitch_met5}]} {
  set crowded 0
  foreach strap $ring_straps {
    if {abs($strap - $position) < $clearance || abs($strap - $position - $half_pitch) < $clearance} {
      set crowded 1
    }
  }
  if {$crowded} {
    incr skipped
    continue
  }
  add_pdn_stripe -grid core -layer met5 -width $strap_width -starts_with GROUND \
    -offset [expr {$position - $core_bottom}] -spacing [expr {$half_pitch - $strap_width}] \
    -pitch $strap_pitch_met5 -number_of_straps 1
}
puts "grid: $skipped regular strap pairs left out beside the macro rings"

# Lay met5 straps over every ring segment, across the whole core. Power
# straps are drawn as the upper half of a ground and power pair, because a
# lone power strap was dropped from the grid, so the upper ring gets an
# extra ground strap below its pair.
foreach position $pair_straps {
  add_pdn_stripe -grid core -layer met5 -width $strap_width -starts_with GROUND \
    -offset [expr {$position - $core_bottom}] -spacing [expr {$pair_offset - $strap_width}] \
    -pitch $strap_pitch_met5 -number_of_straps 1
}
foreach position $single_straps {
  add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $ground_net \
    -offset [expr {$position - $core_bottom}] -pitch $strap_pitch_met5 -number_of_straps 1
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macro rings to the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Check both nets
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $result_dir/2_grid.odb
