# Clock trunk and taps of clk

# Macro boxes in um, grouped into rows by their lower edge, from south to north
proc clock_macro_rows {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set rows {}
  foreach box [lsort -real -index 1 $boxes] {
    set last [lindex $rows end]
    if {[llength $rows] && abs([lindex $last 0] - [lindex $box 1]) < 1.0} {
      lset rows end 1 [expr {max([lindex $last 1], [lindex $box 3])}]
      lset rows end 2 [lsort -real -index 0 [concat [lindex $last 2] [list $box]]]
    } else {
      lappend rows [list [lindex $box 1] [lindex $box 3] [list $box]]
    }
  }
  if {[llength $rows] != 3} {
    error "clock: [llength $rows] macro rows found, the trunk needs a south tier, a middle row and a north tier"
  }
  return $rows
}

# Placeable x intervals between the macros of a row and beside the core edges
proc clock_openings {row core_x0 core_x1} {
  global macro_halo clock_opening_least
  set openings {}
  set left $core_x0
  foreach box [concat [lindex $row 2] [list [list $core_x1 0 $core_x1 0]]] {
    set right [expr {[lindex $box 0] >= $core_x1 ? $core_x1 : [lindex $box 0] - $macro_halo}]
    if {$right - $left >= $clock_opening_least} {
      lappend openings [list $left $right]
    }
    set left [expr {[lindex $box 2] + $macro_halo}]
  }
  return $openings
}

# Put a trunk cell into a group of its own that has no region. The step
# that adds new cells to the fences moves a clock driver whose loads all
# stand in one fence to their middle, and so moved a trunk repeater by
# 1.4 mm; it leaves cells that are in a group alone. A clock gate leaves
# the fence of its module for the trunk's site.
proc clock_group_add {inst} {
  set block [ord::get_db_block]
  set group [$block findGroup clock_trunk]
  if {$group eq "NULL"} {
    set group [odb::dbGroup_create $block clock_trunk]
  }
  set old [$inst getGroup]
  if {$old ne "NULL" && $old ne ""} {
    $old removeInst $inst
  }
  $group addInst $inst
}

# Create a buffer of the given master at a place in um, driven by a net.
# Its output net takes another name, because a netlist may not give a cell
# and a net one name.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  clock_group_add $inst
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc clock_iterm_point {iterm} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Whether an L-shaped route between two points, either way round, stays
# clear of every macro
proc clock_reachable {ax ay bx by boxes} {
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    set clear 1
    foreach box $boxes {
      lassign $box mx0 my0 mx1 my1
      foreach {px py qx qy} [list $ax $ay $cx $cy $cx $cy $bx $by] {
        if {max($px, $qx) > $mx0 && min($px, $qx) < $mx1 && max($py, $qy) > $my0 && min($py, $qy) < $my1} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        break
      }
    }
    if {$clear} {
      return 1
    }
  }
  return 0
}

# Polylines of the trunk, each with the path and point it starts from: an
# express run from the pin to the middle of the upper slot, the spine along
# the upper slot both ways from there, a riser into each north channel,
# a drop through each opening of the middle row to the lower slot, from
# there a feed down each south channel into the corridor, and runs along
# the lower slot and the corridor
proc clock_trunk_paths {} {
  global clock_tap_depth clock_tap_pitch macro_halo clock_express_share
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / $dbu}]
  set y0 [expr {[$core yMin] / $dbu}]
  set x1 [expr {[$core xMax] / $dbu}]
  lassign [clock_macro_rows] south middle north
  set spine_y [expr {([lindex $middle 1] + [lindex $north 0]) / 2.0}]
  set lower_y [expr {([lindex $south 1] + [lindex $middle 0]) / 2.0}]
  set corridor_y [expr {($y0 + [lindex $south 0] - $macro_halo) / 2.0}]
  set end_x [expr {$x1 - $clock_tap_pitch / 2.0}]

  set centres {}
  foreach row [list $north $middle $south] {
    lappend centres [lmap opening [clock_openings $row $x0 $x1] {
      expr {([lindex $opening 0] + [lindex $opening 1]) / 2.0}
    }]
  }
  lassign $centres risers drops feeds

  # The pin drives an express run without taps along the upper slot to the
  # spine's middle, from where the spine runs both ways. With taps along the
  # whole spine from the west pin, each stage of the way east also drove the
  # taps and branches beside it, and the far east reached its sinks after 3
  # ns of trunk at the slow corner.
  set middle_x [expr {$x0 + $clock_express_share * ($x1 - $x0)}]
  set paths [list [list express {} [list [list $x0 $spine_y] [list $middle_x $spine_y]]] \
    [list spine [list express $middle_x $spine_y] [list [list $middle_x $spine_y] [list $end_x $spine_y]]] \
    [list spine [list express $middle_x $spine_y] [list [list $middle_x $spine_y] [list $x0 $spine_y]]]]
  set riser_top [expr {[lindex $north 0] + $clock_tap_depth * ([lindex $north 1] - [lindex $north 0])}]
  foreach x $risers {
    lappend paths [list riser [list spine $x $spine_y] [list [list $x $spine_y] [list $x $riser_top]]]
  }
  foreach x $drops {
    lappend paths [list drop [list spine $x $spine_y] [list [list $x $spine_y] [list $x $lower_y]]]
  }

  # Each feed leaves the drop nearest to it; the last one runs on along the
  # lower slot towards the east edge
  set feeds [lsort -real $feeds]
  for {set i 0} {$i < [llength $feeds]} {incr i} {
    set x [lindex $feeds $i]
    set nearest [lindex [lsort -real -index 1 [lmap drop $drops {list $drop [expr {abs($drop - $x)}]}]] 0 0]
    lappend paths [list feed [list drop $nearest $lower_y] \
      [list [list $nearest $lower_y] [list $x $lower_y] [list $x $corridor_y]]]
    if {$i == [llength $feeds] - 1 && $end_x - $x > $clock_tap_pitch} {
      lappend paths [list lower [list feed $x $lower_y] [list [list $x $lower_y] [list $end_x $lower_y]]]
    }
    set west [expr {$i == 0 ? $x0 + $clock_tap_pitch / 2.0 : ($x + [lindex $feeds [expr {$i - 1}]]) / 2.0}]
    set east [expr {$i == [llength $feeds] - 1 ? $end_x : ($x + [lindex $feeds [expr {$i + 1}]]) / 2.0}]
    foreach end [list $west $east] {
      if {abs($end - $x) > $clock_tap_pitch / 2.0} {
        lappend paths [list run [list feed $x $corridor_y] [list [list $x $corridor_y] [list $end $corridor_y]]]
      }
    }
  }
  return $paths
}

