#!/usr/bin/env tclsh
# Approved cell library

set kit_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/kit"}]
set cell_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]
set prefix sky130_fd_sc_hd__
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Cells left out of the design, by name after the prefix
set removed_patterns {
    nand4* nor4* and4* or4*
    a2111o* a211o* a221o* a22o* a2bb2o* a311o* a31o* a32o* a41o*
    o2111a* o211a* o221a* o22a* o2bb2a* o311a* o31a* o32a* o41a*
    df*_1 edf*_1 sdf*_1 sedf*_1
    dlrbn* dlrbp* dlrtn* dlrtp* dlxbn* dlxbp* dlxtn* dlxtp*
    lpflow_*
}

# Families that must stay
set required_families {
    a21o a21bo a21oi a21boi o21a o21ba o21ai o21bai a222oi dlclkp sdlclkp
}

proc removed_by {name} {
    foreach pattern $::removed_patterns {
        if {[string match $pattern $name]} {
            return $pattern
        }
    }
    return ""
}

proc fail {message} {
    puts stderr "cell list: $message"
    exit 1
}

proc read_file {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Drop whole cell groups, keep every other line as it is
proc filter_liberty {text} {
    set depth 0
    set skipping 0
    set kept {}
    set removed {}
    set lines {}
    foreach line [split $text "\n"] {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> full_name]} {
            set name [string range $full_name [string length $::prefix] end]
            if {[removed_by $name] ne ""} {
                set skipping 1
                lappend removed $name
            } else {
                lappend kept $name
            }
        }
        regsub -all {"[^"]*"} $line {} bare
        regsub -all {/\*.*?\*/} $bare {} bare
        incr depth [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
        if {!$skipping} {
            lappend lines $line
        }
        if {$skipping && $depth == 1} {
            set skipping 0
        }
    }
    if {$depth != 0} {
        fail "unbalanced braces in a Liberty file"
    }
    return [list [join $lines "\n"] $kept $removed]
}

# Drop MACRO ... END blocks of the same cells
proc filter_lef {text} {
    set skipping ""
    set lines {}
    foreach line [split $text "\n"] {
        if {$skipping eq "" && [regexp {^MACRO\s+(\S+)} $line -> full_name]} {
            set name [string range $full_name [string length $::prefix] end]
            if {[removed_by $name] ne ""} {
                set skipping $full_name
            }
        }
        if {$skipping eq ""} {
            lappend lines $line
        } elseif {[regexp {^END\s+(\S+)} $line -> end_name] && $end_name eq $skipping} {
            set skipping ""
        }
    }
    return [join $lines "\n"]
}

file mkdir $kit_dir
set matched [dict create]
set approved {}

# Filter each corner
foreach corner $corners {
    set source [file join $cell_dir lib $prefix$corner.lib]
    puts "cell list: reading $source"
    lassign [filter_liberty [read_file $source]] text kept removed
    foreach name $removed {
        dict set matched [removed_by $name] 1
    }
    foreach family $required_families {
        if {[lsearch -glob $kept ${family}_*] < 0} {
            fail "$corner keeps no $family cell"
        }
    }
    if {[llength $approved] == 0} {
        set approved [lsort $kept]
        set first_corner $corner
    } elseif {[lsort $kept] ne $approved} {
        fail "$corner keeps other cells than $first_corner"
    }
    write_file [file join $kit_dir $prefix$corner.lib] $text
    puts [format "cell list: %-14s %3d cells, %3d kept, %3d removed" \
        $corner [expr {[llength $kept] + [llength $removed]}] [llength $kept] [llength $removed]]
}

# Check that every pattern removed something
set unused {}
foreach pattern $removed_patterns {
    if {![dict exists $matched $pattern]} {
        lappend unused $pattern
    }
}
if {[llength $unused] > 0} {
    fail "patterns that match no cell: $unused"
}

# Approve the physical-only cells too (taps and fill), which the LEF has
# and Liberty does not, unless a pattern removes them
set lef [file join $cell_dir lef sky130_fd_sc_hd.lef]
set lef_text [read_file $lef]
set physical {}
foreach {match full_name} [regexp -all -inline -line {^MACRO\s+(\S+)} $lef_text] {
    set name [string range $full_name [string length $prefix] end]
    if {[lsearch -exact $approved $name] < 0 && [lsearch -exact $removed $name] < 0 && [removed_by $name] eq ""} {
        lappend physical $name
    }
}
puts "cell list: [llength $physical] physical-only cells approved: [join $physical { }]"

# Write the cell names and the cell LEF
set approved_names [lmap name [concat $approved $physical] { string cat $prefix $name }]
write_file [file join $kit_dir approved_cells.txt] "[join $approved_names "\n"]\n"
set removed_names {}
foreach name [lsort $removed] {
    lappend removed_names $prefix$name
}
write_file [file join $kit_dir removed_cells.txt] "[join $removed_names "\n"]\n"
write_file [file join $kit_dir sky130_fd_sc_hd.lef] [filter_lef $lef_text]
puts "cell list: wrote [llength $approved] approved cell names and the cell LEF to $kit_dir"
