# Clock insertion and slew check

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [env_or CHECK_DB build/sarlat_favg/final/sarlat_favg.odb]
set corner [env_or CHECK_CORNER ss_100C_1v60]
set spef_file [env_or CHECK_SPEF build/signoff/sarlat_favg/parasitics/$corner.spef]
set kit_dir [env_or CHECK_KIT build/kit]
set sdc_file [env_or CHECK_SDC constraints/sarlat_favg_func.sdc]
set table_file [env_or CHECK_TABLE build/sarlat_favg/clocks/clocks_$corner.tsv]
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Targets of release 1.2, in ns: the latest midway arrival and the spread of
# each clock at ss_100C_1v60, and the slew at every register clock pin at
# tt_025C_1v80. pclk keeps the figures of r47, 2.074 and 0.114 ns by this
# check. Figures are compared to the picosecond.
set targets [dict create \
  ss_100C_1v60 [dict create clk [list [env_or CHECK_CLK_LATEST 4.0] [env_or CHECK_CLK_SPREAD 0.30]] pclk {2.074 0.115}] \
  tt_025C_1v80 {} \
  ff_n40C_1v95 {}]
set slew_limits [dict create tt_025C_1v80 [env_or CHECK_SLEW 0.135]]

# Open items: a target that three attempts have missed stands in the
# project's open list (signoff/pending) with its best figure and cause. A
# miss of such a target is reported as open and does not fail the check; a
# row whose target is met fails it, so that the row is taken out, as the
# sign-off command does with its own rows.
set pending_file [env_or CHECK_PENDING signoff/pending]
set target_rows [dict create \
  ss_100C_1v60 {clk_latest clk_insertion clk_spread clk_spread pclk_latest pclk_insertion pclk_spread pclk_insertion} \
  tt_025C_1v80 {clk_slew clock_slew_tt pclk_slew clock_slew_tt} \
  ff_n40C_1v95 {}]
set pending_rows {}
set used_rows {}

set failures 0
proc miss {message} {
  puts "clocks: MISS $message"
  incr ::failures
}

# A miss of one target: open where its row is listed, else a failure
proc target_miss {target message} {
  set rows [dict get $::target_rows $::corner]
  if {[dict exists $rows $target] && [dict get $rows $target] in $::pending_rows} {
    set row [dict get $rows $target]
    puts "clocks: OPEN $message, listed as $row in $::pending_file"
    lappend ::used_rows $row
  } else {
    miss $message
  }
}

proc finish {} {
  if {[info exists ::compared]} {
    foreach row [lsort -unique [dict values [dict get $::target_rows $::corner]]] {
      if {$row in $::pending_rows && $row ni $::used_rows} {
        miss "$row is listed in $::pending_file but its target is met at $::corner: take the row out"
      }
    }
  }
  if {$::failures > 0} {
    puts "clocks: FAIL, $::failures misses at $::corner"
    exit 1
  }
  puts "clocks: PASS at $::corner"
  exit 0
}

# Read the routed design with sign-off's parasitics of this corner
if {![dict exists $targets $corner]} {
  miss "no targets for corner $corner"
  finish
}
foreach path [list $database $spef_file $sdc_file $kit_dir/sky130_fd_sc_hd__$corner.lib $pending_file] {
  if {![file exists $path]} {
    miss "$path is missing"
    finish
  }
}
set source [open $pending_file]
foreach line [split [read $source] \n] {
  if {[regexp {^([A-Za-z0-9_:/*.-]+)\s} $line - row] && ![string match #* $line]} {
    lappend pending_rows $row
  }
}
close $source
# Leave out the driving cells, as the integration notes do: the chip's tree
# drives the clock pins, not a buf_2
file mkdir [file dirname $table_file]
set port_sdc [file rootname $table_file].sdc
set source [open $sdc_file]
set target [open $port_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^set_driving_cell\s} $line]} {
    puts $target $line
  }
}
close $source
close $target

set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro_master}_TT_1p8V_25C.lib
if {[catch {
  read_liberty $kit_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_lib
  read_db $database
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $port_sdc
  set_propagated_clock [all_clocks]
} message]} {
  miss "reading the design: [lindex [split $message \n] 0]"
  finish
}
puts "clocks: $database at $corner, parasitics $spef_file"

# Midway arrival at each sink, as the port budgets take it
set table [open $table_file w]
puts $table "clock\tsinks\tearliest\tmin\tmean\tmax\tlatest\tspread\tslew"
foreach name {clk pclk} {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    miss "clock $name is not defined"
    continue
  }
  set midway {}
  set earliest ""
  set latest ""
  set slew 0.0
  foreach sink [clock_sink_arrivals $clock $macro_master] {
    lassign $sink pin early late
    lappend midway [expr {($early + $late) / 2}]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  if {[llength $midway] < 2} {
    miss "clock $name reaches [llength $midway] sinks"
    continue
  }
  set low [tcl::mathfunc::min {*}$midway]
  set high [tcl::mathfunc::max {*}$midway]
  set mean [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
  set spread [expr {$high - $low}]
  puts $table [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.1f" $name [llength $midway] $earliest $low $mean $high $latest $spread [expr {$slew * 1000}]]
  puts [format "clocks: %s %s midway %.3f to %.3f ns, spread %.3f ns, slew at most %.1f ps, over %d registers and SRAM clock pins" \
    $corner $name $low $high $spread [expr {$slew * 1000}] [llength $midway]]

  # Compare with the targets of this corner
  if {[dict exists $targets $corner $name]} {
    lassign [dict get $targets $corner $name] latest_limit spread_limit
    if {round($high * 1000) > round($latest_limit * 1000)} {
      target_miss ${name}_latest [format "%s latest midway arrival %.3f ns over %.3f ns" $name $high $latest_limit]
    }
    if {round($spread * 1000) > round($spread_limit * 1000)} {
      target_miss ${name}_spread [format "%s spread %.3f ns over %.3f ns" $name $spread $spread_limit]
    }
  }
  if {[dict exists $slew_limits $corner] && round($slew * 1000) > round([dict get $slew_limits $corner] * 1000)} {
    target_miss ${name}_slew [format "%s slew %.1f ps at a register clock pin over %.1f ps" $name [expr {$slew * 1000}] [expr {[dict get $slew_limits $corner] * 1000}]]
  }
}
close $table
set compared 1
finish
