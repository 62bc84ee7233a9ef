# Routing and timing check

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [env_or CHECK_DB build/sarlat_favg/final/sarlat_favg.odb]
set pending_file [env_or CHECK_PENDING ""]
set work_dir [env_or CHECK_WORK build/sarlat_favg/route_check]
set kit_dir [env_or CHECK_KIT build/kit]
set sdc_file [env_or CHECK_SDC constraints/sarlat_favg_func.sdc]

file mkdir $work_dir
set failures 0

# A step that cannot run is a failure of the check, not an error of the script.
proc broken {what message} {
  puts "route-check: FAIL $what: [lindex [split $message \n] 0], see the log"
  incr ::failures
}

proc finish {} {
  file delete {*}[glob -nocomplain $::work_dir/*.spef]
  if {$::failures > 0} {
    puts "route-check: FAIL"
    exit 1
  }
  puts "route-check: PASS"
  exit 0
}

# Only * is a wildcard in the name and item of a row
proc glob_star {pattern text} {
  string match [string map {\\ \\\\ ? \\? [ \\[ ] \\]} $pattern] $text
}

# Slack items that this check measures, as check/mode/corner
set mode func
set slack_items {setup/func/ss_100C_1v60 hold/func/ff_n40C_1v95}

# Read the open items: key, for a slack row the worst slack allowed as
# min_slack in ns, and the reason. A list that cannot be read fails before
# the design is timed, because no item could be judged against it.
proc read_rows {path} {
  set rows {}
  set faults 0
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line match key rest
    set parts [split $key :]
    lassign $parts name check
    set item [join [lrange $parts 2 end] :]
    set bound ""
    set reason $rest
    if {[llength $parts] < 2 || $check ni {routing slack}} {
      puts "route-check: FAIL open items, line $number: $key is no key of this check (NAME:routing\[:ITEM\] or NAME:slack\[:ITEM\])"
      incr faults
      continue
    }
    if {$check eq "routing" && $item ne "" && ![glob_star $item unrouted] && ![glob_star $item violations] \
          && ![string match unrouted/* $item]} {
      puts "route-check: FAIL open items, line $number: $key names no item of the routing check"
      incr faults
      continue
    }
    if {$check eq "slack"} {
      if {$item ne "" && [llength [lmap measured $::slack_items {expr {[glob_star $item $measured] ? $measured : [continue]}}]] == 0} {
        puts "route-check: FAIL open items, line $number: $key names none of the slack items [join $::slack_items {, }]"
        incr faults
        continue
      }
      if {![regexp {^min_slack\s+(-?[0-9]*\.?[0-9]+)(\s+(.*))?$} $rest match bound - reason] || $bound > 0} {
        puts "route-check: FAIL open items, line $number: $key has no bound, a min_slack of 0 ns or less after the key"
        incr faults
        continue
      }
    }
    if {[string trim $reason] eq ""} {
      puts "route-check: FAIL open items, line $number: $key gives no reason"
      incr faults
      continue
    }
    lappend rows [list $key $name $check $item $bound $reason]
  }
  close $stream
  return [list $rows $faults]
}

set rows {}
if {$pending_file eq ""} {
  puts "route-check: no list of open items"
} elseif {[catch {read_rows $pending_file} result]} {
  broken "open items" $result
  finish
} else {
  lassign $result rows faults
  puts "route-check: [llength $rows] open items read from $pending_file"
  if {$faults > 0} {
    incr failures $faults
    finish
  }
}

# Read the libraries and the design
puts "route-check: reading $database"
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
define_corners slow fast
if {[catch {
  read_liberty -corner slow $kit_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $kit_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner slow $sram_lib
  read_liberty -corner fast $sram_lib
  read_db $database
} message]} {
  broken "reading the design" $message
  finish
}
set block [ord::get_db_block]
set design [$block getName]
foreach row $rows {
  lassign $row key name
  if {![glob_star $name $design]} {
    broken "open items" "$key names no design $design"
  }
}
if {$failures > 0} {
  finish
}

# Find signal nets with pins but no wire
puts "route-check: looking for unrouted nets"
set routed 0
set single 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    incr single
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || [$wire getLength] == 0} {
    lappend unrouted [list [$net getName] $pins]
  } else {
    incr routed
  }
}
puts "route-check: $routed signal nets routed, [llength $unrouted] unrouted, $single with one pin"

# Rerun the router's own DRC check on the database, which routes nothing.
# The command comes from the router's make include.
set drc_report $work_dir/drc.rpt
set violations ""
file delete $drc_report
puts "route-check: router DRC check"
if {[env_or PNR_DRC_CHECK ""] eq ""} {
  broken "router DRC check" "PNR_DRC_CHECK names no command"
} elseif {[catch {
  {*}$::env(PNR_DRC_CHECK) -output_drc $drc_report
} message]} {
  broken "router DRC check" $message
} elseif {![file exists $drc_report]} {
  broken "router DRC check" "no report in $drc_report"
} else {
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}

# Extract the routed wires with the kit's max and min RC rules, and time
# the slow corner on the first and the fast corner on the second
set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set parasitics_read 0
if {[catch {
  foreach {corner rules} {slow max fast min} {
    puts "route-check: extracting $rules RC for the $corner corner"
    extract_parasitics -ext_model_file $rules_file.$rules.calibre
    write_spef $work_dir/$corner.spef
    read_spef -corner $corner $work_dir/$corner.spef
  }
  set parasitics_read 1
} message]} {
  broken "extraction" $message
}

# Read the constraints with the clock tree in place
if {$parasitics_read} {
  puts "route-check: reading $sdc_file"
  set ::clock_tree_built 1
  if {[catch {
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    # Read the parasitics again, because a port load set after them is
    # timed wrongly until then.
    foreach corner {slow fast} {
      read_spef -corner $corner $work_dir/$corner.spef
    }
  } message]} {
    broken "constraints" $message
    set parasitics_read 0
  }
}

# Worst slack of every path check, from the endpoint report
proc worst_slack {side corner report} {
  report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3 > $report
  set stream [open $report]
  set worst ""
  set group ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\S+ group (.+)$} $line match name]} {
      set group $name
    } elseif {[regexp {^(\S+) .*\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line match endpoint slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint $group]
      }
    }
  }
  close $stream
  return $worst
}

set slacks {}
if {$parasitics_read} {
  foreach {side corner check corner_name} {max slow setup ss_100C_1v60 min fast hold ff_n40C_1v95} {
    puts "route-check: worst $check slack at the $corner corner"
    set report $work_dir/${check}_$corner.rpt
    if {[catch {worst_slack $side $corner $report} worst]} {
      broken "$check timing" $worst
    } elseif {$worst eq ""} {
      broken "$check timing" "no path slack in $report"
    } else {
      lappend slacks $check/$mode/$corner_name $worst
    }
  }
}

# First row that lists an item, or none
proc pending_row {check item} {
  foreach row $::rows {
    lassign $row key name row_check row_item
    if {$row_check eq $check && ($row_item eq "" || [glob_star $row_item $item])} {
      return $row
    }
  }
  return {}
}

# Judge one item. A miss fails unless a row lists it, and a slack miss also
# fails beyond the row's bound.
proc judge {check item met text {slack ""} {show 1}} {
  set key "$::design:$check:$item"
  set row [pending_row $check $item]
  lassign $row row_key - - - bound reason
  if {$met} {
    set line "ok $key  $text"
  } elseif {[llength $row] == 0} {
    set line "FAIL $key  $text"
    incr ::failures
  } elseif {$bound ne "" && $slack < $bound} {
    set line "FAIL $key  $text, beyond the bound of $bound ns of $row_key"
    incr ::failures
  } elseif {$bound ne ""} {
    set line "OPEN $key  $text, within the bound of $bound ns (listed as $row_key: $reason)"
  } else {
    set line "OPEN $key  $text (listed as $row_key: $reason)"
  }
  if {$show} {
    puts "route-check: $line"
  }
}

puts "route-check: items"
if {[llength $unrouted] == 0} {
  judge routing unrouted 1 "0 of $routed signal nets lack wire"
} else {
  set shown 20
  foreach entry $unrouted {
    lassign $entry name pins
    judge routing unrouted/$name 0 "$pins pins and no wire" "" [expr {[incr shown -1] >= 0}]
  }
  if {$shown < 0} {
    puts "route-check: [expr {-$shown}] more unrouted nets judged but not printed"
  }
}
if {$violations ne ""} {
  judge routing violations [expr {$violations == 0}] "$violations router DRC violations"
}
foreach {item worst} $slacks {
  lassign $worst slack endpoint group
  judge slack $item [expr {$slack >= 0}] "$slack ns at $endpoint, group $group" $slack
}

# A slack row stands on a figure, so every item that it lists must have one
foreach row $rows {
  lassign $row key - check item
  if {$check ne "slack"} {
    continue
  }
  foreach measured $slack_items {
    if {($item eq "" || [glob_star $item $measured]) && ![dict exists $slacks $measured]} {
      puts "route-check: FAIL $key  no slack of $measured was measured"
      incr failures
    }
  }
}

finish
