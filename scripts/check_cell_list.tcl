#!/usr/bin/env tclsh
# Approved cell check

proc usage {} {
    puts stderr "usage: check_cell_list.tcl NETLIST.v APPROVED_CELLS.txt \[-allow CELL\]..."
    exit 2
}

set allowed [dict create]
set files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-allow"} {
        incr index
        if {$index >= [llength $argv]} {
            usage
        }
        dict set allowed [lindex $argv $index] 1
    } else {
        lappend files $word
    }
}
if {[llength $files] != 2} {
    usage
}
lassign $files netlist approved_list

proc read_file {path} {
    if {[catch {open $path r} channel]} {
        puts stderr "cell list check: cannot read $path"
        exit 2
    }
    set text [read $channel]
    close $channel
    return $text
}

# Load the approved names
set approved [dict create]
foreach name [split [read_file $approved_list] "\n"] {
    set name [string trim $name]
    if {$name ne ""} {
        dict set approved $name 1
    }
}
if {[dict size $approved] == 0} {
    puts stderr "cell list check: $approved_list holds no cell"
    exit 2
}
puts "cell list check: [dict size $approved] approved cells, [dict size $allowed] allowed macros, reading $netlist"

# Strip comments, attributes and directives
set text [read_file $netlist]
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text
regsub -all {\(\*.*?\*\)} $text { } text
regsub -all {(?n)^\s*`[^\n]*} $text { } text
regsub -all {\mendmodule\M} $text {;} text

set keywords {
    module macromodule input output inout wire reg logic tri tri0 tri1 wand wor
    supply0 supply1 assign parameter localparam defparam genvar integer real
}

# Split into statements, keeping escaped names whole
set modules [dict create]
set instances {}
foreach statement [regexp -all -inline {(?:\\\S+|[^;\\])+} $text] {
    set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S} $statement]
    if {[llength $tokens] < 2} {
        continue
    }
    set first [lindex $tokens 0]
    if {$first in {module macromodule}} {
        set module [lindex $tokens 1]
        if {![string match sky130_* $module]} {
            dict set modules $module 1
        }
        continue
    }
    if {$first in $keywords} {
        continue
    }
    set name [lindex $tokens 1]
    if {$name eq "#"} {
        set depth 0
        for {set position 2} {$position < [llength $tokens]} {incr position} {
            set token [lindex $tokens $position]
            if {$token eq "("} {
                incr depth
            } elseif {$token eq ")"} {
                incr depth -1
                if {$depth == 0} {
                    break
                }
            }
        }
        set name [lindex $tokens [expr {$position + 1}]]
    }
    lappend instances $first $name
}

# Judge every instance
set types [dict create]
set offending 0
foreach {cell name} $instances {
    dict incr types $cell
    if {[dict exists $approved $cell] || [dict exists $allowed $cell] || [dict exists $modules $cell]} {
        continue
    }
    puts "  not approved: $cell $name"
    incr offending
}

# Count the spare cells and their groups
set spare_cells 0
set spare_groups [dict create]
foreach {cell name} $instances {
    if {[regexp {^\\?spare_(\d+)_} $name - group]} {
        incr spare_cells
        dict set spare_groups $group 1
    }
}
puts "cell list check: $spare_cells spare cells in [dict size $spare_groups] groups"

set count [expr {[llength $instances] / 2}]
if {$count == 0} {
    puts stderr "cell list check: $netlist holds no instance"
    exit 1
}
set status [expr {$offending == 0 ? "pass" : "FAIL"}]
puts "cell list check: $status, $count instances of [dict size $types] cell types, $offending not approved"
exit [expr {$offending == 0 ? 0 : 1}]
