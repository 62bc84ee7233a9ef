# Spare cell faults for the floorplan check

read_db $::env(CHECK_GOOD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "break: no instance $name"
  }
  return $inst
}

# Spare gates and tie nets are dont_touch, which refuses every edit; lift it
# for the edit and set it again
proc edit {objects script} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# Cut a tie
edit [list [spare spare_1_nand2_0] [$block findNet spare_1_low]] {
  [[spare spare_1_nand2_0] findITerm A] disconnect
}
puts "break: spare_1_nand2_0/A left open"

# Load a spare output with its own tie net
edit [list [spare spare_2_inv_0] [$block findNet spare_2_low]] {
  [[spare spare_2_inv_0] findITerm Y] connect [$block findNet spare_2_low]
}
puts "break: spare_2_inv_0/Y connected to spare_2_low"

# Clear dont_touch on a gate and set it on a flop
[spare spare_4_mux2_0] setDoNotTouch 0
[spare spare_4_flop_0] setDoNotTouch 1
puts "break: dont_touch cleared on spare_4_mux2_0 and set on spare_4_flop_0"

# Clock a flop from pclk
set clock_pin [[spare spare_6_flop_0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm pclk] getNet]
puts "break: spare_6_flop_0 clocked from pclk"

# Take one cell out of a group
[spare spare_7_nor2_1] setDoNotTouch 0
[$block findNet spare_7_low] setDoNotTouch 0
odb::dbInst_destroy [spare spare_7_nor2_1]
[$block findNet spare_7_low] setDoNotTouch 1
puts "break: spare_7_nor2_1 removed"

# Move the group of the east end of the corridor 200 um west, out of its tile
foreach inst [$block getInsts] {
  if {[string match spare_9_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 200 * $dbu}] $y
  }
}
puts "break: group 9 moved 200 um west"

# Remove a whole group from the slot above the middle row, where the groups
# stand farthest apart
foreach inst [$block getInsts] {
  if {[string match spare_34_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
[$block findNet spare_34_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_34_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
odb::dbNet_destroy [$block findNet spare_34_low]
puts "break: group 34 removed"

write_db $::env(CHECK_DB)