# Lay the trunk paths out as a tree of points at most a step apart, rooted
# at the pin end of the spine. Fills the arrays node_x, node_y, node_parent,
# node_arc (wire length from the root) and node_kind, and returns the
# points that are tap sites: one every tap pitch along each path and its end
proc clock_trunk_graph {} {
  global node_x node_y node_parent node_arc node_kind clock_tap_pitch
  array unset node_x
  array unset node_y
  array unset node_parent
  array unset node_arc
  array unset node_kind
  set step 20.0
  set count 0
  set sites {}
  foreach path [clock_trunk_paths] {
    lassign $path kind attach points
    if {$attach eq ""} {
      lassign [lindex $points 0] x y
      set node_x($count) $x
      set node_y($count) $y
      set node_parent($count) -1
      set node_arc($count) 0.0
      set node_kind($count) $kind
      set previous $count
      incr count
    } else {
      lassign $attach attach_kind ax ay
      set previous -1
      set best $step
      for {set id 0} {$id < $count} {incr id} {
        set distance [expr {abs($node_x($id) - $ax) + abs($node_y($id) - $ay)}]
        if {$node_kind($id) eq $attach_kind && $distance <= $best} {
          set previous $id
          set best $distance
        }
      }
      if {$previous < 0} {
        error "clock: no trunk point at $attach"
      }
    }
    set along 0.0
    set next_site $clock_tap_pitch
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      set length [expr {abs($bx - $ax) + abs($by - $ay)}]
      set pieces [expr {max(1, int(ceil($length / $step)))}]
      for {set k 1} {$k <= $pieces} {incr k} {
        set node_x($count) [expr {$ax + ($bx - $ax) * $k / double($pieces)}]
        set node_y($count) [expr {$ay + ($by - $ay) * $k / double($pieces)}]
        set node_parent($count) $previous
        set node_arc($count) [expr {$node_arc($previous) + $length / $pieces}]
        set node_kind($count) $kind
        set along [expr {$along + $length / $pieces}]
        if {$kind ne "express" && ($along >= $next_site - 1e-6 || ($i == [llength $points] - 1 && $k == $pieces))} {
          lappend sites $count
          set next_site [expr {$next_site + $clock_tap_pitch}]
        }
        set previous $count
        incr count
      }
    }
  }
  return $sites
}

# Points at which a trunk net is cut by a new repeater, for the loads of one
# clock domain. The domain's net runs from its root along the tree to each
# load; a point gets a repeater where the wire and the pins below it, up to
# the next repeaters, would exceed the stage load. Loads are pairs of a
# point and its input capacitance as a length of wire. Returns the points
# of the domain and the cut points.
proc clock_stage_points {root loads} {
  global node_parent node_arc clock_stage_wire clock_repeater_wire
  set pins [dict create]
  set needed [dict create $root 1]
  foreach {id wire} $loads {
    dict set pins $id [expr {([dict exists $pins $id] ? [dict get $pins $id] : 0.0) + $wire}]
    for {set n $id} {$n >= 0 && ![dict exists $needed $n]} {set n $node_parent($n)} {
      dict set needed $n 1
    }
  }
  set kids [dict create]
  foreach id [dict keys $needed] {
    if {$id != $root} {
      dict lappend kids $node_parent($id) $id
    }
  }

  # From the far end towards the root
  set order [lsort -real -decreasing -command {apply {{a b} {
    expr {$::node_arc($a) < $::node_arc($b) ? -1 : $::node_arc($a) > $::node_arc($b) ? 1 : 0}
  }}} [dict keys $needed]]
  # Cut the branches with the shortest way to their farthest load first,
  # so that the way to the farthest load keeps the fewest stages
  set cut [dict create]
  set wire [dict create]
  set depth [dict create]
  foreach id $order {
    set below {}
    set deepest 0.0
    foreach kid [expr {[dict exists $kids $id] ? [dict get $kids $id] : {}}] {
      set edge [expr {$node_arc($kid) - $node_arc($id)}]
      set way [expr {$edge + [dict get $depth $kid]}]
      set deepest [expr {max($deepest, $way)}]
      lappend below [list $kid [expr {$edge + [dict get $wire $kid]}] [expr {$edge + $clock_repeater_wire}] $way]
    }
    set own [expr {[dict exists $pins $id] ? [dict get $pins $id] : 0.0}]
    set total [expr {$own + [tcl::mathop::+ 0.0 {*}[lmap entry $below {lindex $entry 1}]]}]
    foreach entry [lsort -real -increasing -index 3 $below] {
      if {$total <= $clock_stage_wire} {
        break
      }
      lassign $entry kid load cut_load
      dict set cut $kid 1
      set total [expr {$total - $load + $cut_load}]
    }
    dict set wire $id $total
    dict set depth $id $deepest
  }
  return [list [dict keys $needed] [dict keys $cut]]
}

