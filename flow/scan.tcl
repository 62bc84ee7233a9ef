# Scan swap and stitch

set scan_step $::env(SCAN_STEP)
set stage_input [dict get {swap 2_grid.odb stitch 4_gplace.odb} $scan_step]
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

if {$scan_step eq "swap"} {

  # Swap every flop for its scan twin, keeping its name, pins and region
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(df.*)$} [$master getName] - library cell]} {
      continue
    }
    set twin [$db findMaster ${library}s$cell]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  global_connect
  write_db $result_dir/3_scan.odb
  exit
}

# Find the clock port and edge behind a clock pin
proc clock_source {iterm} {
  set falling [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$falling ? "fall" : "rise"}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $cell]} {
      set falling [expr {!$falling}]
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Group the scan flops by clock and edge
set groups [dict create]
set sizes [dict create]
set sync_stages {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set source [clock_source $clock_pin]
  if {$source eq "" || [lsearch $scan_clocks [lindex $source 0]] < 0} {
    error "scan: [$inst getName] is clocked by no scan clock ($source)"
  }
  set group [join $source /]
  dict incr sizes $group
  if {[string match $sync_first_stage [$inst getName]]} {
    lappend sync_stages $inst
  } else {
    dict lappend groups $group $inst
  }
}

# Tie each synchroniser's first stage to the flop it feeds, so that no chain
# ends on it and its output feeds nothing but the second stage
set followers [dict create]
foreach inst $sync_stages {
  set next ""
  foreach iterm [[pin_net $inst Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "scan: synchroniser stage [$inst getName] feeds no flop"
  }
  dict set followers [$next getName] $inst
}

# Share the chains among the groups by flop count
set given 0
dict for {group size} $sizes {
  set count [expr {int(ceil(double($size) / $scan_chain_limit))}]
  dict set shares $group $count
  incr given $count
}
while {$given < $scan_chain_count} {
  set best ""
  set best_length 0
  dict for {group size} $sizes {
    set length [expr {double($size) / [dict get $shares $group]}]
    if {$length > $best_length} {
      set best $group
      set best_length $length
    }
  }
  dict incr shares $best
  incr given
}
if {$given > $scan_chain_count} {
  error "scan: [dict values $sizes] flops need $given chains, more than $scan_chain_count"
}

# Order each group by location: stripes by x, each walked as a loop up its
# left half and down its right half in bands; the loop opens where it comes
# nearest the south edge below the stripe, where the scan ports are
set band 20.0
set chains {}
dict for {group flops} $groups {
  set domain $group
  set count [dict get $shares $group]
  set placed [lmap inst $flops {
    lassign [$inst getLocation] x y
    list $inst [expr {$x / 1000.0}] [expr {$y / 1000.0}]
  }]
  set placed [lsort -real -index 1 $placed]
  set size [expr {double([llength $placed]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $placed [expr {int(round($chain * $size))}] [expr {int(round(($chain + 1) * $size)) - 1}]]
    set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]
    set exit [list $middle 0.0]
    set up {}
    set down {}
    foreach item $stripe {
      lassign $item inst x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      if {$x < $middle} {
        lappend up [list $inst $row $key $x $y]
      } else {
        lappend down [list $inst $row [expr {-$key}] $x $y]
      }
    }
    set loop [concat [lsort -integer -index 1 [lsort -real -index 2 $up]] \
      [lsort -integer -decreasing -index 1 [lsort -real -index 2 $down]]]

    # Open the loop between the two flops nearest the way out
    set best 0
    set best_distance 1e12
    set length [llength $loop]
    for {set i 0} {$i < $length} {incr i} {
      lassign [lindex $loop $i] - - - xa ya
      lassign [lindex $loop [expr {($i + 1) % $length}]] - - - xb yb
      set distance [expr {abs(($xa + $xb) / 2 - [lindex $exit 0]) + abs(($ya + $yb) / 2 - [lindex $exit 1])}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set loop [concat [lrange $loop [expr {$best + 1}] end] [lrange $loop 0 $best]]

    set flops {}
    foreach item $loop {
      set inst [lindex $item 0]
      if {[dict exists $followers [$inst getName]]} {
        lappend flops [dict get $followers [$inst getName]]
      }
      lappend flops $inst
    }
    set first [lindex $flops 0]
    lappend chains [list [lindex [$first getLocation] 0] $domain $flops]
  }
}

# Give the chains of clk to the scan ports from west to east, and those of
# pclk the last ports, so that the constraints can time each port against
# the one clock of its chain
proc scan_port {name index} {
  set bterm [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port $name\[$index\]"
  }
  return $bterm
}
set ordered {}
foreach domain $scan_clocks {
  foreach chain [lsort -real -index 0 $chains] {
    if {[string match "$domain/*" [lindex $chain 1]]} {
      lappend ordered $chain
    }
  }
}
if {[llength $ordered] != $scan_chain_count} {
  error "scan: [llength $ordered] chains for $scan_chain_count scan ports"
}
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set table [open $result_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
set index 0
foreach chain $ordered {
  lassign $chain - group flops
  set input [scan_port scan_in $index]
  set output [scan_port scan_out $index]

  # Stitch scan data from the input port through every flop
  set net [$input getNet]
  set position 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [pin_net $inst Q]
    puts $table "$index\t$position\t[$inst getName]\t[lindex [split $group /] 0]"
    incr position
  }

  # Drive the output port from the last flop, through its port buffer
  set port_net [$output getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [$output getFirstPinLocation] - x y
    $buffer setLocation $x $y
  }
  puts [format "scan: chain %2d %-16s %5d flops, %s to %s" $index $group [llength $flops] [$input getName] [$output getName]]
  if {[llength $flops] > $scan_chain_limit} {
    error "scan: chain $index holds [llength $flops] flops, over $scan_chain_limit"
  }
  incr index
}
close $table

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

global_connect
write_db $result_dir/5_stitch.odb
