set failures 0

proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

proc give_up {why} {
    puts "FAIL  run  $why"
    puts "FLOORPLAN FAIL"
    exit 1
}

foreach name {LEVEL DEF} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set level $::env(LEVEL)
if {$level ni {mud_solver mud_top}} {
    give_up "no targets for level $level"
}
if {![file isfile $::env(DEF)]} {
    give_up "no layout $::env(DEF)"
}

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    lappend lefs $platform/lef/$macro.lef
}
if {$level eq "mud_top"} {
    set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "build/mud_solver/mud_solver.lef"}]
    if {![file isfile $block_lef]} {
        give_up "no partition abstract $block_lef"
    }
    lappend lefs $block_lef
}
foreach lef $lefs {
    read_lef $lef
}
if {[catch {read_def $::env(DEF)} why]} {
    give_up "the layout can't be read: $why"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc masters_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
# the core as its rows and macros span it, since rows stop at the macros
# and the top has none below its band
set row_boxes [lmap row [$block getRows] {box_um [$row getBBox]}]
if {[llength $row_boxes] == 0} {
    give_up "no rows in $::env(DEF)"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend row_boxes [box_um [$inst getBBox]]
    }
}
set core_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 0}]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 2}]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts "core $core_width x $core_height um, die $die_x1 x $die_y1 um"

# utilization as sign-off counts it: cells with signal pins, taps and macros over the core
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set cell_area [expr {$cell_area + $area}]
                break
            }
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set detail [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2)" $utilization $cell_area $tap_area $macro_area]
if {$level eq "mud_solver"} {
    # the floor catches a core sized for far more growth than the flow sees
    verdict utilization [expr {$utilization >= 45.0 && $utilization <= 53.0}] "$detail, 45 to 53% allowed"
} else {
    puts "note  utilization  $detail"
}

# sign-off's own figure for the same layout, where its report is given
if {[info exists ::env(SIGNOFF_REPORT)]} {
    package require json
    set report $::env(SIGNOFF_REPORT)
    set problem ""
    if {[catch {
        set channel [open $report]
        set data [json::json2dict [read $channel]]
        close $channel
    } why]} {
        set problem "$report can't be read: $why"
    } elseif {![dict exists $data checks placement figures utilisation_pct value]} {
        set problem "$report gives no utilisation_pct"
    } else {
        # sign-off takes the digests of its inputs when it ends, so a layout
        # written while it ran is caught by its date against the run's marker
        set layout [file normalize $::env(DEF)]
        set marker [file join [file dirname $report] .signoff]
        set same 0
        dict for {input digest} [dict get $data inputs] {
            if {[file normalize $input] eq $layout} {
                set same [expr {$digest eq [lindex [exec sha256sum $layout] 0]}]
            }
        }
        if {!$same} {
            set problem "$report is of another layout than $::env(DEF)"
        } elseif {![file exists $marker]} {
            set problem "no run marker beside $report"
        } elseif {[file mtime $layout] >= [file mtime $marker]} {
            set problem "$::env(DEF) was written after the sign-off run in [file dirname $report] began"
        }
    }
    if {$problem ne ""} {
        verdict utilization/signoff 0 $problem
    } else {
        set figure [dict get $data checks placement figures utilisation_pct value]
        verdict utilization/signoff [expr {abs($figure - $utilization) <= 0.5 && $figure <= 53.0}] \
            [format "sign-off reports %.2f%%, this script %.2f%%, within 0.5 of each other and at most 53" $figure $utilization]
    }
}

# outline
if {$level eq "mud_solver"} {
    # about 1:2, and no shorter than the outline that lets the top's band
    # hold the reorder macros upright, 1:1.80
    set ratio [expr {$core_height / $core_width}]
    verdict outline [expr {$ratio >= 1.79 && $ratio <= 2.0}] [format "height %.3f times the width, 1.79 to 2.0 allowed" $ratio]
} else {
    set ratio [expr {$core_width / $core_height}]
    verdict outline [expr {$ratio >= 1.7 && $ratio <= 1.9}] [format "width %.2f times the height, 1.7 to 1.9 allowed" $ratio]
}

