# Libraries, design and constraints

source [file join [file dirname [info script]] config.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set kit_dir [setting PNR_KIT build/kit]
set netlist [setting PNR_NETLIST build/$design/synth/$design.v]
set sdc_file [setting PNR_SDC constraints/${design}_func.sdc]
set result_dir [setting PNR_RESULTS build/$design/place]
set report_dir $result_dir/reports
file mkdir $result_dir $report_dir

set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Copy the macro's LEF with a gate area on every input, because the kit's LEF
# has none and the antenna check would not see long nets into the macros.
set sram_lef $result_dir/$macro_master.lef
set source [open $sram_dir/lef/$macro_master.lef]
set target [open $sram_lef w]
set in_input 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*PIN } $line]} {
    set in_input 0
  }
  if {[regexp {DIRECTION INPUT} $line]} {
    set in_input 1
  }
  if {$in_input && [regexp {^\s*PORT} $line]} {
    puts $target "      ANTENNAGATEAREA 0.06 ;"
    set in_input 0
  }
  puts $target $line
}
close $source
close $target

# Copy the macro's Liberty without its 0.04 ns input slew limit, which no
# cell meets; the SDC's max transition binds instead.
set sram_lib $result_dir/${macro_master}_TT_1p8V_25C.lib
set source [open $sram_dir/lib/${macro_master}_TT_1p8V_25C.lib]
set target [open $sram_lib w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*max_transition\s*:} $line]} {
    puts $target $line
  }
}
close $source
close $target

# Read technology and cells
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef

# Read approved timing views
define_corners slow fast
read_liberty -corner slow [lindex [glob $kit_dir/*ss_100C_1v60*.lib] 0]
read_liberty -corner fast [lindex [glob $kit_dir/*ff_n40C_1v95*.lib] 0]
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib

# Read the design
if {[info exists stage_input]} {
  read_db $result_dir/$stage_input
} else {
  read_verilog $netlist
  link_design $design
}
read_sdc $sdc_file

# Set wire values
set_layer_rc -layer li1 -resistance 7.176e-02 -capacitance 1.499e-04
set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.724e-04
set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.362e-04
set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.150e-04
set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.481e-04
set_layer_rc -layer met5 -resistance 1.781e-05 -capacitance 1.541e-04
set_layer_rc -via mcon -resistance 9.249e-03
set_layer_rc -via via -resistance 4.500e-03
set_layer_rc -via via2 -resistance 3.369e-03
set_layer_rc -via via3 -resistance 3.766e-04
set_layer_rc -via via4 -resistance 5.800e-06
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4

# Set routing layers once the floorplan has tracks
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Add new cells to a fence's group before each legalization: those that
# stand inside the fence, and clock buffers whose loads are all in it, moved
# to the middle of their loads. Buffers from repair and the clock tree join
# no group, so the tree builder and the legalizer keep them out of the wall
# channels, and their nets then run round the macros.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ni {CORE CORE_ANTENNACELL}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target ""
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set target $group
        break
      }
    }

    # Loads of a clock tree buffer, all in one group
    if {$target eq "" && [clock_driver $inst]} {
      set groups {}
      set load_x 0
      set load_y 0
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_box [[$load getInst] getBBox]
          lappend groups [[$load getInst] getGroup]
          set load_x [expr {$load_x + ([$load_box xMin] + [$load_box xMax]) / 2}]
          set load_y [expr {$load_y + ([$load_box yMin] + [$load_box yMax]) / 2}]
          incr loads
        }
      }
      set groups [lsort -unique $groups]
      if {$loads == 0 || [llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
        continue
      }
      set target [lindex $groups 0]
      $inst setLocation [expr {$load_x / $loads}] [expr {$load_y / $loads}]
      incr moved
    }
    if {$target eq ""} {
      continue
    }
    $target addInst $inst
    incr joined
  }
  puts "fences: $joined new cells joined, $moved of them moved to their loads"
}

# Extract the routed wires with the kit's maximum RC rules for the slow
# corner and its minimum rules for the fast one. The timer takes extracted
# parasitics only from a SPEF, so each extraction is written and read back.
# The technology LEF gives the cut layers no resistance; the kit's typical
# resistor parameters (rcl1, rcvia to rcvia4) give each cut its ohms, which
# put release 1.4's clk tree 26 ps later at the top.
set cut_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc extract_corners {spef_dir} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  dict for {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach {corner limit} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$limit.calibre
    write_spef $spef_dir/$corner.spef
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# Extract the slow corner again with OpenROAD's extractor, from a DEF of
# the design, and time the slow corner on it. On release 1.4's layout the
# router's extraction read pclk 1.564 to 1.660 ns (spread 0.096 ns) and clk
# 3.678 to 4.040 ns at ss, where OpenROAD's, which sign-off uses, read
# 1.630 to 1.762 ns (0.132 ns) and 3.666 to 4.091 ns; the clock trees are
# balanced on the latter.
proc extract_slow_reference {spef_dir} {
  global platform_dir sram_lef
  set spef_dir [file normalize $spef_dir]
  write_def $spef_dir/reference.def
  set script [open $spef_dir/reference.tcl w]
  foreach lef [list $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef $sram_lef] {
    puts $script [list read_lef [file normalize $lef]]
  }
  puts $script [list read_def $spef_dir/reference.def]
  puts $script [list foreach {layer ohms} $::cut_resistances {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre]
  puts $script [list write_spef $spef_dir/slow_reference.spef]
  close $script
  exec openroad -no_splash -no_init -threads 4 -exit $spef_dir/reference.tcl > $spef_dir/reference.log 2>@1
  file delete $spef_dir/reference.def
  read_spef -corner slow $spef_dir/slow_reference.spef
}
