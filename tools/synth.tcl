# Sarlat-FAVG synthesis

# Read settings (name=value) and sources from the command line
set settings [dict create top sarlat_favg kit build/kit out build/sarlat_favg/synth \
    sdc constraints/sarlat_favg_func.sdc corr_rows 6 hierarchy flat effort high threads 8]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend sources $word
    }
}
foreach {name value} $settings {
    set $name $value
}
file mkdir $out $out/reports
puts "synthesis: top $top, CORR_ROWS $corr_rows, hierarchy $hierarchy, [llength $sources] sources"

set_thread_count $threads

# Build register paths 5% shorter than the constraints ask, as margin for placement and repair
set_layout_estimate -figures {derate 0.05}

# Read the approved slow corner first and the SRAM view last
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Keep every register as written, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart when asked
set units {
    favg_dwell favg_strip_capture favg_corr favg_peak favg_register
    favg_axi favg_ctrl favg_regs favg_aux_pipe
}
if {$hierarchy eq "units"} {
    set_keep_hierarchy -in_place {*}$units
}

# Read the design and its constraints
read_rtl -top $top -parameter CORR_ROWS=$corr_rows {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Keep the cell of every clock gate instance, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_2"]
puts "synthesis: [llength $gates] clock gates kept"
set_dont_touch $gates

synthesize -effort $effort

# Write the netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 10 > $out/reports/checks.txt
report_worst_slack -max > $out/reports/worst_slack.txt
report_check_types > $out/reports/design_rules.txt
report_memories > $out/reports/memories.txt
write_register_record -flat $out/reports/registers.tsv

# Print the figures
set channel [open $out/reports/results.txt r]
set results [read $channel]
close $channel
regexp -line {^cells (\d+)} $results -> cells
regexp -line {^registers (\d+)} $results -> registers
regexp -line {^area ([\d.]+)} $results -> area
puts "synthesis: $cells cells, $registers registers, area [format %.0f $area] um2 with the macros"
puts "synthesis: worst setup slack [format %.3f [worst_slack -max]] ns with ideal clocks and fan-out wires"

# Tabulate cells, flip-flops and area by unit
set channel [open $out/reports/cells_by_module.txt r]
set usage [read $channel]
close $channel
set table [format "%-20s %8s %8s %12s\n" unit cells flops area_um2]
set totals {0 0 0}
foreach line [split $usage "\n"] {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        set flops 0
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        set cells $count
        set module_area $area
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+sky130_fd_sc_hd__s?e?df} $line -> count]} {
        incr flops $count
    } elseif {[regexp {^\s+Chip area for module} $line] && $module ne "design hierarchy"} {
        append table [format "%-20s %8d %8d %12.0f\n" $module $cells $flops $module_area]
        set totals [list [expr {[lindex $totals 0] + $cells}] [expr {[lindex $totals 1] + $flops}] \
            [expr {[lindex $totals 2] + $module_area}]]
    }
}
append table [format "%-20s %8d %8d %12.0f\n" all {*}$totals]
set channel [open $out/reports/units.txt w]
puts -nonewline $channel $table
close $channel
foreach row [split [string trimright $table] "\n"] {
    puts "synthesis: $row"
}
