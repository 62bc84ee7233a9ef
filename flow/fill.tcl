# Fill beside padded cells

# Swap each decap that abuts a padded cell for plain fill of the same width.
# The padding keeps logic a site away, but the rows are filled with the
# padding off, and a decap's poly beside and2_0 breaks npc.2 (5 markers at
# sign-off's DRC of r37).
proc swap_decaps_beside {masters} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set fill_one [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
  set fill_two [[ord::get_db] findMaster sky130_fd_sc_hd__fill_2]
  set by_left [dict create]
  set by_right [dict create]
  set padded {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set by_left [$box yMin],[$box xMin] $inst
    dict set by_right [$box yMin],[$box xMax] $inst
    if {[[$inst getMaster] getName] in $masters} {
      lappend padded $inst
    }
  }
  set swapped 0
  foreach inst $padded {
    set box [$inst getBBox]
    foreach key [list [$box yMin],[$box xMin] [$box yMin],[$box xMax]] table [list $by_right $by_left] {
      if {![dict exists $table $key]} {
        continue
      }
      set neighbour [dict get $table $key]
      if {![string match *__decap_* [[$neighbour getMaster] getName]]} {
        continue
      }
      set neighbour_box [$neighbour getBBox]
      set x [$neighbour_box xMin]
      set y [$neighbour_box yMin]
      set right [$neighbour_box xMax]
      set orient [$neighbour getOrient]
      set sites [expr {($right - $x) / $site_width}]
      set name [$neighbour getName]
      odb::dbInst_destroy $neighbour
      dict unset by_left $y,$x
      dict unset by_right $y,$right
      for {set part 0} {$sites > 0} {incr part} {
        set master [expr {$sites >= 2 ? $fill_two : $fill_one}]
        set fill [odb::dbInst_create $block $master ${name}_$part]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        set sites [expr {$sites - [$master getWidth] / $site_width}]
      }
      incr swapped
    }
  }
  global_connect
  puts "eco: $swapped decaps beside [join $masters {, }] swapped for fill"
}

# Write the kit's density fill rules without the given layers
proc fill_rules_without {source target layers} {
  exec python3 -c {
import json
import sys

source, target, *layers = sys.argv[1:]
rules = json.load(open(source))
for layer in layers:
    del rules["layers"][layer]
json.dump(rules, open(target, "w"), indent=2)
} $source $target {*}$layers
  puts "eco: fill rules of [file tail $source] without [join $layers {, }] written to $target"
}