# macros
# the side of a macro that its signal pins lie on, after its orientation
proc pin_side {inst} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set dx [expr {$xs / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$ys / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) >= abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

proc macro_column {master count edge facing} {
    global core_x0 core_x1
    set insts [masters_of $master]
    set problems {}
    if {[llength $insts] != $count} {
        lappend problems "[llength $insts] instances, $count expected"
    }
    set orientations {}
    foreach inst $insts {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set gap [expr {$edge eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
        if {$gap < -0.01 || $gap > 1.0} {
            lappend problems "[$inst getName] is [format %.2f $gap] um from the $edge edge"
        }
        set side [pin_side $inst]
        if {$side ne $facing} {
            lappend problems "[$inst getName] has its pins on its $side side"
        }
        lappend orientations [$inst getOrient]
    }
    if {[llength [lsort -unique $orientations]] > 1} {
        lappend problems "orientations [lsort -unique $orientations]"
    }
    verdict macros/$master [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "$count in a column on the $edge edge, [lindex $orientations 0], pins facing $facing"}]
}

if {$level eq "mud_solver"} {
    macro_column fakeram7_64x256 3 west east
    macro_column fakeram_256x128 2 east west
}

# pins
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] {*}[box_um $box]]
        }
    }
    return $boxes
}

proc pin_edge {box} {
    global die_x0 die_y0 die_x1 die_y1
    lassign $box layer x0 y0 x1 y1
    foreach {edge at} [list north [expr {abs($y1 - $die_y1)}] south [expr {abs($y0 - $die_y0)}] \
                            west [expr {abs($x0 - $die_x0)}] east [expr {abs($x1 - $die_x1)}]] {
        if {$at < 0.01} {
            return $edge
        }
    }
    return inside
}

# every signal pin matching one of the patterns lies on the edge and layers given, and within the span along that edge
proc pin_group {name patterns edge layers {from -1e9} {to 1e9}} {
    set problems {}
    set count 0
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        incr count
        set boxes [pin_boxes $bterm]
        if {[llength $boxes] == 0} {
            lappend problems "[$bterm getName] is not placed"
            continue
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set along [expr {$edge in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
            if {[pin_edge $box] ne $edge || $layer ni $layers || $along < $from || $along > $to} {
                lappend problems "[$bterm getName] on [pin_edge $box] $layer at [format %.2f $along]"
            }
        }
    }
    if {$count == 0} {
        lappend problems "no pin matches $patterns"
    }
    set shown [lrange $problems 0 4]
    if {[llength $problems] > 5} {
        lappend shown "[expr {[llength $problems] - 5}] more"
    }
    verdict pins/$name [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $shown "; "] : "$count on the $edge edge, on [join $layers " or "]"}]
}

proc supply_pins {layer} {
    set problems {}
    foreach net {VDD VSS} {
        set bterm [$::block findBTerm $net]
        if {$bterm eq "NULL"} {
            lappend problems "no $net pin"
            continue
        }
        set layers [lsort -unique [lmap box [pin_boxes $bterm] {lindex $box 0}]]
        if {$layers ne [list $layer]} {
            lappend problems "$net on [join $layers " "]"
        }
    }
    verdict pins/supply [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [join $problems "; "] : "VDD and VSS on $layer"}]
}

if {$level eq "mud_solver"} {
    pin_group signal * north M5
    supply_pins M6
}

# routing layers in the flow's settings
proc layer_number {name} {
    regexp {^M(\d+)$} $name -> number
    return $number
}

