# Router hook of the ECO stage (flow/eco.tcl, through PNR_ECO_REPAIR): the
# router's own routed repair in place of the stock round. It repairs setup,
# hold, slew and load on extracted wires, routes and extracts again, puts
# new repeaters where wires went round, and takes back rounds that lose.
proc eco_repair {pass} {
  global padding_masters filler_masters report_dir eco_setup_margin eco_hold_margin eco_limit_margin
  eco_remove_fill
  set_placement_padding -masters $padding_masters -left 1 -right 1
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  repair_routed_timing -rounds 6 -more_rounds -all_gains \
    -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules.max.calibre] \
    -design_args [list {*}[setting PNR_REPAIR_DESIGN_OPTIONS ""] -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin] \
    -repair_args [list -skip_pin_swap] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
  set_placement_padding -masters $padding_masters -left 0 -right 0
  filler_placement $filler_masters
  global_connect
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $report_dir/eco_drc_repair_$pass.rpt -verbose 1
  check_antennas -report_file $report_dir/eco_antenna_repair_$pass.rpt
  check_placement
}
