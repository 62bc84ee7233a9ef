# Hand-off views

# The steps that read no database (netlists, cells, tables, ports and
# compare) run in plain tclsh, and the model step in the stand-alone timer.

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. scripts clock_arrivals.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set step [setting VIEWS_STEP lef]
set kit_dir [setting PNR_KIT build/kit]
set final_dir [setting VIEWS_FINAL build/$design/final]
set view_dir [setting VIEWS_RESULTS build/$design/views]
set corners [setting VIEWS_CORNERS {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}]
set corner [setting VIEWS_CORNER tt_025C_1v80]
set mode [setting VIEWS_MODE func]
set mode_sdc [setting VIEWS_SDC constraints/${design}_$mode.sdc]
set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/sky130hd]
set sram_lib [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib
set work_dir $view_dir/work
set check_dir $view_dir/checks
file mkdir $view_dir $work_dir $check_dir $view_dir/timing
set start [clock seconds]

# A port figure of a timing model may differ from the flat block's by this
# much (ns). It covers the interpolation of the model's tables between their
# index points, and it is less than half of the setup slack and a fifth of
# the hold slack that the ECO keeps in hand.
set port_tolerance 0.020

set failures 0
proc fail {message} {
  puts "views: FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "views: $::step FAIL, $::failures faults"
    exit 1
  }
  puts "views: $::step PASS"
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# A time in ns to three decimals, or - where there is none
proc ns {value} {
  if {$value in {- INF}} {
    return -
  }
  return [format %.3f $value]
}

# Ports of a netlist, bit by bit, as {name direction}
proc netlist_ports {path} {
  set ports {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        lappend ports [list $name $direction]
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ports [list "$name\[$bit\]" $direction]
        }
      }
    }
    if {[regexp {^\s*(sky130_|wire\s)} $line]} {
      break
    }
  }
  close $stream
  return $ports
}

# Shapes of each pin and obstruction of an abstract, as
# {pin {layer {x0 y0 x1 y1} ...}} and {layer {x0 y0 x1 y1} ...}
proc read_abstract {path} {
  set pins {}
  set obstructions {}
  set size {}
  set section ""
  set layer ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $section} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$section eq "OBS"} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      } elseif {$section ne ""} {
        dict lappend pins $section [list $layer [list $x0 $y0 $x1 $y1]]
      }
    }
  }
  return [list $size $pins $obstructions]
}

# Boxes of the supply straps on met5, as {x0 y0 x1 y1}
proc strap_boxes {pins nets} {
  set boxes {}
  foreach net $nets {
    if {![dict exists $pins $net]} {
      continue
    }
    foreach shape [dict get $pins $net] {
      lassign $shape layer box
      if {$layer eq "met5"} {
        lappend boxes $box
      }
    }
  }
  return [lsort -real -index 1 $boxes]
}

# Least spacing of met5 in the technology (um)
proc met5_spacing {} {
  set tech [ord::get_db_tech]
  set spacing [expr {[[$tech findLayer met5] getSpacing] / double([$tech getDbUnitsPerMicron])}]
  if {$spacing <= 0} {
    error "the technology gives met5 no spacing"
  }
  return $spacing
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Area that a set of boxes covers, in bands between their y edges
proc covered_area {boxes} {
  set edges [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend spans [list $x0 $x1]
      }
    }
    set width 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span x0 x1
      if {$x1 > $reach} {
        set width [expr {$width + $x1 - max($x0, $reach)}]
        set reach $x1
      }
    }
    set area [expr {$area + $width * ($high - $low)}]
  }
  return $area
}

# Edge of the die that a pin box touches
proc pin_edge {box width height} {
  lassign $box x0 y0 x1 y1
  if {$x0 <= 0.0} {
    return west
  } elseif {$x1 >= $width} {
    return east
  } elseif {$y0 <= 0.0} {
    return south
  } elseif {$y1 >= $height} {
    return north
  }
  return none
}

# Edge that the layout settings give a port
proc planned_edge {port} {
  set base [regsub {\[\d+\]$} $port {}]
  foreach {edge patterns} $::pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $edge
      }
    }
  }
  return none
}

# Timing constraints of a written SDC, for the port figures: clock periods,
# uncertainties and source ports, and each port's clock and external delays
proc read_constraints {path} {
  set clocks {}
  set ports {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) .*\[get_ports \{(\S+)\}\]} $line -> clock period source]} {
      dict set clocks $clock period $period
      dict set clocks $clock source $source
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
      dict set clocks $clock $side $value
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> direction value clock side port]} {
      dict set ports $port clock $clock
      dict set ports $port $side $value
      dict set ports $port delays $clock $side $value
    }
  }
  return [list $clocks $ports]
}

# Setup, hold and clock-to-output figures of a port from its slacks, so that
# the model's setup of an input is T - uncertainty - input delay - slack
proc port_figures {clocks ports port direction slack_max slack_min {clock ""}} {
  if {![dict exists $ports $port clock]} {
    return {- -}
  }
  if {$clock eq ""} {
    set clock [dict get $ports $port clock]
  }
  set period [dict get $clocks $clock period]
  set setup_uncertainty [dict get $clocks $clock setup]
  set hold_uncertainty [dict get $clocks $clock hold]
  set late [dict get $ports $port delays $clock max]
  set early [dict get $ports $port delays $clock min]
  set figures {}
  if {$direction eq "input"} {
    lappend figures [expr {$slack_max eq "INF" ? "-" : $period - $setup_uncertainty - $late - $slack_max}]
    lappend figures [expr {$slack_min eq "INF" ? "-" : $early - $slack_min - $hold_uncertainty}]
  } else {
    lappend figures [expr {$slack_max eq "INF" ? "-" : $period - $setup_uncertainty - $late - $slack_max}]
    lappend figures [expr {$slack_min eq "INF" ? "-" : $slack_min + $hold_uncertainty - $early}]
  }
  return [lmap figure $figures {ns $figure}]
}

# Worst slack of the paths that start at a port, or INF where none does
proc path_slack {port side} {
  set worst INF
  foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Slacks of every port as {port {direction slack_max slack_min}}. An input
# with an external delay takes its slacks from the paths that start at it,
# because the port's own slack is the input delay alone where case analysis
# holds it. An input without an external delay (a reset) counts only the
# paths that end at a register, because a model cannot hold a bound to an
# inner pin.
proc port_slacks {ports clocked} {
  set slacks {}
  foreach entry $ports {
    lassign $entry name direction
    set port [get_ports $name]
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      dict set slacks $name [list $direction INF INF]
      continue
    }
    set slack_max [get_property $port slack_max]
    set slack_min [get_property $port slack_min]
    if {$direction eq "input" && [dict exists $clocked $name]} {
      set slack_max [path_slack $port max]
      set slack_min [path_slack $port min]
    } elseif {$direction eq "input" && $slack_max ne "INF"} {
      set slack_max INF
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_property $path endpoint_clock] in {"" NULL}} {
          continue
        }
        set slack [get_property $path slack]
        if {$slack_max eq "INF" || $slack < $slack_max} {
          set slack_max $slack
        }
      }
    }
    dict set slacks $name [list $direction $slack_max $slack_min]
  }
  return $slacks
}

# Clocks of an input that carries a delay against more than one
proc shared_clocks {budgets port} {
  if {![dict exists $budgets $port delays]} {
    return {}
  }
  set clocks [dict keys [dict get $budgets $port delays]]
  return [expr {[llength $clocks] > 1 ? $clocks : {}}]
}