proc routing_settings {top} {
    global level
    set found {}
    foreach file [glob -nocomplain flow/$level/*.tcl] {
        set text [read [set channel [open $file]]]
        close $channel
        # either set_routing_layers -signal or a variable that the flow passes to it
        foreach {line range} [regexp -all -inline -line {signal\S*\s+(M\d+-M\d+)} $text] {
            lappend found [list [file tail $file] $range]
        }
    }
    set problems {}
    foreach entry $found {
        lassign $entry file range
        lassign [split $range -] lowest highest
        if {[layer_number $highest] > [layer_number $top]} {
            lappend problems "$file routes signals up to $highest"
        }
    }
    if {[llength $found] == 0} {
        lappend problems "no signal layer range in flow/$level"
    }
    verdict routing_layers [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "signals end at [lindex $found 0 1], at most $top"}]
}

routing_settings [expr {$level eq "mud_solver" ? "M6" : "M7"}]

# top floorplan
if {$level eq "mud_top"} {
    set partitions [masters_of mud_solver]
    set problems {}
    if {[llength $partitions] != 4} {
        lappend problems "[llength $partitions] partitions, 4 expected"
    }
    set row {}
    foreach inst $partitions {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend row [list $x0 $x1 $y1 [$inst getName] [$inst getOrient]]
        if {[$inst getOrient] ne "R0"} {
            lappend problems "[$inst getName] is [$inst getOrient]"
        }
        if {$y0 - $core_y0 > 1.0 || $y0 < $core_y0 - 0.01} {
            lappend problems "[$inst getName] stands [format %.2f [expr {$y0 - $core_y0}]] um above the south edge"
        }
    }
    set row [lsort -real -index 0 $row]
    set names [lmap entry $row {lindex $entry 3}]
    if {$names ne {u_solver0 u_solver1 u_solver2 u_solver3}} {
        lappend problems "west to east: $names"
    }
    set channels {}
    for {set index 1} {$index < [llength $row]} {incr index} {
        set channel [expr {[lindex $row $index 0] - [lindex $row $index-1 1]}]
        lappend channels [format %.2f $channel]
        if {$channel <= 0 || $channel > 12.0} {
            lappend problems "channel of [format %.2f $channel] um before [lindex $row $index 3]"
        }
    }
    verdict partitions [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "4 in a row on the south edge, R0, channels $channels um"}]

    # band above the partitions, tall enough for an upright reorder macro and
    # the 2.16 um strip that keeps its pins off the partitions
    set reorder_gap 2.16
    set reorder_height [um [[[ord::get_db] findMaster fakeram7_256x256] getHeight]]
    set band_y0 [tcl::mathfunc::max {*}[lmap entry $row {lindex $entry 2}]]
    set band [expr {$core_y1 - $band_y0}]
    verdict band [expr {$band >= $reorder_height + $reorder_gap}] \
        [format "%.2f um above the partitions, at least %.2f" $band [expr {$reorder_height + $reorder_gap}]]

    # turned fakerams have no pin access, so the reorder macros stand upright,
    # inside the band, with their pin edges facing one channel between them
    set problems {}
    set reorder [masters_of fakeram7_256x256]
    if {[llength $reorder] != 2} {
        lappend problems "[llength $reorder] reorder macros, 2 expected"
    }
    set boxes {}
    foreach inst $reorder {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend boxes [list $x0 $x1 $inst]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend problems "[$inst getName] is [$inst getOrient], not upright"
        }
        if {$y0 < $band_y0 + $reorder_gap - 0.005} {
            lappend problems "[$inst getName] reaches [format %.2f [expr {$band_y0 + $reorder_gap - $y0}]] um below the band's strip"
        }
        if {$y1 > $core_y1 + 0.005 || $x0 < $core_x0 - 0.005 || $x1 > $core_x1 + 0.005} {
            lappend problems "[$inst getName] leaves the core"
        }
    }
    if {[llength $boxes] == 2} {
        lassign [lsort -real -index 0 $boxes] west east
        set channel [expr {[lindex $east 0] - [lindex $west 1]}]
        if {$channel <= 0} {
            lappend problems "the macros do not stand side by side"
        }
        if {[pin_side [lindex $west 2]] ne "east" || [pin_side [lindex $east 2]] ne "west"} {
            lappend problems "pins on the [pin_side [lindex $west 2]] side of the west macro and the [pin_side [lindex $east 2]] side of the east macro, not facing each other"
        }
    }
    verdict macros/fakeram7_256x256 [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : [format "2 upright in the band, pins facing a channel of %.2f um" $channel]}]

    # the top's own cells, taps included, lie in the band
    set outside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$y0 < $band_y0 - 0.005} {
            lappend outside [$inst getName]
        }
    }
    verdict band_cells [expr {[llength $outside] == 0}] \
        [expr {[llength $outside] ? "[llength $outside] cells below the band: [lrange $outside 0 4]" : "every standard cell lies in the band"}]

    # monitor keep-out: 25 x 25 um centred in the band a third of the way from the west edge
    set centre_x [expr {$core_x0 + $core_width / 3.0}]
    set centre_y [expr {($band_y0 + $core_y1) / 2.0}]
    set found {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
        if {[near [expr {$x1 - $x0}] 25.0 0.5] && [near [expr {$y1 - $y0}] 25.0 0.5]
            && [near [expr {($x0 + $x1) / 2}] $centre_x 2.0] && [near [expr {($y0 + $y1) / 2}] $centre_y 2.0]} {
            set found [list $x0 $y0 $x1 $y1]
        }
    }
    set problems {}
    if {$found eq ""} {
        lappend problems [format "no 25 x 25 um placement blockage centred at (%.1f, %.1f)" $centre_x $centre_y]
    } else {
        lassign $found kx0 ky0 kx1 ky1
        set blocked {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            set layer [[$box getTechLayer] getName]
            lassign [box_um $box] x0 y0 x1 y1
            if {$x0 <= $kx0 + 0.01 && $y0 <= $ky0 + 0.01 && $x1 >= $kx1 - 0.01 && $y1 >= $ky1 - 0.01} {
                lappend blocked $layer
            }
        }
        foreach layer {M1 M2 M3 M4} {
            if {$layer ni $blocked} {
                lappend problems "$layer is open over the keep-out"
            }
        }
        foreach inst [$block getInsts] {
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
                lappend problems "[$inst getName] lies in the keep-out"
                break
            }
        }
    }
    verdict keep_out [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : [format "25 x 25 um at (%.1f, %.1f), empty, M1 to M4 blocked" $centre_x $centre_y]}]

    # monitor corridor: m5 to m7 kept clear over the keep-out and in a
    # corridor from its north edge to the die's, at least 16 m7 tracks wide
    set problems {}
    if {$found eq ""} {
        lappend problems "no keep-out"
    } else {
        foreach layer {M5 M6 M7} {
            set over 0
            set corridor ""
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                lassign [box_um $box] x0 y0 x1 y1
                if {$x0 <= $kx0 + 0.01 && $y0 <= $ky0 + 0.01 && $x1 >= $kx1 - 0.01 && $y1 >= $ky1 - 0.01} {
                    set over 1
                }
                if {$x0 >= $kx0 - 0.01 && $x1 <= $kx1 + 0.01 && [near $y0 $ky1 0.01] && [near $y1 $die_y1 0.01]
                    && $x1 - $x0 >= 16 * 0.064} {
                    set corridor [format "%.3f to %.3f um" $x0 $x1]
                }
            }
            if {!$over} {
                lappend problems "$layer is open over the keep-out"
            }
            if {$corridor eq ""} {
                lappend problems "no $layer corridor from the keep-out to the north edge"
            }
        }
    }
    verdict monitor_corridor [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems "; "] : "M5 to M7 blocked over the keep-out and in a corridor at $corridor to the north edge"}]

    pin_group ingress {in_*} west {M4 M6} $band_y0 $core_y1
    pin_group egress {out_*} east {M4 M6} $band_y0 $core_y1
    set third [expr {$core_width / 6.0}]
    set middle [expr {($core_x0 + $core_x1) / 2.0}]
    pin_group centre {clk rst_n scan_* stat_*} north {M2 M3 M4 M5 M6 M7} [expr {$middle - $third}] [expr {$middle + $third}]
    supply_pins M9
}

# scan chains
# the set of nets that scan_en reaches through buffers
proc buffered_tree {net} {
    set tree [dict create $net 1]
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [pass_through [$iterm getInst]]} {
                set out [output_net [$iterm getInst]]
                if {$out ne "NULL" && ![dict exists $tree $out]} {
                    dict set tree $out 1
                    lappend waiting $out
                }
            }
        }
    }
    return $tree
}

# buffers, inverters and delay cells: one signal in, one out
proc pass_through {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set ins 0
    set outs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr ins }
            OUTPUT { incr outs }
        }
    }
    return [expr {$ins == 1 && $outs == 1 && ![is_scan_flop $inst]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

# the chain elements that a net reaches through buffers: scan flops by their SI pin,
# partitions by their scan_in pin, and the scan_out port
proc next_elements {net chain} {
    set found {}
    set seen [dict create]
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
                lappend found [list block $inst]
            } elseif {[pass_through $inst]} {
                set out [output_net $inst]
                if {$out ne "NULL"} {
                    lappend waiting $out
                }
            }
        }
    }
    return $found
}

set chain_count 8
set flops [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
verdict scan/flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    [expr {[llength $plain] ? "[llength $plain] registers are no rising-edge scan flops: [lrange $plain 0 4]" : "[llength $flops] scan flops"}]

set shift_enable [$block findBTerm scan_en]
if {$shift_enable eq "NULL" || [$shift_enable getNet] eq "NULL"} {
    verdict scan/enable 0 "scan_en is missing or drives nothing"
} else {
    set tree [buffered_tree [$shift_enable getNet]]
    set loose {}
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SE]
        if {$iterm eq "NULL"} {
            continue
        }
        if {![dict exists $tree [$iterm getNet]]} {
            lappend loose [$inst getName]
        }
    }
    verdict scan/enable [expr {[llength $loose] == 0}] \
        [expr {[llength $loose] ? "[llength $loose] SE pins are not on scan_en: [lrange $loose 0 4]" : "every SE pin, clock gates included, hangs on scan_en"}]
}

# at the top each chain passes every partition before the top's own flops
set on_chain [dict create]
set lengths {}
set block_count [llength [masters_of mud_solver]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set name "scan/chain$chain"
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        verdict $name 0 "scan_in\[$chain\] is missing or drives nothing"
        continue
    }
    set net [$start getNet]
    set length 0
    set blocks {}
    set problem ""
    while {$problem eq ""} {
        set next [next_elements $net $chain]
        if {[llength $next] != 1} {
            set problem "[llength $next] elements follow net [$net getName], one expected"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            break
        }
        if {$kind eq "block"} {
            lappend blocks [$object getName]
            set net [[$object findITerm "scan_out\[$chain\]"] getNet]
        } else {
            if {[dict exists $on_chain [$object getName]]} {
                set problem "[$object getName] is reached twice"
                break
            }
            if {[llength $blocks] < $block_count} {
                set problem "[$object getName] comes before the last partition"
                break
            }
            dict set on_chain [$object getName] $chain
            incr length
            set net [output_net $object]
        }
        if {$net eq "NULL"} {
            set problem "the chain stops after $length flops"
        }
    }
    if {$problem eq "" && $level eq "mud_top"} {
        set order [lmap inst [masters_of mud_solver] {$inst getName}]
        set row [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [masters_of mud_solver]] {$inst getName}]
        if {$blocks ne $row} {
            set problem "passes the partitions as $blocks, west to east is $row"
        }
    }
    if {$problem eq ""} {
        lappend lengths $length
    }
    verdict $name [expr {$problem eq ""}] \
        [expr {$problem ne "" ? $problem : "[expr {[llength $blocks] ? "[join $blocks " "], then " : ""}]$length flops"}]
}

set missing [expr {[llength $flops] - [dict size $on_chain]}]
verdict scan/coverage [expr {$missing == 0}] "[dict size $on_chain] of [llength $flops] scan flops on the chains"
if {[llength $lengths] == $chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict scan/balance [expr {$spread <= 1}] "lengths $lengths"
}

if {$failures} {
    puts "FLOORPLAN FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
