# Placement

set place_step $::env(PLACE_STEP)
set stage_input [dict get {global 3_scan.odb detail 5_stitch.odb} $place_step]
source [file join [file dirname [info script]] setup.tcl]

if {$place_step eq "global"} {

  # Spread cells over the core, regions included
  set routability [expr {$place_routability ? "-routability_driven" : ""}]
  global_placement -density $place_density -timing_driven {*}$routability -random_seed $place_seed
  write_db $result_dir/4_gplace.odb
  exit
}

# Distribute the core reset through a tree
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_tree u_rst_core

# Buffer long wires and wide fanouts, the scan enable among them
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Add the spare cell groups over the logic regions
source [file join [file dirname [info script]] spares.tcl]
insert_spares

# Legalize; tie cells and and2_0 get a site of room on each side, because
# they break the poly rule npc.2 beside some cells
set_placement_padding -masters $padding_masters -left 1 -right 1
join_fences
detailed_placement

# Repair setup paths on legal positions, then legalize the changes
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_fences
detailed_placement
check_placement

# Report timing and area at placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt

write_spare_table $report_dir/spares.tsv
write_db $result_dir/6_place.odb
write_def $result_dir/$design.def