# Build the repeaters of one domain along the tree: the given cell at its
# root, which its input drives alone, and an inverter at each cut below.
# Returns, for each point of the domain, the net that reaches it and the
# count of inversions from the domain's input, modulo 2.
proc clock_build_domain {root input input_parity loads root_master} {
  global node_parent node_x node_y node_arc clock_repeater clock_trunk_count
  lassign [clock_stage_points $root $loads] needed cuts
  set reach [dict create]
  foreach id [lsort -command {apply {{a b} {
    expr {$::node_arc($a) < $::node_arc($b) ? -1 : $::node_arc($a) > $::node_arc($b) ? 1 : 0}
  }}} $needed] {
    if {$id == $root} {
      set from [list $input $input_parity]
    } else {
      set from [dict get $reach $node_parent($id)]
    }
    if {$id == $root || $id in $cuts} {
      lassign $from net parity
      set master [expr {$id == $root ? $root_master : $clock_repeater}]
      set repeater [clock_buffer clk_trunk_$clock_trunk_count $master $net $node_x($id) $node_y($id)]
      incr clock_trunk_count
      if {[regexp {inv} $master]} {
        set parity [expr {1 - $parity}]
      }
      dict set reach $id [list [clock_output_net $repeater] $parity]
    } else {
      dict set reach $id $from
    }
  }
  return $reach
}

# Taps at a site: a buffer where the net carries the clock true, an
# inverter where it carries it inverted. A group of sinks is halved along
# the longer side of its box while it holds more than the tap load of sinks
# or its box measures more than the tap spread in width and height
# together, so that the tree below each tap stays shallow. Returns the
# taps' nets.
proc clock_taps {reached site members} {
  global clock_tap_buffer clock_tap_inverter clock_tap_least clock_tap_sinks clock_tap_spread clock_tap_count
  global node_x node_y
  lassign $reached net parity
  set master [expr {$parity ? $clock_tap_inverter : $clock_tap_buffer}]
  set pending [list [lmap iterm $members {concat $iterm [clock_iterm_point $iterm]}]]
  set nets {}
  while {[llength $pending]} {
    set points [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set large [expr {[llength $points] > $clock_tap_sinks || $width + $height > $clock_tap_spread}]
    if {$large && [llength $points] >= 2 * $clock_tap_least} {
      set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
      set half [expr {[llength $points] / 2}]
      lappend pending [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]
      continue
    }
    set tap [clock_buffer clk_tap_$clock_tap_count $master $net [expr {$node_x($site) + 3.0}] $node_y($site)]
    incr clock_tap_count
    foreach point $points {
      [lindex $point 0] connect [clock_output_net $tap]
    }
    lappend nets [[clock_output_net $tap] getName]
  }
  return $nets
}

# Sinks of one gate at a site in chunks: a chunk is halved along the
# longer side of its box, as a tap's group is, while it holds more than the
# tap load of sinks or spreads wider than the clone spread, and while each
# half keeps the clone's least count of sinks
proc clock_split {members} {
  global clock_clone_least clock_tap_sinks clock_clone_spread
  set pending [list [lmap iterm $members {concat $iterm [clock_iterm_point $iterm]}]]
  set chunks {}
  while {[llength $pending]} {
    set points [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set large [expr {[llength $points] > $clock_tap_sinks || $width + $height > $clock_clone_spread}]
    if {$large && [llength $points] >= 2 * $clock_clone_least} {
      set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
      set half [expr {[llength $points] / 2}]
      lappend pending [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]
      continue
    }
    lappend chunks [lmap point $points {lindex $point 0}]
  }
  return $chunks
}

# A copy of a clock gate with the same enable and test enable, whose clock
# input is left open and whose output drives a net of its own
proc clock_gate_clone {gate name} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  clock_group_add $clone
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "GCLK"} {
      [$clone findITerm $pin] connect $output
    } elseif {$pin ne "CLK" && [$iterm getNet] ne "NULL"} {
      [$clone findITerm $pin] connect [$iterm getNet]
    }
  }
  return $clone
}

