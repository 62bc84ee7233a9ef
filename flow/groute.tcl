# Global routing

set stage_input 6_place.odb
source [file join [file dirname [info script]] setup.tcl]

# Leave part of each layer to the detailed router
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and keep the congestion map and guides
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt \
  -guide_file $result_dir/route.guide

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $result_dir/7_groute.odb
