# Utilization fault for the floorplan check

read_db $::env(CHECK_FIRST)
set block [ord::get_db_block]

# Block the lowest 200 um of the core for placement, which takes the
# corridor band and the utilization at first placement far over its tolerance
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 200000}]
puts "crowd: hard blockage over the lowest 200 um of the core added"

write_db $::env(CHECK_DB)