# Build the trunk from the clk port, hang every sink of the port net and of
# each clock gate on it through taps, and return the nets that the tree
# builder is to build: one for each tap, and the output of each clock gate
# that drives its loads itself
proc clock_build_trunk {} {
  global clock_port clock_trunk_count clock_tap_count node_x node_y
  global clock_repeater clock_pin_repeater clock_gate_inverter
  global clock_tap_least clock_tap_sinks clock_tap_spread clock_tap_wire clock_gate_wire clock_clone_spread
  global clock_tap_buffer clock_tap_inverter clock_site_gates
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set port_net [[$block findBTerm $clock_port] getNet]
  set clock_trunk_count 0
  set sites [clock_trunk_graph]

  # Sinks of each domain: the port net's own, and each clock gate's
  set domains [dict create]
  set gates {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *clkp* [[$inst getMaster] getName]]} {
      lappend gates $inst
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          dict lappend domains [$inst getName] $load
        }
      }
    } else {
      dict lappend domains "" $iterm
    }
  }

  # Hang each sink on the nearest site that a route clear of the macros
  # reaches; the macro boxes are shrunk a little so that a pin on the edge
  # does not count as inside
  set boxes {}
  foreach row [clock_macro_rows] {
    foreach box [lindex $row 2] {
      lassign $box mx0 my0 mx1 my1
      lappend boxes [list [expr {$mx0 + 2.0}] [expr {$my0 + 2.0}] [expr {$mx1 - 2.0}] [expr {$my1 - 2.0}]]
    }
  }
  set groups [dict create]
  set kept_small 0
  dict for {domain iterms} $domains {
    set group [dict create]
    foreach iterm $iterms {
      lassign [clock_iterm_point $iterm] x y
      set ranked [lsort -real -index 1 [lmap site $sites {
        list $site [expr {abs($node_x($site) - $x) + abs($node_y($site) - $y)}]
      }]]
      set chosen [lindex $ranked 0 0]
      foreach entry $ranked {
        set site [lindex $entry 0]
        if {[clock_reachable $x $y $node_x($site) $node_y($site) $boxes]} {
          set chosen $site
          break
        }
      }
      dict lappend group $chosen $iterm
    }

    # Move the sinks of a small group to the nearest large group of the
    # domain that their route reaches within the clone spread; a domain
    # with no large group keeps its largest, so that a small gate is not
    # cloned into a few sinks each. A small group with no large group that
    # near keeps a clone of its own at its site. Moved over 900 um, four
    # registers of the peak unit made one clone's net the latest of the
    # whole tree by 0.6 ns, and every other net was padded up to it.
    set large [dict filter $group script {site members} {expr {[llength $members] >= $clock_tap_least}}]
    if {![dict size $large]} {
      set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {site members} $group {list $site [llength $members]}]]] 0]
      set large [dict create $largest [dict get $group $largest]]
    }
    set merged $large
    dict for {site members} $group {
      if {[dict exists $large $site]} {
        continue
      }
      set ranked [lsort -real -index 1 [lmap other [dict keys $large] {
        list $other [expr {abs($node_x($other) - $node_x($site)) + abs($node_y($other) - $node_y($site))}]
      }]]
      set target $site
      foreach entry $ranked {
        lassign $entry other distance
        if {$distance > $clock_clone_spread} {
          break
        }
        if {[clock_reachable $node_x($site) $node_y($site) $node_x($other) $node_y($other) $boxes]} {
          set target $other
          break
        }
      }
      if {$target eq $site} {
        incr kept_small
      }
      dict set merged $target [concat [expr {[dict exists $merged $target] ? [dict get $merged $target] : {}}] $members]
    }
    set group $merged
    dict set groups $domain $group
  }
  puts "clock: $kept_small small sink groups kept at their own sites"

  # Take the sinks off the port net and the gates
  dict for {domain iterms} $domains {
    foreach iterm $iterms {
      $iterm disconnect
    }
  }
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }

  # A cell at the pin drives the root of the port's own domain, which
  # carries every tap and every gate's clones
  set pin_buffer [clock_buffer clk_trunk_$clock_trunk_count $clock_pin_repeater $port_net $node_x(0) $node_y(0)]
  incr clock_trunk_count
  set root_net [clock_output_net $pin_buffer]
  set root_parity [regexp {inv} $clock_pin_repeater]

  # The port's own domain, with its taps and the gates that hang on it
  set free_group [expr {[dict exists $groups ""] ? [dict get $groups ""] : {}}]
  set free_loads {}
  dict for {site members} $free_group {
    lappend free_loads $site [expr {ceil([llength $members] / double($clock_tap_sinks)) * $clock_tap_wire}]
  }

  # Every gate is cloned at each site where its sinks stand, one clone for
  # each tap load of its sinks there, and each clone hangs on the port's
  # own domain at its site as a tap does. The site's gates share one cell
  # in front of them: a small inverter where the trunk carries the clock
  # inverted there, and a tap's buffer or inverter where they are more than
  # the site's gate count; a trunk stage that drove 78 gates and their pads
  # at one site shifted by up to 0.2 ns with each pass of padding. A
  # gate's clock then leads its registers by one leaf tree, as a tap leads
  # its own. A single gate that drove its sinks through a part of the trunk
  # or a tree of its own led them by 1.5 to 3 ns at the slow corner, and
  # the enables of the AXI beat gates, 6.9 to 8.1 ns of logic, then missed
  # setup by up to 0.9 ns. Each clone takes the gate's enable and test
  # enable.
  set clones {}
  foreach gate $gates {
    set name [$gate getName]
    dict for {site members} [dict get $groups $name] {
      foreach chunk [clock_split $members] {
        lappend clones [list $gate $site $chunk]
      }
    }
  }
  set site_clones [dict create]
  foreach clone $clones {
    dict incr site_clones [lindex $clone 1]
  }
  dict for {site count} $site_clones {
    lappend free_loads $site [expr {$count > $clock_site_gates ? $clock_tap_wire : $count * $clock_gate_wire}]
  }
  set reach [clock_build_domain 0 $root_net $root_parity $free_loads $clock_repeater]
  set nets {}
  set clock_tap_count 0
  dict for {site members} $free_group {
    lappend nets {*}[clock_taps [dict get $reach $site] $site $members]
  }
  set clone_count [dict create]
  set site_drivers [dict create]
  foreach clone $clones {
    lassign $clone gate site members
    set name [$gate getName]
    if {![dict exists $clone_count $name]} {
      dict set clone_count $name 1
      set cell $gate
      clock_group_add $cell
    } else {
      dict incr clone_count $name
      set cell [clock_gate_clone $gate "${name}_clone[dict get $clone_count $name]"]
      lappend gates $cell
    }
    lassign [dict get $reach $site] clock_net parity
    set many [expr {[dict get $site_clones $site] > $clock_site_gates}]
    if {$parity || $many} {
      if {![dict exists $site_drivers $site]} {
        set master [expr {$many ? ($parity ? $clock_tap_inverter : $clock_tap_buffer) : $clock_gate_inverter}]
        set driver [clock_buffer clk_trunk_$clock_trunk_count $master $clock_net \
          [expr {$node_x($site) - 6.0}] $node_y($site)]
        incr clock_trunk_count
        dict set site_drivers $site [clock_output_net $driver]
      }
      set clock_net [dict get $site_drivers $site]
    }
    [$cell findITerm CLK] connect $clock_net
    $cell setLocation [expr {round(($node_x($site) - 12.0) * $dbu)}] [expr {round($node_y($site) * $dbu)}]
    $cell setPlacementStatus PLACED
    set gated [[$cell findITerm GCLK] getNet]
    foreach iterm $members {
      $iterm connect $gated
    }
    lappend nets [$gated getName]
  }
  dict for {name count} $clone_count {
    if {$count > 1} {
      puts "clock: gate $name in $count clones"
    }
  }
  puts "clock: [llength $clones] gate cells for [dict size $clone_count] gates"

  # A gate behind another gate is a sink of that gate's taps; the tree
  # builder builds its own net too
  foreach inst [$block getInsts] {
    if {[string match *clkp* [[$inst getMaster] getName]] && $inst ni $gates} {
      lappend nets [[[$inst findITerm GCLK] getNet] getName]
      puts "clock: gate [$inst getName] stands behind another gate"
    }
  }
  puts "clock: $clock_trunk_count trunk repeaters and $clock_tap_count taps for [llength [concat {*}[dict values $domains]]] sinks in [dict size $domains] domains"
  return $nets
}