# Slacks of such an input against each clock, from the paths that its delay
# on that clock starts and that clock's registers end, as {clock {max min}}.
# The timer found no path for -from a clock -through the port once another
# port had been searched from, so take the port's worst paths to the clock
# and keep those that its delay on the same clock launches.
proc clock_slacks {budgets ports} {
  set slacks {}
  foreach entry $ports {
    lassign $entry name direction
    if {$direction ne "input"} {
      continue
    }
    foreach clock [shared_clocks $budgets $name] {
      set figures {}
      foreach side {max min} {
        set worst INF
        foreach path [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $side \
                        -group_path_count 10 -endpoint_path_count 2] {
          if {[get_name [get_property $path startpoint_clock]] ne $clock} {
            continue
          }
          set slack [get_property $path slack]
          if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend figures $worst
      }
      dict set slacks $name $clock $figures
    }
  }
  return $slacks
}

proc write_clock_slacks {path slacks} {
  set stream [open $path w]
  puts $stream "port\tclock\tslack_max\tslack_min"
  dict for {port entry} $slacks {
    dict for {clock figures} $entry {
      puts $stream [join [concat [list $port $clock] $figures] \t]
    }
  }
  close $stream
}

proc read_clock_slacks {path} {
  set slacks {}
  foreach line [lrange [split [string trim [read_text $path]] \n] 1 end] {
    lassign [split $line \t] port clock slack_max slack_min
    dict set slacks $port $clock [list $slack_max $slack_min]
  }
  return $slacks
}

proc write_slacks {path slacks} {
  set stream [open $path w]
  puts $stream "port\tdirection\tslack_max\tslack_min"
  dict for {port entry} $slacks {
    lassign $entry direction slack_max slack_min
    puts $stream "$port\t$direction\t$slack_max\t$slack_min"
  }
  close $stream
}

proc read_slacks {path} {
  set slacks {}
  foreach line [lrange [split [string trim [read_text $path]] \n] 1 end] {
    lassign [split $line \t] port direction slack_max slack_min
    dict set slacks $port [list $direction $slack_max $slack_min]
  }
  return $slacks
}

proc slack_difference {first second} {
  if {$first eq "INF" || $second eq "INF"} {
    return [expr {$first eq $second ? 0.0 : "INF"}]
  }
  return [expr {abs($first - $second)}]
}

# Refuse constraints that lean on a file or a procedure outside them
proc check_self_contained {path} {
  set text [regsub -all -line {^\s*#.*$} [read_text $path] {}]
  set text [regsub -all {\{[^{}]*\}} $text {}]
  foreach word {source at_mean_arrival mean_clock_arrival} {
    if {[regexp "(^|\\s|\\\[)$word\\s" $text]} {
      fail "[file tail $path] calls $word"
    }
  }
  if {[regexp {\$[A-Za-z_:]} $text]} {
    fail "[file tail $path] uses a Tcl variable"
  }
}

# Commands of an SDC file, each with its continuation lines joined and the
# comment lines right above it, as {command {comment ...} first_line}
proc sdc_commands {path} {
  set commands {}
  set comments {}
  set command ""
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*#} $line]} {
        lappend comments $line
        continue
      }
      if {[string trim $line] eq ""} {
        set comments {}
        continue
      }
      set first $number
    }
    append command [string trimright $line \\] " "
    if {[string index [string trimright $line] end] eq "\\"} {
      continue
    }
    lappend commands [list [string trim [regsub -all {\s+} $command " "]] $comments $first]
    set command ""
    set comments {}
  }
  return $commands
}

proc is_exception {command} {
  return [regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s} $command]
}

# Words of a command at its outer level, with bracketed and braced groups
# kept whole
proc sdc_words {command} {
  set words {}
  set word ""
  set depth 0
  foreach char [split $command ""] {
    if {$char in {[ \{}} {
      incr depth
    } elseif {$char in {] \}}} {
      incr depth -1
    }
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
      }
      set word ""
    } else {
      append word $char
    }
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# Key of an exception that does not depend on how it is written: the
# command, its flags, the sorted objects of each option and its value
proc exception_key {command} {
  set words [sdc_words $command]
  set flags {}
  set options {}
  set values {}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      incr index
      set objects {}
      foreach {match kind names} [regexp -all -inline {get_(\w+)\s+\{?([^\]\}]*)\}?\]} [lindex $words $index]] {
        foreach name $names {
          lappend objects $kind:$name
        }
      }
      lappend options $word [lsort $objects]
    } elseif {[string index $word 0] eq "-"} {
      lappend flags $word
    } elseif {[string is double -strict $word]} {
      lappend values [format %g $word]
    } else {
      lappend values $word
    }
  }
  return [list [lindex $words 0] [lsort $flags] $options $values]
}

# Refuse an exception without a written reason on the lines above it
proc check_reasons {path} {
  set count 0
  foreach entry [sdc_commands $path] {
    lassign $entry command comments first
    if {![is_exception $command]} {
      continue
    }
    incr count
    if {[llength $comments] == 0} {
      fail "[file tail $path] has an exception without a written reason at line $first: $command"
    }
  }
  return $count
}

# Read the routed netlist view and one corner's parasitics in the open timer
proc read_flat {} {
  read_lef $::platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $::platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::final_dir/$::macro_master.lef
  read_liberty $::kit_dir/sky130_fd_sc_hd__$::corner.lib
  read_liberty $::sram_lib
  read_verilog $::view_dir/$::design.v
  link_design $::design
  set time [clock seconds]
  read_spef $::view_dir/${::design}_$::corner.spef
  puts "views: $::corner parasitics read in [expr {[clock seconds] - $time}] s"
}

# Write the abstract
if {$step eq "lef"} {
  read_db $final_dir/$design.odb

  # Block each layer in use over the whole die, so that the top routes
  # around the block and reaches the pins from the die edge
  write_abstract_lef -bloat_occupied_layers $work_dir/$design.lef

  # Block met5 only in a margin of met5's spacing around each supply strap.
  # The rest of met5 stays open for the chip's wires, and the straps stay
  # open for the chip's straps of the same net.
  lassign [read_abstract $work_dir/$design.lef] size pins
  lassign $size width height
  set margin [met5_spacing]
  set straps [strap_boxes $pins [list $power_net $ground_net]]
  set margins {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set left [expr {max(0.0, $x0 - $margin)}]
    set right [expr {min($width, $x1 + $margin)}]

    # Stop a margin at a neighbouring strap nearer than the spacing
    set below [expr {max(0.0, $y0 - $margin)}]
    set above [expr {min($height, $y1 + $margin)}]
    foreach other $straps {
      lassign $other - other_y0 - other_y1
      if {[overlap [list $left $below $right $above] $other] && $other ne $strap} {
        if {$other_y1 <= $y0} {
          set below [expr {max($below, $other_y1)}]
        } elseif {$other_y0 >= $y1} {
          set above [expr {min($above, $other_y0)}]
        }
      }
    }
    foreach box [list [list $left $below $right $y0] [list $left $y1 $right $above] \
                   [list $left $y0 $x0 $y1] [list $x1 $y0 $right $y1]] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $bx0 && $by1 > $by0} {
        lappend margins [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
      }
    }
  }

  set target [open $view_dir/$design.lef w]
  set section ""
  set layer ""
  foreach line [split [string trimright [read_text $work_dir/$design.lef] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
      set layer ""
    } elseif {$section eq "OBS" && [regexp {^\s*END\s*$} $line]} {
      puts $target "    LAYER met5 ;"
      puts $target [join $margins \n]
      set section ""
    } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer eq "met5"} {
      continue
    }
    if {$section eq "OBS" && $layer eq "met5" && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    puts $target $line
  }
  close $target
  puts [format "views: %d supply straps on met5, %d met5 obstructions in a margin of %.2f um around them" \
    [llength $straps] [llength $margins] $margin]
}

