# Hand-off views

source [file join [file dirname [info script]] config.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting VIEWS_STEP lef]
set kit_dir [setting PNR_KIT build/kit]
set sdc_file [setting PNR_SDC constraints/${design}_func.sdc]
set final_dir [setting VIEWS_FINAL build/$design/final]
set view_dir [setting VIEWS_RESULTS build/$design/views]
set corners [setting VIEWS_CORNERS {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib
set work_dir $view_dir/work
file mkdir $view_dir $work_dir
set start [clock seconds]

# Write the abstract
if {$step eq "lef"} {
  read_db $final_dir/$design.odb

  # Block each layer in use over the whole die, so that the top routes
  # around the block and reaches the pins from the die edge
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Extract each corner's parasitics with the kit's rules derived from its
# calibre decks: maximum RC at the slow corner, nominal at the typical one
# and minimum at the fast one
if {$step eq "spef"} {
  read_db $final_dir/$design.odb

  foreach corner $corners {
    set extreme [dict get {ss max tt nom ff min} [string range $corner 0 1]]
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
    extract_parasitics -ext_model_file $rules
    write_spef $view_dir/${design}_$corner.spef
    puts "views: $corner extracted with [file tail $rules]"
  }
}

# Write one corner's timing model
if {$step eq "lib"} {
  set corner [setting VIEWS_CORNER tt_025C_1v80]
  read_liberty $kit_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_lib
  read_db $final_dir/$design.odb
  read_spef $view_dir/${design}_$corner.spef

  # Copy the constraints without the driving cell. The model would count
  # the clock port's driver into every arc, and the top adds its own.
  set model_sdc $work_dir/${design}_$corner.sdc
  set source [open $sdc_file]
  set target [open $model_sdc w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  # Keep this the only corner of the session: with several loaded, the fast
  # model can take the slow corner's clock-to-output and hide hold misses at
  # the top
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $view_dir/${design}_$corner.lib
  puts "views: $corner timing model written"
}

# Write the functional constraints, with each port budget on the register
# nearest the mean clock arrival at every corner
if {$step eq "sdc"} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
  }
  read_db $final_dir/$design.odb
  foreach corner $corners {
    read_spef -corner $corner $view_dir/${design}_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_sdc $work_dir/$design.sdc

  # Drop the library that write_sdc names in each driving cell, the first
  # corner's, so that the file reads at any corner
  set source [open $work_dir/$design.sdc]
  set target [open $view_dir/$design.sdc w]
  while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    puts $target $line
  }
  close $source
  close $target
}

# Check the written views in the open tools
if {$step eq "check"} {
  set failures 0
  proc fail {message} {
    puts "views: FAIL $message"
    incr ::failures
  }

  # Take the ports from the netlist view
  set ports {}
  set stream [open $view_dir/$design.v]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    }
  }
  close $stream
  puts "views: netlist has [llength $ports] ports"

  # Read the netlist and each corner's parasitics
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $final_dir/$macro_master.lef
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
  }
  read_verilog $view_dir/$design.v
  link_design $design
  foreach corner $corners {
    set time [clock seconds]
    read_spef -corner $corner $view_dir/${design}_$corner.spef
    puts "views: $corner parasitics read in [expr {[clock seconds] - $time}] s"

    # Count drivers without parasitics on nets that have a load; unconnected
    # outputs and nets without a load have no wires to extract. The report
    # covers only the scene of commands, so that is set to each corner.
    sta::set_cmd_scene [sta::find_scene $corner]
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set unwired {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
      } else {
        lappend unwired $name
      }
    }
    puts "views: $corner parasitics miss $unloaded drivers without a load and [llength $unwired] with one"
    if {[llength $unwired] > 0} {
      fail "$corner parasitics miss [llength $unwired] loaded nets, such as the one of [lindex $unwired 0]"
    }
  }

  # Time the delivered constraints on these views
  read_sdc $view_dir/$design.sdc
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach corner $corners {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts [format "views: %s worst setup slack %.3f ns, hold %.3f ns" $corner $setup $hold]
  }

  # Check the abstract's size, a layer for every port and obstructions on
  # met1 to met4
  read_lef $view_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set stream [open $final_dir/$design.def]
  while {[gets $stream line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      break
    }
  }
  close $stream
  set size [format "%.2f x %.2f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  set die [format "%.2f x %.2f" [expr {($x1 - $x0) / double($def_dbu)}] [expr {($y1 - $y0) / double($def_dbu)}]]
  if {$size ne $die} {
    fail "abstract is $size um, the die $die um"
  }
  puts "views: abstract $size um"

  set pin_layers {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          dict set pin_layers [$term getName] [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set layer_count {}
  foreach port $ports {
    if {![dict exists $pin_layers $port]} {
      fail "abstract has no shape for port $port"
      continue
    }
    foreach layer [dict keys [dict get $pin_layers $port]] {
      dict incr layer_count $layer
    }
  }
  puts "views: abstract pins by layer: $layer_count"
  foreach supply [list $power_net $ground_net] {
    if {![dict exists $pin_layers $supply]} {
      fail "abstract has no $supply pin"
    }
  }

  set blocked {}
  foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [expr {double([$box getDX]) * [$box getDY]}]
  }
  set die_area [expr {double([$master getWidth]) * [$master getHeight]}]
  foreach layer {met1 met2 met3 met4} {
    if {![dict exists $blocked $layer]} {
      fail "abstract has no obstruction on $layer"
      continue
    }
    set share [expr {100.0 * [tcl::mathop::+ {*}[dict get $blocked $layer]] / $die_area}]
    puts [format "views: %s obstructed over %.0f%% of the die" $layer $share]
  }

  # Check each timing model for every port and the arcs of every clock. The
  # clock-to-output of a clock, the latest of any output at zero clock slew
  # and the least load, must fall from each corner to the next.
  foreach corner $corners {
    set model $view_dir/${design}_$corner.lib
    read_liberty -corner $corner $model
    set pins {}
    set arcs {}
    set clock_to_output {}
    set pin ""
    set table ""
    set stream [open $model]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
        dict set pins $pin 1
      } elseif {[regexp {^\s*timing\s*\(\)} $line]} {
        set related ""
        set type ""
      } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        dict set arcs $related $type 1
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
      } elseif {[regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
        if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
          if {![dict exists $clock_to_output $related] || $value > [dict get $clock_to_output $related]} {
            dict set clock_to_output $related $value
          }
        }
        set table ""
      }
    }
    close $stream

    set missing {}
    foreach port $ports {
      if {![dict exists $pins $port]} {
        lappend missing $port
      }
    }
    if {[llength $missing] > 0} {
      fail "$corner model lacks [llength $missing] ports, such as [lindex $missing 0]"
    }
    foreach clock $clocks {
      foreach type {setup_rising hold_rising rising_edge} {
        if {![dict exists $arcs $clock $type]} {
          fail "$corner model has no $type arc of $clock"
        }
      }
      if {[dict exists $clock_to_output $clock]} {
        set delay [dict get $clock_to_output $clock]
        puts [format "views: %s clock-to-output of %s %.3f ns" $corner $clock $delay]
        if {[info exists previous($clock)] && $delay >= $previous($clock)} {
          fail "$corner clock-to-output of $clock is not below that of the corner before"
        }
        set previous($clock) $delay
      }
    }
  }

  if {$failures > 0} {
    puts "views: check FAIL, $failures faults"
    exit 1
  }
  puts "views: check PASS"
}

puts "views: $step took [expr {[clock seconds] - $start}] s"