# Register and SRAM clock pins under a net, through buffers and inverters
# but not through clock gates
proc clock_leaf_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate)} $master]} {
      set next [clock_output_net $inst]
      if {$next ne "" && $next ne "NULL"} {
        lappend pins {*}[clock_leaf_pins $next]
      }
    } elseif {![string match *clkp* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Rising arrival at a pin midway between early and late, under the
# constraints' derates, at the current scene
proc clock_midway {pin_name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {([sta::time_sta_ui [$early arrival]] + [sta::time_sta_ui [$late arrival]]) / 2.0}]
}

# Least, mean and greatest midway arrival under each net
proc clock_net_arrivals {nets} {
  set result [dict create]
  foreach name $nets {
    set times {}
    foreach pin [clock_leaf_pins [[ord::get_db_block] findNet $name]] {
      set time [clock_midway $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times]} {
      dict set result $name [list [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
  }
  return $result
}

# Clock gate above a net of the tree builder, found up the trunk, or an
# empty string for a net of the port's own domain
proc clock_net_gate {name} {
  set net [[ord::get_db_block] findNet $name]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *clkp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
}

# Put a pad cell in front of the clock input of an instance
proc clock_pad_before {inst cell} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set input "[$inst getName]/[[$iterm getMTerm] getName]"
      set trunk_net [$iterm getNet]
    }
  }

  # Free the instance and its clock net while the pad goes in
  $inst setDoNotTouch 0
  $trunk_net setDoNotTouch 0
  set box [$inst getBBox]
  set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {[ \\[ ] \\]} $input]] \
    -location [list [expr {[$box xMin] / $dbu - 5.0}] [expr {[$box yMin] / $dbu}]] -buffer_name clk_pad -net_name clk_pad_net]
  clock_group_add [$block findInst [get_full_name $pad]]
}

# Pad cells in front of an instance's clock input, the nearest first
proc clock_pads_before {inst} {
  set pads {}
  while 1 {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_pad* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend pads $inst
  }
  return $pads
}