# Extract one corner's parasitics as sign-off does, in the open extractor
# and a session of its own, with the kit's rules derived from its calibre
# decks: maximum RC at the slow corner, nominal at the typical one and
# minimum at the fast one. The router's own extractor gave 4.6% more
# capacitance than sign-off's on r46, so it is not used here. The open tool
# cannot read the router's database and reads the layout as DEF.
if {$step eq "spef"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $final_dir/$macro_master.lef
  read_def $final_dir/$design.def

  # Set the resistance of each via cut (ohm). The technology LEF leaves it at
  # zero, and every via would be extracted as a short.
  set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  set extreme [dict get {ss max tt nom ff min} [string range $corner 0 1]]
  set rules [setting PDK_ROOT /opt/pdk]/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$extreme.calibre
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $work_dir/${design}_$corner.spef

  # Clear the date of the header
  set source [open $work_dir/${design}_$corner.spef]
  set target [open $view_dir/${design}_$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line {*DATE ""}
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $work_dir/${design}_$corner.spef
  puts "views: $corner extracted with [file tail $rules] and the via resistances"
}

# Write the routed netlist with supply pins
if {$step eq "netlist"} {
  read_db $final_dir/$design.odb
  write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
  puts "views: netlist with supply pins written"
}

# Write one mode's timing model at one corner
if {$step eq "lib"} {
  read_liberty $kit_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_lib
  read_db $final_dir/$design.odb
  read_spef $view_dir/${design}_$corner.spef

  # Copy the constraints without the driving cell. The model would count
  # the clock port's driver into every arc, and the top adds its own.
  set model_sdc $work_dir/${design}_${mode}_$corner.sdc
  set target [open $model_sdc w]
  foreach line [split [read_text $mode_sdc] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $target $line
    }
  }
  close $target

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min

  # Keep this the only corner of the session: with several loaded, the fast
  # model can take the slow corner's clock-to-output and hide hold misses at
  # the top
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $view_dir/${design}_${mode}_$corner.lib
  puts "views: $mode $corner timing model written"
}

# Write one mode's constraints, with each port budget on the register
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
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $work_dir/${design}_$mode.sdc

  # Take the written reason of each exception from the project's constraints
  check_reasons $mode_sdc
  set reasons {}
  foreach entry [sdc_commands $mode_sdc] {
    lassign $entry command comments first
    if {[is_exception $command]} {
      dict set reasons [exception_key $command] $comments
    }
  }

  # Drop the library that write_sdc names in each driving cell and lib cell,
  # the first corner's, so that the file reads at any corner. Put each
  # exception's reason above it, because write_sdc drops comments.
  set target [open $view_dir/${design}_$mode.sdc w]
  puts $target "# Sarlat-FAVG $mode mode, written from [file tail $mode_sdc] on the routed layout"
  set derates {}
  set lines {}
  foreach line [split [read_text $work_dir/${design}_$mode.sdc] \n] {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    if {[string match "set_timing_derate *" $line]} {
      regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
      if {[dict exists $derates $line]} {
        continue
      }
      dict set derates $line 1
    }
    lappend lines $line
    if {[string index $line end] eq "\\"} {
      continue
    }
    set command [string trim [regsub -all {\s+} [join [lmap part $lines {string trimright $part \\}] " "] " "]]
    if {[is_exception $command]} {
      set key [exception_key $command]
      if {[dict exists $reasons $key] && [llength [dict get $reasons $key]] > 0} {
        puts $target [join [dict get $reasons $key] \n]
      } elseif {![dict exists $reasons $key]} {
        fail "$mode: no exception of [file tail $mode_sdc] matches the written $command"
      }
    }
    puts $target [join $lines \n]
    set lines {}
  }
  close $target

  check_self_contained $view_dir/${design}_$mode.sdc
  set exceptions [check_reasons $view_dir/${design}_$mode.sdc]
  set text [read_text $view_dir/${design}_$mode.sdc]
  puts "views: $mode constraints written, [regexp -all -- {-reference_pin} $text] port delays on a reference register, $exceptions exceptions with their reasons"
  finish
}

# Trace each scan chain of the routed layout from its input port through the
# scan data pins to its output port, across buffers and inverter pairs
if {$step eq "scan"} {
  read_db $final_dir/$design.odb
  set block [ord::get_db_block]
  set stitch_table [setting VIEWS_STITCH build/$design/place/scan_chains.tsv]

  proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $master]} {
      return buffer
    }
    if {[regexp {__(clk)?inv\w*_\d+$} $master]} {
      return inverter
    }
    return ""
  }

  # Scan data loads of a net, as {inst inversions}, and the output ports it reaches
  proc scan_loads {net} {
    set loads {}
    set ports {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net inversions
      set pending [lrange $pending 1 end]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [list [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set kind [passes_through $inst]
        if {$pin eq "SCD"} {
          lappend loads [list $inst $inversions]
        } elseif {$kind ne "" && $pin eq "A"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$inversions + ($kind eq "inverter")}]]
            }
          }
        }
      }
    }
    return [list $loads $ports]
  }

  # Root port of the clock that reaches a flop, back through the tree
  proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return none
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        return none
      }
      set source [$driver getInst]
      set iterm ""
      foreach name {A CLK} {
        if {[$source findITerm $name] ne "NULL"} {
          set iterm [$source findITerm $name]
          break
        }
      }
      if {$iterm eq ""} {
        return none
      }
    }
    return none
  }

  # Read the chains as stitched
  set stitched {}
  foreach line [lrange [split [string trim [read_text $stitch_table]] \n] 1 end] {
    lassign [split $line \t] chain position instance clock
    dict lappend stitched $chain $instance
  }

  set table [open $view_dir/scan_chains.tsv w]
  puts $table "chain\tclock\tscan_in\tscan_out\tlength\tfirst\tlast"
  set total 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set flops {}
    set net [$input getNet]
    set output ""
    while {1} {
      lassign [scan_loads $net] loads ports
      if {[llength $loads] == 0} {
        set index [lsearch -index 0 -exact $ports "scan_out\[$chain\]"]
        if {$index < 0} {
          fail "chain $chain ends after [llength $flops] flops without reaching scan_out\[$chain\]"
        } else {
          lassign [lindex $ports $index] output inversions
          if {$inversions % 2} {
            fail "chain $chain reaches $output inverted"
          }
        }
        break
      }
      if {[llength $loads] > 1} {
        fail "chain $chain forks after [llength $flops] flops"
        break
      }
      lassign [lindex $loads 0] inst inversions
      if {$inversions % 2} {
        fail "chain $chain reaches [$inst getName] inverted"
      }
      if {[llength $flops] > $scan_chain_limit} {
        fail "chain $chain runs past $scan_chain_limit flops"
        break
      }
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$inst getName], whose Q is open"
        break
      }
    }
    set names [lmap inst $flops {$inst getName}]
    set clocks [lsort -unique [lmap inst $flops {clock_root $inst}]]
    if {[llength $clocks] != 1} {
      fail "chain $chain mixes clocks: $clocks"
    }
    if {$output ne "scan_out\[$chain\]"} {
      fail "chain $chain ends at '$output', not at scan_out\[$chain\]"
    }
    if {![dict exists $stitched $chain] || [dict get $stitched $chain] ne $names} {
      set expected [expr {[dict exists $stitched $chain] ? [llength [dict get $stitched $chain]] : 0}]
      fail "chain $chain holds [llength $names] flops in the routed layout, the stitch table $expected or another order"
    }
    if {[llength $names] > $scan_chain_limit} {
      fail "chain $chain holds [llength $names] flops, over $scan_chain_limit"
    }
    puts $table [join [list $chain [join $clocks ,] "scan_in\[$chain\]" $output [llength $names] [lindex $names 0] [lindex $names end]] \t]
    puts [format "views: chain %2d %-4s %4d flops, scan_in\[%d\] to %s" $chain [join $clocks ,] [llength $names] $chain $output]
    incr total [llength $names]
  }
  close $table
  if {[dict size $stitched] != $scan_chain_count} {
    fail "the stitch table holds [dict size $stitched] chains, not $scan_chain_count"
  }
  puts "views: $total scan flops in $scan_chain_count chains"
  finish
}

