# Reset distribution

# Rebuild the net after a reset synchroniser as a tree of clustered buffers.
# Slew repair buffers such a net along its Steiner tree, so that the far
# flops of the core reset sat behind a chain of 40 repeaters (9.4 ns at the
# slow corner) and its recovery check failed. The buffers that placement
# put on the net are taken off, the reset pins are grouped by tile, each
# group gets a leaf buffer at its centre, the leaves are grouped by larger
# tiles under mid buffers, and one buffer at the centre of the loads drives
# the mid buffers. The mid buffers and their nets are kept from repair,
# which would otherwise take the tree apart and chain the loads again; it
# still buffers the leaf nets and the root's long wires.
proc keep_reset_buffer {buffer} {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction==output"]]
}

proc build_reset_tree {synchroniser} {
  global reset_leaf_tile reset_mid_tile reset_leaf_buffer reset_mid_buffer reset_root_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the net that the synchroniser's test-mode mux drives
  set flop [lindex [get_cells -quiet $synchroniser.u_sync.q*] 0]
  if {$flop eq ""} {
    error "reset-tree: no synchroniser flop under $synchroniser"
  }
  set q_net [get_nets -of_objects [get_pins -of_objects $flop -filter "direction==output"]]
  set mux ""
  foreach pin [get_pins -of_objects $q_net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match *mux2* [get_property $cell ref_name]]} {
      set mux $cell
    }
  }
  if {$mux eq ""} {
    error "reset-tree: no test-mode mux after $synchroniser"
  }
  set root [$block findNet [get_full_name [get_nets -of_objects [get_pins -of_objects $mux -filter "direction==output"]]]]

  # Take off the buffers behind the root
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers [get_cells $buffers]
  }

  # Group the loads by leaf tile
  set leaves [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set key [expr {int($x / ($reset_leaf_tile * $dbu))}],[expr {int($y / ($reset_leaf_tile * $dbu))}]
    dict lappend leaves $key $iterm
  }
  set loads 0
  set kept {}
  set mid [dict create]
  set index 0
  dict for {key iterms} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    set x [expr {$sum_x / [llength $iterms] / $dbu}]
    set y [expr {$sum_y / [llength $iterms] / $dbu}]
    set leaf [insert_buffer -buffer_cell $reset_leaf_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${synchroniser}_rst_leaf -net_name ${synchroniser}_rst_leaf_net]
    incr loads [llength $iterms]
    set key [expr {int($x / $reset_mid_tile)}],[expr {int($y / $reset_mid_tile)}]
    dict lappend mid $key [list [get_pins -of_objects $leaf -filter "direction==input"] $x $y]
    incr index
  }

  # Group the leaf buffers under mid buffers, and those under one root buffer
  set tops {}
  set all_x 0.0
  set all_y 0.0
  dict for {key entries} $mid {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach entry $entries {
      lassign $entry pin x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins $pin
    }
    set x [expr {$sum_x / [llength $entries]}]
    set y [expr {$sum_y / [llength $entries]}]
    set all_x [expr {$all_x + $x}]
    set all_y [expr {$all_y + $y}]
    set buffer [insert_buffer -buffer_cell $reset_mid_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${synchroniser}_rst_mid -net_name ${synchroniser}_rst_mid_net]
    lappend kept $buffer
    lappend tops [get_pins -of_objects $buffer -filter "direction==input"]
  }
  set x [expr {$all_x / [dict size $mid]}]
  set y [expr {$all_y / [dict size $mid]}]
  insert_buffer -buffer_cell $reset_root_buffer -load_pins $tops -location [list $x $y] \
    -buffer_name ${synchroniser}_rst_root -net_name ${synchroniser}_rst_root_net
  foreach buffer $kept {
    keep_reset_buffer $buffer
  }
  puts [format "reset-tree: %s, %d buffers taken off, %d loads under %d leaf and %d mid buffers, root at %.0f %.0f um" \
    $synchroniser [llength $buffers] $loads $index [dict size $mid] $x $y]
}