# Take a pad cell out: its loads move to its input net
proc clock_pad_remove {pad} {
  foreach iterm [$pad getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  $pad setDoNotTouch 0
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# Delay the early nets so that the latest arrivals of all nets agree: a
# net whose latest arrival lies before the latest of all by more than the
# tolerance and at least half the smallest pad gets a pad cell in front of
# its driver. Where all nets below a clock gate are early, the pad goes in
# front of the gate instead, for the shortfall of the least early of them,
# since a gate clocked early shortens the paths into its enable. A pad's
# delay is taken from the table at first and from the largest delay seen
# in earlier rounds after, so that no net is padded past the latest. The
# wires are estimated from the placement or from the global routes, or
# taken from an extraction already read, in the rounds that the table of
# rounds gives for each; one round on an extraction, since the new pads
# have no extracted wires. On an estimate the nets are padded to the
# latest less a holdback, because routing slows the far nets more than the
# near ones, and a near net padded in full becomes the latest of all.
proc clock_pad {nets estimate} {
  global clock_pad_cells clock_pad_tolerance clock_pad_rounds clock_pad_holdback
  set block [ord::get_db_block]
  set delays [dict create]
  foreach entry $clock_pad_cells {
    dict set delays {*}$entry
  }
  set gates [dict create]
  foreach name $nets {
    dict lappend gates [clock_net_gate $name] $name
  }
  set padded [dict create]
  set pads 0
  set holdback [dict get $clock_pad_holdback $estimate]
  for {set round 1} {$round <= [dict get $clock_pad_rounds $estimate]} {incr round} {
    if {$estimate ne "extraction"} {
      estimate_parasitics -$estimate
    }
    set arrivals [clock_net_arrivals $nets]
    dict for {name entry} $padded {
      lassign $entry cells before
      set seen [expr {[lindex [dict get $arrivals $name] 2] - $before}]
      if {[llength $cells] == 1 && $seen > [dict get $delays $cells]} {
        dict set delays $cells $seen
      }
    }
    set padded [dict create]
    set latest [tcl::mathfunc::max {*}[lmap {name figures} $arrivals {lindex $figures 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap {name figures} $arrivals {lindex $figures 2}]]
    puts [format "clock: pad round %d, latest arrivals of the nets %.3f to %.3f ns" $round $earliest $latest]

    # On the extracted wires, aim at the latest net that has no pad, and
    # take pads out of the nets that arrive later than that. Aimed at the
    # latest of all, each pass chased the nets that the pass before had
    # padded past the rest: only one net was left without a pad, at 4.10
    # ns in the flow's view, and the padded ones ended at up to 4.50 ns.
    if {$estimate eq "extraction"} {
      set free {}
      foreach {name figures} $arrivals {
        if {![llength [clock_pads_before [[[$block findNet $name] getFirstOutput] getInst]]]} {
          lappend free [lindex $figures 2]
        }
      }
      if {[llength $free]} {
        set latest [tcl::mathfunc::max {*}$free]
      }
      set removed 0
      foreach {name figures} $arrivals {
        set excess [expr {[lindex $figures 2] - $latest}]
        if {$excess <= $clock_pad_tolerance} {
          continue
        }
        set chain [clock_pads_before [[[$block findNet $name] getFirstOutput] getInst]]
        set ranked [lsort -real -decreasing -index 1 [lmap pad $chain {
          list $pad [dict get $delays [[$pad getMaster] getName]]
        }]]
        foreach {pad delay} [concat {*}$ranked] {
          if {$delay <= $excess + $clock_pad_tolerance} {
            clock_pad_remove $pad
            set excess [expr {$excess - $delay}]
            incr removed
          }
        }
      }
      puts [format "clock: pad round %d, latest net without a pad %.3f ns (of %d), %d pads taken out" $round $latest [llength $free] $removed]
    }
    set latest [expr {$latest - $holdback}]
    set least [expr {max($clock_pad_tolerance, [tcl::mathfunc::min {*}[dict values $delays]] / 2.0)}]
    dict for {gate members} $gates {
      set members [lmap name $members {expr {[dict exists $arrivals $name] ? $name : [continue]}}]
      if {![llength $members]} {
        continue
      }
      set shorts [lmap name $members {expr {$latest - [lindex [dict get $arrivals $name] 2]}}]
      if {$gate ne "" && [tcl::mathfunc::min {*}$shorts] > $least} {
        set targets [list [$block findInst $gate] [tcl::mathfunc::min {*}$shorts] $members]
      } else {
        set targets {}
        foreach name $members short $shorts {
          if {$short > $least} {
            lappend targets [[[$block findNet $name] getFirstOutput] getInst] $short [list $name]
          }
        }
      }
      foreach {inst short names} $targets {

        # One or two pads whose delays together come closest to the
        # shortfall without passing it by more than the tolerance, else the
        # smallest. One pad alone can leave up to 0.24 ns unpadded, the gap
        # between two delays of the table.
        set cells {}
        set fit 0.0
        set masters [concat {{}} [dict keys $delays]]
        foreach first [dict keys $delays] {
          foreach second $masters {
            set sum [expr {[dict get $delays $first] + ($second eq "" ? 0.0 : [dict get $delays $second])}]
            if {$sum <= $short + $clock_pad_tolerance && $sum > $fit} {
              set cells [concat $first $second]
              set fit $sum
            }
          }
        }
        if {![llength $cells]} {
          set cells [list [lindex [lsort -real -stride 2 -index 1 $delays] 0]]
        }
        foreach cell $cells {
          clock_pad_before $inst $cell
          incr pads
        }
        foreach name $names {
          dict set padded $name [list $cells [lindex [dict get $arrivals $name] 2]]
        }
      }
    }
    puts "clock: pad round $round, [dict size $padded] nets padded"
    if {[dict size $padded] == 0} {
      break
    }
  }
  puts "clock: pad delays [join [lmap {master delay} $delays {format "%s %.3f" $master $delay}] {, }]"
  return $pads
}

# Take out the upper levels of the tree that the tree builder puts behind
# each tap or behind the root buffer of a gate, so that these drive the
# leaf buffers: first any buffer that is the only load of the one above it
# (the tap's root buffer among them), then each whole level whose buffers
# all drive only buffers, while the tap drives no more than the tap
# fanout. A level taken out in part would leave the branches of the tree
# out of balance. Each level costs 0.2 to 0.5 ns at the slow corner, and
# the leaves keep their clusters.
proc clock_drop_tree_roots {nets} {
  global clock_tap_buffer clock_tap_inverter clock_tap_fanout
  set block [ord::get_db_block]
  set dropped 0
  foreach name $nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]

    # Below a gate, keep the root buffer, which the gate needs to drive
    # the level below
    if {[string match *clkp* $master]} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set root [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
      if {$root eq "" || ![regexp {__clkbuf_} [[$root getMaster] getName]]} {
        continue
      }
      set net [clock_output_net $root]
      set driver [$net getFirstOutput]
    } elseif {$master ni [list $clock_tap_buffer $clock_tap_inverter]} {
      continue
    }
    while 1 {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set upper {}
      set count 0
      foreach load $loads {
        set inst [$load getInst]
        set below [expr {[regexp {__clkbuf_} [[$inst getMaster] getName]] ? [clock_output_net $inst] : ""}]
        set next [expr {$below eq "" ? {} : [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]}]
        set buffers_only [expr {[llength $next] > 0}]
        foreach iterm $next {
          if {![regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
            set buffers_only 0
          }
        }
        if {[llength $loads] == 1 && $below ne "" || $buffers_only} {
          lappend upper [list $load $below $next]
          incr count [llength $next]
        } else {
          incr count
        }
      }
      if {![llength $upper] || [llength $upper] < [llength $loads]} {
        break
      }
      if {[llength $loads] > 1 && $count > $clock_tap_fanout} {
        break
      }
      foreach entry $upper {
        lassign $entry load below next
        set inst [$load getInst]
        $load disconnect
        foreach iterm $next {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $below
        incr dropped
      }
    }
  }
  return $dropped
}

# Keep the trunk, taps and pads as placed and sized: repair and later steps
# would otherwise resize or remove cells that the flow put in by hand
proc clock_keep_trunk {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|tap|pad)} [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set output [clock_output_net $inst]
      if {[string match clk_trunk_* [$inst getName]]} {
        set_dont_touch [get_nets [$output getName]]
      }
      incr kept
    }
  }
  return $kept
}