# Time one mode at one corner on the views in the open timer: each port's
# slacks with the delivered constraints less their reference pins, which a
# model cannot hold, and the clock arrival at the registers
if {$step eq "timing"} {
  read_flat

  # Derive the constraints: every port delay counts from the clock at its port
  set port_sdc $work_dir/ports_${mode}_$corner.sdc
  set target [open $port_sdc w]
  foreach line [split [read_text $view_dir/${design}_$mode.sdc] \n] {
    if {[regexp {^set_driving_cell\s} $line]} {
      continue
    }
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    puts $target $line
  }
  close $target
  read_sdc $port_sdc
  report_worst_slack -max
  report_worst_slack -min

  set ports [netlist_ports $view_dir/$design.v]
  lassign [read_constraints $port_sdc] clocks budgets
  set slacks [port_slacks $ports $budgets]
  write_slacks $view_dir/timing/ports_${mode}_$corner.tsv $slacks
  puts "views: $mode $corner slacks of [dict size $slacks] ports written"
  set shared [clock_slacks $budgets $ports]
  write_clock_slacks $view_dir/timing/clock_ports_${mode}_$corner.tsv $shared
  dict for {port entry} $shared {
    dict for {clock figures} $entry {
      puts [format "views: %s %s %s against %s, setup slack %s ns, hold %s ns" $mode $corner $port $clock {*}[lmap figure $figures {ns $figure}]]
    }
  }

  # Take the rising clock arrival at each register and at each SRAM clock
  # pin midway between early and late, as the constraints' budgets do. The
  # timing model's insertion counts every pin with a clock-to-output arc,
  # the SRAMs' clock pins too, and those gave the least and the greatest
  # insertion of clk on r42. Clock gates start no such arc and are left out.
  set macros [get_cells -quiet -filter "ref_name==$::macro_master" *]
  set macro_clock_pins [get_pins -quiet -of_objects $macros -filter is_register_clock==1]
  if {![llength $macros] || [llength $macro_clock_pins] != 2 * [llength $macros]} {
    fail "$mode $corner: [llength $macro_clock_pins] clock pins found on [llength $macros] SRAMs"
  }
  set table [open $view_dir/timing/clocks_${mode}_$corner.tsv w]
  puts $table "clock\tsinks\tearliest\tmin\tmean\tmax\tlatest\tskew"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set midway {}
    set earliest ""
    set latest ""
    foreach sink [clock_sink_arrivals $clock $::macro_master] {
      lassign $sink pin early late
      lappend midway [expr {($early + $late) / 2}]
      set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    if {[llength $midway] == 0} {
      fail "$mode $corner: clock $name reaches no register"
      continue
    }
    set low [tcl::mathfunc::min {*}$midway]
    set high [tcl::mathfunc::max {*}$midway]
    set mean [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
    puts $table [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name [llength $midway] $earliest $low $mean $high $latest [expr {$high - $low}]]
    puts [format "views: %s %s %s insertion %.3f to %.3f ns, mean %.3f, skew %.3f, over %d registers and SRAM clock pins" \
      $mode $corner $name $low $high $mean [expr {$high - $low}] [llength $midway]]
  }
  close $table
  finish
}

# Time the delivered constraints, or the project's own, on the views of one
# corner, and check the parasitics there
if {$step in {delivered project}} {
  if {$step eq "delivered"} {
    check_self_contained $view_dir/${design}_$mode.sdc
    check_reasons $view_dir/${design}_$mode.sdc
    if {$failures > 0} {
      finish
    }
  }
  read_flat
  if {$step eq "delivered"} {
    read_sdc $view_dir/${design}_$mode.sdc
  } else {
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "views: %s %s worst setup slack %.3f ns, hold %.3f ns, with the %s constraints" $mode $corner $setup $hold $step]
  lassign [read_constraints $view_dir/${design}_$mode.sdc] clocks budgets
  set slacks [port_slacks [netlist_ports $view_dir/$design.v] $budgets]
  dict set slacks "(worst)" [list all $setup $hold]
  write_slacks $check_dir/${step}_${mode}_$corner.tsv $slacks

  # Worst slacks of the paths that the architecture's known risks end on,
  # by the registers' names: lane inputs and sums, reference reads and the
  # pass-through stages
  if {$step eq "delivered" && $mode eq "func"} {
    set groups {
      "strip pixel tree in the rows"        {u_corr.g_row*.u_row.pixel_*/D}
      "lane multiply, from the pixel tree"  {u_corr.g_row*.u_row.g_lane*.u_lane.product*/D}
      "lane accumulate, 27 bits"            {u_corr.g_row*.u_row.g_lane*.u_lane.sum*/D}
      "reference read, wall registers"      {u_ref_wall_*/D}
      "reference read, read hub"            {u_corr.u_hub.*/D}
      "reference window in the rows"        {u_corr.g_row*.u_row.shadow*/D u_corr.g_row*.u_row.feed*/D u_corr.g_row*.u_row.window*/D}
      "pass-through, input to stage 1"      {u_aux.stage1_*/D}
      "pass-through, stage 1 to stage 2"    {u_aux.stage2_*/D}
      "pass-through, stage 2 to output"     {aux_out_*}
    }
    set table [open $check_dir/groups_$corner.tsv w]
    puts $table "group\tendpoints\tsetup\thold"
    foreach {group patterns} $groups {
      set ends {}
      foreach pattern $patterns {
        if {[string match */D $pattern]} {
          set ends [concat $ends [get_pins -quiet $pattern]]
        } else {
          set ends [concat $ends [get_ports -quiet $pattern]]
        }
      }
      if {[llength $ends] == 0} {
        fail "$corner: no endpoint of the group '$group'"
        continue
      }
      set slacks {}
      foreach side {max min} {
        set worst "-"
        foreach path [find_timing_paths -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "-" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend slacks [ns $worst]
      }
      puts $table [join [list $group [llength $ends] {*}$slacks] \t]
      puts [format "views: %s %-36s %6d endpoints, setup slack %s ns, hold %s ns" $corner $group [llength $ends] {*}$slacks]
    }
    close $table
  }

  # Count drivers without parasitics on nets that have a load; unconnected
  # outputs and nets without a load have no wires to extract
  if {$step eq "delivered" && $mode eq "func"} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unloaded 0
    set unwired {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      # Take the net of an input port by the port's own name
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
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
  finish
}

# Time one mode's model of one corner at the ports, in a top that holds
# nothing but the block, and compare each port with the flat block
if {$step eq "model"} {
  set wrapper $work_dir/${design}_top_${mode}_$corner.v
  set ports [netlist_ports $view_dir/$design.v]
  set buses {}
  foreach entry $ports {
    lassign $entry name direction
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  # Write the top, bus by bus
  set stream [open $wrapper w]
  puts $stream "module ${design}_top ([join [dict keys $buses] {, }]);"
  dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $stream "  [dict get $directions $base] $range$base;"
  }
  puts $stream "  $design block ([join [lmap base [dict keys $buses] {string cat . $base ( $base )}] {, }]);"
  puts $stream "endmodule"
  close $stream

  # The model's setup and hold arcs carry the constraints' derates, but its
  # clock-to-output arcs do not, so the derates stand in the top as in the
  # block. Those on the macros name cells that the model hides.
  set model $view_dir/${design}_${mode}_$corner.lib
  read_liberty $model
  read_verilog $wrapper
  link_design ${design}_top
  set model_sdc $work_dir/model_${mode}_$corner.sdc
  set target [open $model_sdc w]
  foreach line [split [read_text $work_dir/ports_${mode}_$corner.sdc] \n] {
    if {[regexp {get_lib_cells|^current_design} $line]} {
      continue
    }
    puts $target $line
  }
  close $target
  read_sdc $model_sdc

  # Compare the model's clock insertion at zero slew with the arrivals
  # measured at the registers
  lassign [read_constraints $work_dir/ports_${mode}_$corner.sdc] clocks budgets
  set measured {}
  foreach line [lrange [split [string trim [read_text $view_dir/timing/clocks_${mode}_$corner.tsv]] \n] 1 end] {
    lassign [split $line \t] clock registers earliest low mean high
    dict set measured $clock [list $low $high]
  }
  set pin ""
  set type ""
  set insertion {}
  foreach line [split [read_text $model] \n] {
    if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && [regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      if {![dict exists $insertion $pin $type]} {
        dict set insertion $pin $type $value
      }
    }
  }
  dict for {clock entry} $clocks {
    set source [dict get $entry source]
    if {![dict exists $measured $clock] || ![dict exists $insertion $source min_clock_tree_path] || ![dict exists $insertion $source max_clock_tree_path]} {
      fail "$mode $corner: no clock insertion of $clock in the model or the measurement"
      continue
    }
    lassign [dict get $measured $clock] low high
    set model_low [dict get $insertion $source min_clock_tree_path]
    set model_high [dict get $insertion $source max_clock_tree_path]
    puts [format "views: %s %s %s insertion %.3f to %.3f ns in the model, %.3f to %.3f measured" $mode $corner $clock $model_low $model_high $low $high]
    if {abs($model_low - $low) > $port_tolerance || abs($model_high - $high) > $port_tolerance} {
      fail "$mode $corner: the model's insertion of $clock differs from the measured one"
    }
  }

  # Compare with the flat block's slacks at each port, and at each clock of
  # an input that carries a delay against more than one
  set flat [read_slacks $view_dir/timing/ports_${mode}_$corner.tsv]
  set flat_shared [read_clock_slacks $view_dir/timing/clock_ports_${mode}_$corner.tsv]
  set modelled [port_slacks $ports $budgets]
  set modelled_shared [clock_slacks $budgets $ports]
  set table [open $check_dir/model_${mode}_$corner.tsv w]
  puts $table "port\tdirection\tclock\tflat_setup\tflat_hold\tmodel_setup\tmodel_hold\tdifference"
  set worst 0.0
  set worst_port ""
  set compared 0
  set sources [lmap clock [dict keys $clocks] {dict get $clocks $clock source}]
  foreach entry $ports {
    lassign $entry port direction
    if {$port in $sources} {
      continue
    }
    if {![dict exists $flat $port]} {
      fail "$mode $corner: the flat timing lacks port $port"
      continue
    }
    lassign [dict get $flat $port] - flat_max flat_min
    lassign [dict get $modelled $port] - model_max model_min
    set cases [list $port "" $flat_max $flat_min $model_max $model_min]
    foreach clock [expr {$direction eq "input" ? [shared_clocks $budgets $port] : {}}] {
      if {![dict exists $flat_shared $port $clock] || ![dict exists $modelled_shared $port $clock]} {
        fail "$mode $corner: no slack of $port against $clock in the flat block or the model"
        continue
      }
      lappend cases "$port on $clock" $clock {*}[dict get $flat_shared $port $clock] {*}[dict get $modelled_shared $port $clock]
      if {[lindex $cases end-3] eq "INF" || [lindex $cases end-1] eq "INF"} {
        fail "$mode $corner: no setup path of $port against $clock in the flat block or the model"
      }
    }
    set shared [expr {[llength $cases] > 6}]
    foreach {name clock flat_max flat_min model_max model_min} $cases {
      set difference 0.0
      foreach {first second} [list $flat_max $model_max $flat_min $model_min] {
        set gap [slack_difference $first $second]
        if {$gap eq "INF"} {
          set difference INF
          break
        }
        set difference [expr {max($difference, $gap)}]
      }

      # Write one row for each clock of a shared input, and one for any other port
      if {$clock ne "" || !$shared} {
        set label [expr {$clock ne "" ? $clock : [dict exists $budgets $port clock] ? [dict get $budgets $port clock] : "-"}]
        set figures [concat [port_figures $clocks $budgets $port $direction $flat_max $flat_min $clock] \
          [port_figures $clocks $budgets $port $direction $model_max $model_min $clock]]
        puts $table [join [concat [list $port $direction $label] $figures [list $difference]] \t]
      }
      if {$difference eq "INF"} {
        fail "$mode $corner: $name is timed in one of the model and the flat block only (flat $flat_max $flat_min, model $model_max $model_min)"
        continue
      }
      if {$clock eq "" && ($flat_max ne "INF" || $flat_min ne "INF")} {
        incr compared
      }
      if {$difference > $worst} {
        set worst $difference
        set worst_port $name
      }
      if {$difference > $port_tolerance} {
        fail [format "%s %s: %s differs by %.3f ns (flat %s %s, model %s %s)" $mode $corner $name $difference $flat_max $flat_min $model_max $model_min]
      }
    }
  }
  close $table
  puts [format "views: %s %s model against the flat block at %d timed ports, largest difference %.4f ns at %s, tolerance %.3f ns" \
    $mode $corner $compared $worst $worst_port $port_tolerance]
  finish
}

# Compare the delivered constraints' timing with the project's own
if {$step eq "compare"} {
  set delivered [read_slacks $check_dir/delivered_${mode}_$corner.tsv]
  set project [read_slacks $check_dir/project_${mode}_$corner.tsv]
  set worst 0.0
  set worst_port ""
  dict for {port entry} $project {
    if {![dict exists $delivered $port]} {
      fail "$mode $corner: the delivered constraints lack $port"
      continue
    }
    lassign $entry - project_max project_min
    lassign [dict get $delivered $port] - delivered_max delivered_min
    foreach {first second} [list $project_max $delivered_max $project_min $delivered_min] {
      set gap [slack_difference $first $second]
      if {$gap eq "INF" || $gap > $port_tolerance} {
        fail "$mode $corner: $port slack $second with the delivered constraints, $first with the project's"
        break
      }
      if {$gap > $worst} {
        set worst $gap
        set worst_port $port
      }
    }
  }
  puts [format "views: %s %s delivered constraints against the project's at %d ports, largest difference %.4f ns at %s" \
    $mode $corner [dict size $project] $worst $worst_port]
  finish
}

# Check the abstract against the routed layout: size, every pin's shapes,
# edge and layer, the supply straps on met5 and the obstructions
if {$step eq "abstract"} {
  read_db $final_dir/$design.odb
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign [read_abstract $view_dir/$design.lef] size pins obstructions
  lassign $size width height

  set die [$block getDieArea]
  set die_size [format "%.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  if {$size eq "" || [format "%.3f x %.3f" {*}$size] ne $die_size} {
    fail "abstract is [join $size { x }] um, the die $die_size um"
  }
  puts "views: abstract $die_size um"

  proc box_text {layer x0 y0 x1 y1} {
    return [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
  }

  # Signal pins as placed
  set edges {}
  set placed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    dict set placed $name 1
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [box_text [[$box getTechLayer] getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
    if {![dict exists $pins $name]} {
      fail "abstract has no pin $name"
      continue
    }
    set abstract_shapes [lmap shape [dict get $pins $name] {box_text [lindex $shape 0] {*}[lindex $shape 1]}]
    if {[lsort $shapes] ne [lsort $abstract_shapes]} {
      fail "pin $name is [join $abstract_shapes {, }] in the abstract, [join $shapes {, }] in the layout"
      continue
    }
    lassign [lindex [dict get $pins $name] 0] layer box
    set edge [pin_edge $box $width $height]
    set planned [planned_edge $name]
    set planned_layer [expr {$planned in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {$edge ne $planned || $layer ne $planned_layer} {
      fail "pin $name is on $layer at the $edge edge, planned on $planned_layer at the $planned edge"
    }
    dict incr edges "$edge $layer"
  }
  dict for {name shapes} $pins {
    if {$name ni [list $power_net $ground_net] && ![dict exists $placed $name]} {
      fail "abstract has a pin $name that the layout lacks"
    }
  }
  dict for {key count} $edges {
    puts "views: $count pins at the [lindex $key 0] edge on [lindex $key 1]"
  }

  # Supply straps: the abstract's shapes of each supply are the layout's met5 wires
  foreach supply [list $power_net $ground_net] {
    set wires {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} {
          continue
        }
        lappend wires [box_text met5 [expr {[$sbox xMin] / $dbu}] [expr {[$sbox yMin] / $dbu}] \
          [expr {[$sbox xMax] / $dbu}] [expr {[$sbox yMax] / $dbu}]]
      }
    }
    set abstract_shapes {}
    if {[dict exists $pins $supply]} {
      set abstract_shapes [lmap shape [dict get $pins $supply] {box_text [lindex $shape 0] {*}[lindex $shape 1]}]
    }
    if {[llength $wires] == 0 || [lsort -unique $wires] ne [lsort -unique $abstract_shapes]} {
      fail "$supply has [llength $abstract_shapes] shapes in the abstract and [llength $wires] met5 straps in the layout, or they differ"
    }
    puts "views: $supply on [llength [lsort -unique $abstract_shapes]] met5 straps"
  }

  # Obstructions: met1 to met4 over the whole die
  foreach layer {met1 met2 met3 met4} {
    set whole 0
    if {[dict exists $obstructions $layer]} {
      foreach box [dict get $obstructions $layer] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
          set whole 1
        }
      }
    }
    if {!$whole} {
      fail "$layer is not obstructed over the whole die"
    }
  }

  # met5 is blocked in a margin of met5's spacing around each strap and
  # nowhere else
  set margin [met5_spacing]
  set straps [strap_boxes $pins [list $power_net $ground_net]]
  set reach {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    lappend reach [list [expr {max(0.0, $x0 - $margin)}] [expr {max(0.0, $y0 - $margin)}] \
      [expr {min($width, $x1 + $margin)}] [expr {min($height, $y1 + $margin)}]]
  }
  set blocked {}
  if {[dict exists $obstructions met5]} {
    set blocked [dict get $obstructions met5]
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    foreach strap $straps {
      if {[overlap $box $strap]} {
        fail "a met5 obstruction at y $y0 to $y1 covers the strap at y [lindex $strap 1] to [lindex $strap 3]"
      }
    }
    set inside 0
    foreach area $reach {
      lassign $area ax0 ay0 ax1 ay1
      if {$x0 >= $ax0 - 0.001 && $y0 >= $ay0 - 0.001 && $x1 <= $ax1 + 0.001 && $y1 <= $ay1 + 0.001} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      fail "a met5 obstruction at x $x0 to $x1, y $y0 to $y1 lies off the margin of every strap"
    }
  }
  set open_area [expr {[covered_area [concat $reach $straps $blocked]] - [covered_area [concat $straps $blocked]]}]
  if {[llength $straps] == 0} {
    fail "the abstract has no supply strap on met5"
  } elseif {$open_area > 1.0} {
    fail [format "met5 leaves %.1f um2 of the straps' %.2f um margin unblocked" $open_area $margin]
  }
  set die_area [expr {$width * $height}]
  puts [format "views: met1 to met4 obstructed over the die; met5 obstructed over %.1f um2 (%.2f%% of the die) in a %.2f um margin around %d straps, which take %.2f%% more" \
    [covered_area $blocked] [expr {100.0 * [covered_area $blocked] / $die_area}] $margin [llength $straps] \
    [expr {100.0 * [covered_area $straps] / $die_area}]]
  finish
}

# Check that the netlists with and without supply pins hold the same cells
if {$step eq "netlists"} {
  proc instances {path} {
    set cells {}
    set stream [open $path]
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(} $line -> cell name]} {
        dict set cells $name $cell
      }
    }
    close $stream
    return $cells
  }
  set plain [instances $view_dir/$design.v]
  set powered [instances $view_dir/${design}_pg.v]
  if {[dict size $plain] == 0 || [dict size $plain] != [dict size $powered]} {
    fail "the netlist holds [dict size $plain] instances, the one with supply pins [dict size $powered]"
  }
  set differing 0
  dict for {name cell} $plain {
    if {![dict exists $powered $name] || [dict get $powered $name] ne $cell} {
      incr differing
    }
  }
  if {$differing > 0} {
    fail "$differing instances differ between the two netlists"
  }
  set plain_ports [netlist_ports $view_dir/$design.v]
  set powered_ports [netlist_ports $view_dir/${design}_pg.v]
  foreach supply [list $power_net $ground_net] {
    if {[lsearch -index 0 -exact $powered_ports $supply] < 0} {
      fail "the netlist with supply pins has no port $supply"
    }
  }
  set signal_ports [lsearch -all -inline -not -regexp -index 0 $powered_ports "^($power_net|$ground_net)\$"]
  if {[lsort $signal_ports] ne [lsort $plain_ports]} {
    fail "the two netlists have different signal ports"
  }
  puts "views: both netlists hold [dict size $plain] instances and [llength $plain_ports] signal ports"
  finish
}

