# Clock arrival at the sinks

# Rising arrival, early and late, at every edge-triggered register clock pin
# of a clock and at each SRAM clock pin that the clock reaches. Clock gates
# start no clock-to-output arc and are left out, as the timing model's
# insertion delay leaves them out. Returns a list of {pin early late}.
proc clock_sink_arrivals {clock macro_master} {
  set name [get_name $clock]
  set macros [get_cells -quiet -filter "ref_name==$macro_master" *]
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach pin [get_pins -quiet -of_objects $macros -filter is_register_clock==1] {
    if {$name in [lmap each [get_property $pin clocks] {get_name $each}]} {
      lappend sinks $pin
    }
  }
  set arrivals {}
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[string match *clkp* [get_property $cell ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early_path eq "NULL" || $late_path eq "NULL"} {
      continue
    }
    lappend arrivals [list $pin [sta::time_sta_ui [$early_path arrival]] [sta::time_sta_ui [$late_path arrival]]]
  }
  return $arrivals
}