# Nets that the trunk's repeaters drive
proc clock_trunk_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
      lappend nets [[clock_output_net $inst] getName]
    }
  }
  return $nets
}

# Nets that the tree builder built below the trunk: the nets of the taps,
# and the output of each clock gate that drives its loads itself
proc clock_tap_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
      lappend nets [[clock_output_net $inst] getName]
    } elseif {[string match *clkp* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set trunk 0
      foreach iterm [$gated getITerms] {
        if {[string match clk_trunk_* [[$iterm getInst] getName]]} {
          set trunk 1
        }
      }
      if {!$trunk} {
        lappend nets [$gated getName]
      }
    }
  }
  return $nets
}

# Nets of the tree below a clock port that drive only buffers. The upper
# nets of the pclk tree cross up to 1.4 mm from the south pin, and take
# the trunk's rule, whose double spacing lowers their coupling.
proc clock_upper_nets {port} {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } else {
        incr others
      }
    }
    if {$others == 0 && [llength $buffers] > 0} {
      lappend nets [$net getName]
      foreach inst $buffers {
        lappend pending [clock_output_net $inst]
      }
    }
  }
  return $nets
}


# Buffers of the tree below a clock port, from the port down, each with the
# register and SRAM clock pins that it drives itself
proc clock_port_tree {port} {
  set tree {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [clock_output_net $inst]
      set sinks {}
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![regexp {__clkbuf_} [[[$load getInst] getMaster] getName]]} {
          lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      lappend tree [list $inst $sinks]
      lappend pending $output
    }
  }
  return $tree
}

# Midway arrivals at a list of pins; a pin without one stops the stage
proc clock_sink_times {pins} {
  set times {}
  foreach pin $pins {
    set time [clock_midway $pin]
    if {$time eq ""} {
      error "clock: no arrival at $pin"
    }
    lappend times $time
  }
  return $times
}