# Count the cells of the routed netlist by type and by the role that the
# flow's instance names give them, beside the approved cell check's verdict
if {$step eq "cells"} {
  set netlist [setting VIEWS_NETLIST $view_dir/$design.v]
  set verdict [string trim [lindex [split [string trim [read_text $check_dir/cell_check.log]] \n] end]]
  set approved {}
  foreach name [split [read_text $kit_dir/approved_cells.txt] \n] {
    if {[string trim $name] ne ""} {
      dict set approved [string trim $name] 1
    }
  }
  set roles {
    {^FILLER_}                                            "fill and decap"
    {^TAP_}                                               "tap"
    {^ANTENNA_}                                           "antenna diode"
    {^clkbuf_|^clkload}                                   "clock tree buffer"
    {^skew_}                                              "clock buffer of the ECO"
    {^eco_}                                               "logic of the ECO"
    {^spare_}                                             "spare cell"
    {^hold}                                               "hold buffer"
    {^(rebuffer|load_slew|max_cap|wire|antbuf|antload|split)\d} "repair buffer"
    {^(input|output|macro_out)\d}                         "port and macro output buffer"
    {^_\d+_$}                                             "synthesized logic"
  }
  set types {}
  set by_role {}
  set role_types {}
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(} $line -> cell name]} {
      continue
    }
    dict incr types $cell
    set role "register, clock gate or macro"
    foreach {pattern label} $roles {
      if {[regexp $pattern $name]} {
        set role $label
        break
      }
    }
    dict incr by_role $role
    dict set role_types $role $cell 1
  }
  close $stream

  set total [tcl::mathop::+ {*}[dict values $types]]
  set off 0
  set report [open $view_dir/cell_list.rpt w]
  puts $report "Cell list of the routed netlist"
  puts $report ""
  puts $report "Netlist:   [file tail $netlist]"
  puts $report "Approved:  $kit_dir/approved_cells.txt"
  puts $report "Generator: make report-cells (flow/views.tcl, step cells), verdict from scripts/check_cell_list.tcl"
  puts $report "Verdict:   $verdict"
  puts $report ""
  puts $report [format "%-44s %9s  %s" "Cell" "Instances" "Status"]
  foreach cell [lsort [dict keys $types]] {
    if {[dict exists $approved $cell]} {
      set status approved
    } elseif {$cell eq $macro_master} {
      set status "allowed macro"
    } else {
      set status "NOT APPROVED"
      incr off [dict get $types $cell]
    }
    puts $report [format "%-44s %9d  %s" $cell [dict get $types $cell] $status]
  }
  puts $report [format "%-44s %9d" "Total, [dict size $types] cell types" $total]
  puts $report ""
  puts $report [format "%-44s %9s  %s" "Role, by instance name" "Instances" "Cell types"]
  foreach role [lsort [dict keys $by_role]] {
    puts $report [format "%-44s %9d  %d" $role [dict get $by_role $role] [dict size [dict get $role_types $role]]]
  }
  puts $report ""
  puts $report [format "%-44s %9s" "Family" "Instances"]
  foreach {family pattern} {
    "adders (fa, ha, maj3)"            {__(fa|ha|maj3)_\d+$}
    "multiplexers (mux2, mux2i, mux4)" {__mux(2|2i|4)_\d+$}
    "exclusive or (xor, xnor)"         {__x(n)?or[23]_\d+$}
  } {
    set count 0
    dict for {cell number} $types {
      if {[regexp $pattern $cell]} {
        incr count $number
      }
    }
    puts $report [format "%-44s %9d" $family $count]
  }
  close $report

  puts "views: $total instances of [dict size $types] cell types, $off off the approved list"
  foreach role [lsort [dict keys $by_role]] {
    puts [format "views:   %-32s %7d" $role [dict get $by_role $role]]
  }
  if {$off > 0} {
    fail "$off instances off the approved list"
  }
  if {![regexp {^cell list check: pass, (\d+) instances} $verdict -> counted]} {
    fail "the approved cell check did not pass: $verdict"
  } elseif {$counted != $total} {
    fail "the approved cell check counted $counted instances, this report $total"
  }
  finish
}

