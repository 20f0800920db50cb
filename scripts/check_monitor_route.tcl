set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORTS)
file mkdir $reports

proc verdict {name good text} {
    global failed
    puts "[expr {$good ? "PASS" : "FAIL"}] $name  $text"
    if {!$good} {
        incr failed
    }
}

proc finish {} {
    global failed
    if {$failed} {
        puts "MONITOR ROUTE FAIL"
        exit 1
    }
    puts "MONITOR ROUTE PASS"
}

set failed 0
foreach name {TOP_LEF CASE} {
    if {![file readable $::env($name)]} {
        verdict inputs 0 "no file $::env($name)"
        finish
    }
}

# the top as a macro from its abstract, with the monitor's pins in the
# keep-out and the readout pins on the die's north edge
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(TOP_LEF)
read_def $::env(CASE)
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

set block [ord::get_db_block]
set nets [$block getNets]
verdict design [expr {[llength $nets] >= 16}] "[llength $nets] nets between [llength [$block getBTerms]] pins"

# routes
if {[catch {global_route -congestion_report_file $reports/congestion.rpt} message]} {
    verdict global_route 0 $message
    finish
}
set drc_report $reports/route.drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report} message]} {
    verdict detailed_route 0 $message
    finish
}
write_def $reports/routed.def

# violations
if {![file exists $drc_report]} {
    verdict violations 0 "the router wrote no report $drc_report"
    finish
}
set file [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
verdict violations [expr {$violations == 0}] "$violations in $drc_report"

# connectivity
# every wire segment, via and pin of a net becomes a set of rectangles by
# layer, and a net is routed when its pins end up in one group of touching
# rectangles; the router's patches are left out, as they join nothing
# the decoder's constructor has another name in some OpenROAD builds
proc wire_decoder {} {
    if {[info commands odb::new_dbWireDecoder] ne ""} {
        return [odb::new_dbWireDecoder]
    }
    return [odb::dbWireDecoder]
}

proc touch {a b} {
    lassign $a layer_a left_a bottom_a right_a top_a
    lassign $b layer_b left_b bottom_b right_b top_b
    return [expr {$layer_a eq $layer_b && $left_a <= $right_b && $left_b <= $right_a
        && $bottom_a <= $top_b && $bottom_b <= $top_a}]
}

proc root {index} {
    global parent
    while {$parent($index) != $index} {
        set index $parent($index)
    }
    return $index
}

proc net_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $pieces
    }
    set decoder [wire_decoder]
    odb::dbWireDecoder_begin $decoder $wire
    set layer ""
    set last {}
    while {1} {
        set opcode [odb::dbWireDecoder_next $decoder]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [odb::dbWireDecoder_getLayer $decoder]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [odb::dbWireDecoder_getPoint $decoder] 0 1]
            if {![llength $last]} {
                set last $point
            }
            set half [expr {[$layer getWidth] / 2}]
            lassign $last x1 y1
            lassign $point x2 y2
            lappend pieces [list [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            if {$opcode == $odb::dbWireDecoder_VIA} {
                set via [odb::dbWireDecoder_getVia $decoder]
            } else {
                set via [odb::dbWireDecoder_getTechVia $decoder]
            }
            lassign $last x y
            set bottom [$via getBottomLayer]
            set top [$via getTopLayer]
            lappend pieces [list [list [$bottom getName] $x $y $x $y] [list [$top getName] $x $y $x $y]]
            set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        }
    }
    return $pieces
}

set routed 0
set open {}
foreach net $nets {
    set pieces [net_pieces $net]
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [llength $pieces]
                lappend pieces [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    array unset parent
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
            foreach a [lindex $pieces $i] {
                foreach b [lindex $pieces $j] {
                    if {[touch $a $b]} {
                        set parent([root $i]) [root $j]
                    }
                }
            }
        }
    }
    set groups [lsort -unique [lmap pin $pins {root $pin}]]
    if {[llength $pins] >= 2 && [llength $groups] == 1} {
        incr routed
    } else {
        lappend open [$net getName]
    }
}
verdict nets [expr {$routed == [llength $nets]}] "$routed of [llength $nets] nets join their pins[expr {[llength $open] ? ", open: [join $open {, }]" : ""}]"

finish