# Worst slew at a list of pins at the current scene
proc clock_pins_slew {pins} {
  set worst 0.0
  foreach pin_name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Close up the arrivals at the sinks of a port's tree by the sizes of its
# buffers, on the extracted wires at the slow corner. The tree builder
# balances the arrivals at its buffers on its own estimate; on release
# 1.4's routed pclk tree the branches still ended 0.10 ns apart. A buffer
# one size up or down moves its own sinks, and through its input load its
# siblings, by 5 to 30 ps. Each buffer below the port's first one is tried
# one size up and one down, among the tree builder's sizes; a size is kept
# when it narrows the spread of midway arrivals, or keeps the latest and
# brings the sinks closer to it (the sum of the squares of their distances
# to the latest falls). No sink's slew may pass the bound, and no buffer's
# input slew may pass the worst that the tree had before. Passes repeat
# until none keeps a size.
proc clock_balance_port_tree {port masters slew_bound passes} {
  set tree [lrange [clock_port_tree $port] 1 end]
  set sinks {}
  set inputs {}
  foreach entry $tree {
    lassign $entry inst pins
    lappend sinks {*}$pins
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {![llength $sinks]} {
    error "clock: no sinks under $port"
  }
  set input_bound [clock_pins_slew $inputs]
  set times [clock_sink_times $sinks]
  set first_early [tcl::mathfunc::min {*}$times]
  set first_late [tcl::mathfunc::max {*}$times]
  set kept 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    foreach entry $tree {
      set inst [lindex $entry 0]
      set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
      foreach step {-1 1} {
        set master [[$inst getMaster] getName]
        set index [lsearch $masters $master]
        if {$index < 0 || $index + $step < 0 || $index + $step >= [llength $masters]} {
          continue
        }
        set times [clock_sink_times $sinks]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        replace_cell $cell [lindex $masters [expr {$index + $step}]]
        set new_times [clock_sink_times $sinks]
        set new_early [tcl::mathfunc::min {*}$new_times]
        set new_late [tcl::mathfunc::max {*}$new_times]
        set sum 0.0
        set new_sum 0.0
        foreach time $times new_time $new_times {
          set sum [expr {$sum + ($late - $time) ** 2}]
          set new_sum [expr {$new_sum + ($late - $new_time) ** 2}]
        }
        set narrower [expr {$new_late - $new_early < $late - $early - 0.001}]
        set closer [expr {$new_late <= $late + 0.0005 && $new_sum < $sum - 1e-4}]
        if {($narrower || $closer) && [clock_pins_slew $sinks] <= $slew_bound \
          && [clock_pins_slew $inputs] <= $input_bound} {
          incr changed
          break
        }
        replace_cell $cell $master
      }
    }
    set times [clock_sink_times $sinks]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    puts [format "clock: %s balance pass %d, %d sizes changed, sinks %.3f to %.3f ns" $port $pass $changed $early $late]
    incr kept $changed
    if {!$changed} {
      break
    }
  }
  puts [format "clock: %s tree of %d buffers and %d sinks from %.3f to %.3f ns (spread %.3f) to %.3f to %.3f ns (spread %.3f)" \
    $port [llength $tree] [llength $sinks] $first_early $first_late [expr {$first_late - $first_early}] \
    $early $late [expr {$late - $early}]]
  return $kept
}

# Latest midway arrival under each net, or under the named nets only
proc clock_net_latest {nets} {
  set result [dict create]
  dict for {name figures} [clock_net_arrivals $nets] {
    dict set result $name [lindex $figures 2]
  }
  return $result
}

# Bring the latest arrival of each padded net closer to the latest net
# without a pad by the sizes of its pads, on the extracted wires at the
# slow corner. The pads of the table land within about 0.17 ns of their
# aim once routed, and release 1.4's nets ended 0.38 ns apart at their
# latest arrivals. A pad's delay does not follow its drive strength: its
# input loads the stage before it, and a clkbuf_4 between two pads was
# later than both clkbuf_2 and clkbuf_8 in its place. Each pad behind a net
# that is off the aim by more than the tolerance is therefore tried in
# every cell of the list, and the cell is kept that brings the nets behind
# the pad closest to the aim (the least sum of the squares of their
# distances), with none of them later than the aim and the tolerance
# unless it was later before. The slew at a pad's loads may not pass the
# worst that the pads had before.
proc clock_trim_pads {nets cells tolerance passes} {
  set block [ord::get_db_block]
  set latest [clock_net_latest $nets]
  lassign [clock_trim_chains $nets] behind free
  if {![llength $free]} {
    error "clock: every net has a pad, so there is no aim for the trim"
  }
  set aim [tcl::mathfunc::max {*}[lmap name $free {dict get $latest $name}]]
  set load_pins {}
  dict for {pad_name names} $behind {
    lappend load_pins {*}[clock_trim_loads [$block findInst $pad_name]]
  }
  set slew_bound [clock_pins_slew $load_pins]
  set times [dict values $latest]
  puts [format "clock: trim aim %.3f ns, latest nets %.3f to %.3f ns, %d pads" $aim \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict size $behind]]

  set kept 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set changed 0
    set tried 0
    set behind [lindex [clock_trim_chains $nets] 0]
    dict for {pad_name names} $behind {
      set times [dict values [clock_net_latest $names]]
      if {[clock_trim_fit $times $aim $tolerance]} {
        continue
      }
      incr tried
      set pad [$block findInst $pad_name]
      set cell [get_cells [string map {[ \\[ ] \\]} $pad_name]]
      set pins [clock_trim_loads $pad]
      set master [[$pad getMaster] getName]
      set bound [expr {max($aim + $tolerance, [tcl::mathfunc::max {*}$times])}]
      set best $master
      set best_sum [clock_trim_distance $times $aim]
      set flag [$pad isDoNotTouch]
      $pad setDoNotTouch 0
      foreach candidate $cells {
        if {$candidate eq $master} {
          continue
        }
        replace_cell $cell $candidate
        set new_times [dict values [clock_net_latest $names]]
        set sum [clock_trim_distance $new_times $aim]
        if {$sum < $best_sum - 1e-5 && [tcl::mathfunc::max {*}$new_times] <= $bound \
          && [clock_pins_slew $pins] <= $slew_bound} {
          set best $candidate
          set best_sum $sum
        }
      }
      replace_cell $cell $best
      $pad setDoNotTouch $flag
      if {$best ne $master} {
        incr changed
      }
    }

    # Take out a pad in front of nets that end after the aim at every
    # size, where that brings them closer; a pad whose removal does not
    # goes back in front of the cell that it drove
    set removed 0
    set behind [lindex [clock_trim_chains $nets] 0]
    set late {}
    dict for {pad_name names} $behind {
      set times [dict values [clock_net_latest $names]]
      if {[tcl::mathfunc::min {*}$times] > $aim + $tolerance} {
        lappend late $pad_name
      }
    }
    foreach pad_name $late {
      set pad [$block findInst $pad_name]
      if {$pad eq "NULL"} {
        continue
      }
      set names [dict get $behind $pad_name]
      set times [dict values [clock_net_latest $names]]
      set master [[$pad getMaster] getName]
      set load [[lindex [lmap iterm [[clock_output_net $pad] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
      clock_pad_remove $pad
      set new_times [dict values [clock_net_latest $names]]
      if {[clock_trim_distance $new_times $aim] < [clock_trim_distance $times $aim] - 1e-5} {
        incr removed
      } else {
        clock_pad_before $load $master
      }
    }
    set times [dict values [clock_net_latest $nets]]
    puts [format "clock: trim pass %d, %d pads tried, %d sizes changed, %d pads taken out, latest nets %.3f to %.3f ns" \
      $pass $tried $changed $removed [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    incr kept [expr {$changed + $removed}]
    if {!$changed && !$removed} {
      break
    }
  }
  return $kept
}

# Nets behind each pad, through the pads in front of their drivers and of
# the clock gates above them, and the nets with no pad
proc clock_trim_chains {nets} {
  set block [ord::get_db_block]
  set behind [dict create]
  set free {}
  foreach name $nets {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set chain [clock_pads_before $driver]
    set gate [clock_net_gate $name]
    if {$gate ne "" && $gate ne [$driver getName]} {
      lappend chain {*}[clock_pads_before [$block findInst $gate]]
    }
    if {![llength $chain]} {
      lappend free $name
    }
    foreach pad $chain {
      dict lappend behind [$pad getName] $name
    }
  }
  return [list $behind $free]
}

# Input pins that a pad drives
proc clock_trim_loads {pad} {
  set pins {}
  foreach iterm [[clock_output_net $pad] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Sum of the squares of the distances of arrivals to the aim
proc clock_trim_distance {times aim} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + ($aim - $time) ** 2}]
  }
  return $sum
}

# Whether all arrivals lie within the tolerance of the aim
proc clock_trim_fit {times aim tolerance} {
  foreach time $times {
    if {abs($time - $aim) > $tolerance} {
      return 0
    }
  }
  return 1
}