# Tables for the integration notes: pins by edge, supply straps and clock
# insertion
if {$step eq "tables"} {
  lassign [read_abstract $view_dir/$design.lef] size pins
  lassign $size width height

  # Pins, one row for each bus
  set groups {}
  dict for {name shapes} $pins {
    if {$name in [list $power_net $ground_net]} {
      continue
    }
    lassign [lindex $shapes 0] layer box
    lassign $box x0 y0 x1 y1
    set edge [pin_edge $box $width $height]
    set position [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    set base [regsub {\[\d+\]$} $name {}]
    regexp {\[(\d+)\]$} $name -> bit
    dict lappend groups [list $edge $layer $base] [list [expr {[info exists bit] ? $bit : ""}] $position]
    unset -nocomplain bit
  }
  set rows {}
  dict for {key members} $groups {
    lassign $key edge layer base
    set bits [lmap member $members {lindex $member 0}]
    set positions [lmap member $members {lindex $member 1}]
    set label $base
    if {[lindex $bits 0] ne ""} {
      set label "$base\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    }
    lappend rows [list $edge $label $layer [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  }
  set rows [lsort -command {apply {{a b} {
    set order {west 0 north 1 east 2 south 3}
    set edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$edge != 0} {
      return $edge
    }
    return [expr {[lindex $a 3] < [lindex $b 3] ? -1 : ([lindex $a 3] > [lindex $b 3])}]
  }}} $rows]
  set stream [open $view_dir/pins.rst w]
  puts $stream ".. list-table::\n   :header-rows: 1\n\n   * - Edge\n     - Pins\n     - Layer\n     - From (um)\n     - To (um)"
  foreach row $rows {
    lassign $row edge label layer low high
    puts $stream [format "   * - %s\n     - ``%s``\n     - %s\n     - %.2f\n     - %.2f" $edge $label $layer $low $high]
  }
  close $stream

  # Supply straps: width, the regular pitch and offset, and the straps off it
  set straps {}
  foreach supply [list $power_net $ground_net] {
    foreach shape [dict get $pins $supply] {
      lassign $shape layer box
      lassign $box x0 y0 x1 y1
      lappend straps [list [expr {($y0 + $y1) / 2}] $supply [expr {$y1 - $y0}] $x0 $x1]
    }
  }
  set straps [lsort -real -index 0 $straps]
  set widths [lsort -unique -real [lmap strap $straps {format %.3f [lindex $strap 2]}]]
  set ground [lmap strap $straps {expr {[lindex $strap 1] eq $ground_net ? [lindex $strap 0] : [continue]}}]
  set steps {}
  foreach a [lrange $ground 0 end-1] b [lrange $ground 1 end] {
    dict incr steps [format %.3f [expr {$b - $a}]]
  }
  set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
  set phases {}
  foreach center $ground {
    dict incr phases [format %.2f [expr {fmod($center, $pitch)}]]
  }
  set phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
  set stream [open $view_dir/straps.rst w]
  puts $stream "Straps: width [join $widths {, }] um, pitch $pitch um, $ground_net centers at $phase um plus a whole number of pitches from the die's lower edge, $power_net half a pitch above each."
  puts $stream ""
  puts $stream ".. list-table::\n   :header-rows: 1\n\n   * - Net\n     - Center y (um)\n     - From x (um)\n     - To x (um)\n     - Pattern"
  set regular 0
  foreach strap $straps {
    lassign $strap center supply strap_width x0 x1
    set offset [expr {$supply eq $ground_net ? 0.0 : $pitch / 2}]
    set residue [expr {fmod($center - $offset - $phase + 10 * $pitch, $pitch)}]
    set on_pattern [expr {min($residue, $pitch - $residue) < 0.01}]
    incr regular $on_pattern
    puts $stream [format "   * - %s\n     - %.2f\n     - %.2f\n     - %.2f\n     - %s" $supply $center $x0 $x1 [expr {$on_pattern ? "regular" : "over a macro ring"}]]
  }
  close $stream
  puts "views: [llength $straps] straps, $regular of them on the regular pattern, pitch $pitch um, width [join $widths {, }] um"

  # Clock insertion at each corner
  set stream [open $view_dir/clocks.rst w]
  puts $stream ".. list-table::\n   :header-rows: 1\n\n   * - Clock\n     - Corner\n     - Registers and SRAM clock pins\n     - Earliest (ns)\n     - Min (ns)\n     - Mean (ns)\n     - Max (ns)\n     - Latest (ns)\n     - Skew (ns)"
  foreach clock {clk pclk} {
    foreach corner $corners {
      foreach line [lrange [split [string trim [read_text $view_dir/timing/clocks_func_$corner.tsv]] \n] 1 end] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq $clock} {
          puts $stream "   * - ``$clock``\n     - $corner\n     - [join [lrange $fields 1 end] "\n     - "]"
        }
      }
    }
  }
  close $stream

  puts "views: tables of pins, straps and clocks written"
  finish
}

# Names of ports, with the bits of each bus in runs, such as a[7:4] and b
proc port_runs {ports} {
  set buses {}
  foreach port $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base bit]} {
      dict lappend buses $base $bit
    } else {
      dict set buses $port {}
    }
  }
  set names {}
  foreach base [lsort [dict keys $buses]] {
    set bits [lsort -integer -unique [dict get $buses $base]]
    if {[llength $bits] == 0} {
      lappend names $base
      continue
    }
    set runs {}
    set low [lindex $bits 0]
    set high $low
    foreach bit [concat [lrange $bits 1 end] end] {
      if {$bit ne "end" && $bit == $high + 1} {
        set high $bit
        continue
      }
      lappend runs [expr {$high == $low ? "$low" : "$high:$low"}]
      set low $bit
      set high $bit
    }
    lappend names "$base\[[join [lreverse $runs] ,]\]"
  }
  return $names
}

