# Faults for the floorplan check

read_db $::env(CHECK_GOOD)
set block [ord::get_db_block]

# Turn a reference macro so that its port 0 faces the die edge
set macro [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_ref0?u_macro] 0]
set turned [$block findInst $macro]
$turned setPlacementStatus PLACED
$turned setOrient R270
$turned setPlacementStatus FIRM
puts "break: $macro turned to R270"

# Move an ADC pin to the north edge
set pin [lindex [[$block findBTerm {adc_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met2] [expr {$x - 70}] [expr {[$die yMax] - 400}] [expr {$x + 70}] [$die yMax]
puts "break: adc_data\[0\] moved to the north edge"

# Cut one chain by leaving a flop's scan input open
set cut ""
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL" && [llength [[$scan_data getNet] getBTerms]] == 0} {
    $scan_data disconnect
    set cut [$inst getName]
    break
  }
}
puts "break: scan input of $cut left open"

write_db $::env(CHECK_DB)
