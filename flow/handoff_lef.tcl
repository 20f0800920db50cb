set corners slow
source flow/$::env(LEVEL)/setup.tcl
read_db $build/final.odb

# the block is opaque on every layer it uses
set lef_file $::env(LEF_OUT)
write_abstract_lef -bloat_occupied_layers $lef_file

# keep-outs
# the monitor's cells and sense wiring go into the keep-out, and its readout
# leaves it by the corridor to the north edge, so the abstract leaves both
# open on the layers that the layout keeps clear there: the routing layers
# of its obstructions, and the implant and well layers under a placement
# blockage
set die [[block] getDieArea]
set holes [dict create]
foreach obstruction [[block] getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
        continue
    }
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [[block] getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] in {IMPLANT MASTERSLICE}} {
            dict lappend holes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc cut_hole {rect hole} {
    lassign $rect left bottom right top
    lassign $hole hole_left hole_bottom hole_right hole_top
    if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
        return [list $rect]
    }
    set pieces {}
    set low [expr {max($bottom, $hole_bottom)}]
    set high [expr {min($top, $hole_top)}]
    if {$hole_bottom > $bottom} { lappend pieces [list $left $bottom $right $hole_bottom] }
    if {$hole_top < $top} { lappend pieces [list $left $hole_top $right $top] }
    if {$hole_left > $left} { lappend pieces [list $left $low $hole_left $high] }
    if {$hole_right < $right} { lappend pieces [list $hole_right $low $right $high] }
    return $pieces
}

# supply straps in the holes
# the grid's straps that cross a hole stay blocked in it, except the m5
# straps over the keep-out, which the abstract offers as the monitor's
# supply pins
set keepouts {}
if {[dict exists $holes M4]} {
    set keepouts [dict get $holes M4]
}
set straps [dict create]
set supply [dict create]
foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [[$wire getTechLayer] getName]
            if {![dict exists $holes $layer]} {
                continue
            }
            foreach hole [dict get $holes $layer] {
                lassign $hole hole_left hole_bottom hole_right hole_top
                set left [expr {max([$wire xMin], $hole_left)}]
                set bottom [expr {max([$wire yMin], $hole_bottom)}]
                set right [expr {min([$wire xMax], $hole_right)}]
                set top [expr {min([$wire yMax], $hole_top)}]
                if {$left >= $right || $bottom >= $top} {
                    continue
                }
                if {$layer eq "M5" && $hole in $keepouts} {
                    dict lappend supply $net [list $left $bottom $right $top]
                } else {
                    dict lappend straps $layer [list $left $bottom $right $top]
                }
            }
        }
    }
}
if {[llength $keepouts] && (![dict exists $supply VDD] || ![dict exists $supply VSS])} {
    error "no m5 strap of VDD and VSS crosses the keep-out"
}

set units [[block] getDbUnitsPerMicron]
proc rect_line {indent rect} {
    global die units
    lassign $rect left bottom right top
    format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
        [expr {double($left - [$die xMin]) / $units}] [expr {double($bottom - [$die yMin]) / $units}] \
        [expr {double($right - [$die xMin]) / $units}] [expr {double($top - [$die yMin]) / $units}]
}

# the rectangles of the obstruction section, in microns from the die's
# corner, with each hole cut out of its layer and the straps in it put back
set file [open $lef_file]
set lines [split [read $file] "\n"]
close $file
set carved {}
set section ""
set layer ""
set opened 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obstructions
    } elseif {$section eq "obstructions" && [regexp {^\s*(END|LAYER\s+(\S+)\s*;)} $line -> word next]} {
        if {[dict exists $straps $layer]} {
            foreach rect [dict get $straps $layer] {
                lappend carved [rect_line "     " $rect]
            }
            dict unset straps $layer
        }
        set layer $next
        if {$word eq "END"} {
            set section ""
        }
    } elseif {$section eq "obstructions" && [dict exists $holes $layer] \
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set pieces [list [list [expr {round($x1 * $units) + [$die xMin]}] [expr {round($y1 * $units) + [$die yMin]}] \
            [expr {round($x2 * $units) + [$die xMin]}] [expr {round($y2 * $units) + [$die yMin]}]]]
        foreach hole [dict get $holes $layer] {
            set pieces [concat {*}[lmap piece $pieces {cut_hole $piece $hole}]]
        }
        if {[llength $pieces] != 1} {
            incr opened
        }
        foreach piece $pieces {
            lappend carved [rect_line $indent $piece]
        }
        continue
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line -> net] && [dict exists $supply $net]} {
        lappend carved "    PORT" "      LAYER M5 ;"
        foreach rect [dict get $supply $net] {
            lappend carved [rect_line "        " $rect]
        }
        lappend carved "    END"
        dict unset supply $net
    }
    lappend carved $line
}

# a keep-out that no obstruction of the abstract reached would leave the
# abstract closed over it
if {[dict size $holes] && $opened == 0} {
    error "the keep-outs of [join [dict keys $holes] {, }] meet no obstruction of the abstract"
}
if {[dict size $straps] || [dict size $supply]} {
    error "no place in the abstract for the straps of [join [concat [dict keys $straps] [dict keys $supply]] {, }]"
}
set file [open $lef_file w]
puts -nonewline $file [join $carved "\n"]
close $file
puts "abstract: $opened obstruction rectangles opened over the keep-outs"