# Table of the port figures of each mode and corner, the worst of each bus
# on each clock, and the ports that no timed path reaches
if {$step eq "ports"} {
  # Read the clock of each scan chain from the stitch table
  set stitch_table [setting VIEWS_STITCH build/$design/place/scan_chains.tsv]
  set chain_clocks {}
  foreach line [lrange [split [string trim [read_text $stitch_table]] \n] 1 end] {
    lassign [split $line \t] chain position instance clock
    dict set chain_clocks $chain $clock 1
  }
  dict for {chain clocks} $chain_clocks {
    if {[dict size $clocks] != 1} {
      fail "chain $chain of the stitch table mixes clocks: [dict keys $clocks]"
    }
  }

  set stream [open $view_dir/port_timing.rst w]
  foreach mode {func shift} {
    puts $stream "$mode mode\n"
    puts $stream ".. list-table::\n   :header-rows: 1\n\n   * - Pins\n     - Clock\n     - Corner\n     - Setup or max clock-to-output (ns)\n     - Hold or min clock-to-output (ns)"
    set untimed {}
    set unbudgeted {}
    foreach corner $corners {
      set path $check_dir/model_${mode}_$corner.tsv
      if {![file exists $path]} {
        fail "no port figures of $mode at $corner"
        continue
      }

      # Group the bits of each bus by their clock, so that each scan chain
      # stands under the clock of its own flops
      set worst {}
      set bits {}
      set flat [read_slacks $view_dir/timing/ports_${mode}_$corner.tsv]
      foreach line [lrange [split [string trim [read_text $path]] \n] 1 end] {
        lassign [split $line \t] port direction clock late early
        if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $port -> chain]} {
          if {![dict exists $chain_clocks $chain]} {
            fail "$mode $corner: $port has no chain in the stitch table"
            continue
          }
          set chain_clock [lindex [dict keys [dict get $chain_clocks $chain]] 0]
          if {$clock ne $chain_clock} {
            fail "$mode $corner: $port is timed on $clock, the flops of chain $chain on $chain_clock"
          }
          set clock $chain_clock
        }
        set base [regsub {\[\d+\]$} $port {}]
        if {$late eq "-" && $early eq "-"} {
          lassign [dict get $flat $port] - slack_max slack_min
          if {$slack_max eq "INF" && $slack_min eq "INF"} {
            dict set untimed $corner $port 1
          } else {
            dict set unbudgeted $port 1
          }
          continue
        }
        set key [list $base $direction $clock]
        if {[regexp {\[(\d+)\]$} $port -> bit]} {
          dict lappend bits $key $bit
        }
        foreach {index value} [list 0 $late 1 $early] {
          if {$value eq "-"} {
            continue
          }
          if {![dict exists $worst $key]} {
            dict set worst $key [list - -]
          }
          set current [lindex [dict get $worst $key] $index]
          set keep [expr {$current eq "-" || ($index == 0 || $direction eq "input" ? $value > $current : $value < $current)}]
          if {$keep} {
            dict set worst $key [lreplace [dict get $worst $key] $index $index $value]
          }
        }
      }

      # Name a bus by its bits only where its bits run on more than one clock
      set clocks_of {}
      foreach key [dict keys $worst] {
        dict lappend clocks_of [lrange $key 0 1] [lindex $key 2]
      }
      foreach key [lsort [dict keys $worst]] {
        lassign $key base direction clock
        set label $base
        if {[llength [dict get $clocks_of [list $base $direction]]] > 1 && [dict exists $bits $key]} {
          set label [lindex [port_runs [lmap bit [dict get $bits $key] {string cat $base \[ $bit \]}]] 0]
        }
        lassign [dict get $worst $key] late early
        puts $stream "   * - ``$label ($direction)``\n     - $clock\n     - $corner\n     - [ns $late]\n     - [ns $early]"
      }
    }
    puts $stream ""

    # Name the ports without a figure, at every corner at once where they agree
    set lists [lsort -unique [lmap corner $corners {expr {[dict exists $untimed $corner] ? [port_runs [dict keys [dict get $untimed $corner]]] : {}}}]]
    if {[llength $lists] == 1 && [lindex $lists 0] ne ""} {
      puts $stream "No timed path reaches these ports in $mode mode, so they have no figure: [join [lmap port [lindex $lists 0] {string cat `` $port ``}] {, }].\n"
    } elseif {[llength $lists] > 1} {
      foreach corner $corners {
        if {[dict exists $untimed $corner]} {
          puts $stream "No timed path reaches these ports in $mode mode at $corner, so they have no figure there: [join [lmap port [port_runs [dict keys [dict get $untimed $corner]]] {string cat `` $port ``}] {, }].\n"
        }
      }
    }
    if {[dict size $unbudgeted] > 0} {
      puts $stream "These ports are timed but have no external delay, so they have no figure in $mode mode: [join [lmap port [port_runs [dict keys $unbudgeted]] {string cat `` $port ``}] {, }].\n"
    }
    dict for {corner ports} $untimed {
      puts "views: $mode $corner: no timed path reaches [join [port_runs [dict keys $ports]] {, }]"
    }
  }
  close $stream

  # Slacks of the paths of the known risks at each corner
  set stream [open $view_dir/risks.rst w]
  puts $stream ".. list-table::\n   :header-rows: 1\n\n   * - Paths\n     - Corner\n     - Endpoints\n     - Setup slack (ns)\n     - Hold slack (ns)"
  foreach corner $corners {
    foreach line [lrange [split [string trim [read_text $check_dir/groups_$corner.tsv]] \n] 1 end] {
      lassign [split $line \t] group endpoints setup hold
      puts $stream "   * - $group\n     - $corner\n     - $endpoints\n     - $setup\n     - $hold"
    }
  }
  close $stream
  puts "views: table of port figures and of the known risks written"
  finish
}

puts "views: $step took [expr {[clock seconds] - $start}] s"
