# spare cells
# Groups of unused cells for a later change in the metal layers alone, set
# in the rows after the taps and before any placement, as the taps are. Each
# group stands in one row, fixed, and its inputs are tied low by the
# group's own tie cell, whose net nothing else joins; the outputs stay
# open. No stage may resize, move, buffer or remove them: the cells and
# their tie nets are marked do-not-touch, and every saved stage compares
# them with the census that the floorplan writes.
#
# The kit has no 2:1 multiplexer cell: an AO22 with one of the group's
# inverters on the select stands in for it. The mix holds no flop: a flop
# whose clock is tied is a register clocked in no mode, which sign-off's
# constrained check fails, and a flop on the tree would draw clock power
# against the workload's power limit (Architecture and floorplan, Spare cells).

# the mix of one group, in the order the cells stand in the row: kind and master
set spare_mix {
    tie  TIELOx1_ASAP7_75t_R
    inv  INVx2_ASAP7_75t_R
    inv  INVx2_ASAP7_75t_R
    buf  BUFx2_ASAP7_75t_R
    buf  BUFx2_ASAP7_75t_R
    hb1  HB1xp67_ASAP7_75t_R
    hb1  HB1xp67_ASAP7_75t_R
    hb2  HB2xp67_ASAP7_75t_R
    hb2  HB2xp67_ASAP7_75t_R
    nand NAND2xp5_ASAP7_75t_R
    nor  NOR2xp33_ASAP7_75t_R
    aoi  AOI21xp5_ASAP7_75t_R
    oai  OAI21xp5_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    xor  XOR2xp5_ASAP7_75t_R
}

# spare instances are named spare_<group>_<kind><index>, tie nets spare_<group>_lo
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc spare_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[is_spare $inst]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc spare_group_width {} {
    set width 0
    foreach {kind master} $::spare_mix {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}

# free spans of each row, in dbu, once every placed instance is taken out
proc row_spans {} {
    set rows {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    }
    set rows [lsort -integer -index 0 $rows]
    set taken [dict create]
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] isBlock]} {
            dict lappend taken block [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    foreach blockage [[block] getBlockages] {
        set box [$blockage getBBox]
        dict lappend taken block [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set spans {}
    foreach row $rows {
        lassign $row bottom top left right orient step
        set used {}
        if {[dict exists $taken $bottom]} {
            foreach box [dict get $taken $bottom] {
                lappend used [lrange $box 0 1]
            }
        }
        if {[dict exists $taken block]} {
            foreach box [dict get $taken block] {
                lassign $box x0 x1 y0 y1
                if {$y0 < $top && $y1 > $bottom} {
                    lappend used [list $x0 $x1]
                }
            }
        }
        set x $left
        foreach span [lsort -integer -index 0 $used] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend spans [list $bottom $top $x [expr {min($x0, $right)}] $left $step $orient]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend spans [list $bottom $top $x $right $left $step $orient]
        }
    }
    return $spans
}

# the site-aligned place in a free span nearest to a point, for a group of the
# given width: {cost x y orient span-index}, or {} where none fits
proc nearest_place {spans width tx ty} {
    set best {}
    set index 0
    foreach span $spans {
        lassign $span bottom top x0 x1 origin step orient
        set first [expr {$origin + int(ceil(double($x0 - $origin) / $step)) * $step}]
        set last [expr {$origin + int(floor(double($x1 - $width - $origin) / $step)) * $step}]
        if {$last >= $first} {
            set x [expr {$tx - $width / 2}]
            set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
            set x [expr {min(max($x, $first), $last)}]
            set cost [expr {abs($x + $width / 2 - $tx) + abs(($bottom + $top) / 2 - $ty)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $bottom $orient $index]
            }
        }
        incr index
    }
    return $best
}

# a group at a place: its cells in a row from x, the tie net joining every input
proc place_spare_group {group x y orient} {
    set block [block]
    set tie_net [odb::dbNet_create $block spare_${group}_lo]
    $tie_net setSigType SIGNAL
    set counts [dict create]
    foreach {kind master_name} $::spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        dict incr counts $kind
        set name spare_${group}_${kind}[expr {[dict get $counts $kind] - 1}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        set x [expr {$x + [$master getWidth]}]
    }
    $tie_net setDoNotTouch 1
}

# groups on a lattice of the given pitch over the core, each at the free
# place nearest its lattice point, then more wherever a point of the rows is
# further than the reach from every group; distances are Manhattan, from a
# group's centre, in um
proc insert_spare_groups {pitch reach} {
    set block [block]
    set width [spare_group_width]
    set core [$block getCoreArea]
    set pitch_dbu [dbu $pitch]
    set reach_dbu [dbu $reach]
    set spans [row_spans]
    set pins [block_pin_points]
    set centres {}
    set group 0
    set x0 [$core xMin]
    set y0 [$core yMin]
    set columns [expr {int(ceil(double([$core dx]) / $pitch_dbu))}]
    set lines [expr {int(ceil(double([$core dy]) / $pitch_dbu))}]
    set targets {}
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend targets [list [expr {$x0 + int(($i + 0.5) * $pitch_dbu)}] [expr {$y0 + int(($j + 0.5) * $pitch_dbu)}]]
        }
    }
    # lattice points whose nearest free place lies within half a pitch
    foreach target $targets {
        lassign $target tx ty
        set place [nearest_place $spans $width $tx $ty]
        if {$place eq {} || [lindex $place 0] > $pitch_dbu / 2} {
            continue
        }
        lassign $place cost x y orient index
        place_spare_group $group $x $y $orient
        lappend centres [list [expr {$x + $width / 2}] [expr {$y + [dbu 0.135]}]]
        set spans [split_span $spans $index $x [expr {$x + $width}]]
        incr group
    }
    # then fill in where the rows are out of reach
    while {1} {
        lassign [worst_reach $spans $centres $pins] distance wx wy
        if {$distance <= $reach_dbu} {
            break
        }
        set place [nearest_place $spans $width $wx $wy]
        if {$place eq {}} {
            error "spares: no free place for a group near ([microns $wx], [microns $wy])"
        }
        lassign $place cost x y orient index
        if {$cost > $reach_dbu} {
            error "spares: the free place nearest ([microns $wx], [microns $wy]) is [microns $cost] um away, beyond the reach of $reach um"
        }
        place_spare_group $group $x $y $orient
        lappend centres [list [expr {$x + $width / 2}] [expr {$y + [dbu 0.135]}]]
        set spans [split_span $spans $index $x [expr {$x + $width}]]
        incr group
    }
    lassign [worst_reach $spans $centres $pins] distance
    set cells [llength [spare_instances]]
    set area [expr {[microns $width] * 0.27 * $group}]
    puts [format "spares: %d groups, %d cells, %.1f um2; every row point and every pin of %d within %.1f um of a group (reach %.1f um)" \
        $group $cells $area [llength $pins] [microns $distance] $reach]
}

# signal pins of the macros and partitions; the ports lie at the core's edge
# beside the rows, but for the egress behind the east reorder macro, whose
# nets start at their drivers in the channel
proc block_pin_points {} {
    set points {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

proc split_span {spans index from to} {
    lassign [lindex $spans $index] bottom top x0 x1 origin step orient
    set parts {}
    if {$from > $x0} {
        lappend parts [list $bottom $top $x0 $from $origin $step $orient]
    }
    if {$to < $x1} {
        lappend parts [list $bottom $top $to $x1 $origin $step $orient]
    }
    return [lreplace $spans $index $index {*}$parts]
}

# the point furthest from every group: the rows, sampled every 2 um along
# each fourth row with the free spans and the groups both counted as rows,
# and the signal pins of macros and partitions, where edits also land
proc worst_reach {spans centres pins} {
    set step [dbu 2.0]
    set worst [list -1 0 0]
    foreach point $pins {
        lassign $point x y
        set nearest 1000000000
        foreach centre $centres {
            lassign $centre cx cy
            set d [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $x $y]
        }
    }
    set rows [dict create]
    foreach span $spans {
        lassign $span bottom top x0 x1
        dict lappend rows $bottom [list $x0 $x1 $top]
    }
    set index 0
    foreach bottom [lsort -integer [dict keys $rows]] {
        if {$index % 4 == 0} {
            foreach span [dict get $rows $bottom] {
                lassign $span x0 x1 top
                set y [expr {($bottom + $top) / 2}]
                for {set x $x0} {$x <= $x1} {incr x $step} {
                    set nearest -1
                    foreach centre $centres {
                        lassign $centre cx cy
                        set d [expr {abs($cx - $x) + abs($cy - $y)}]
                        if {$nearest < 0 || $d < $nearest} {
                            set nearest $d
                        }
                    }
                    if {$nearest < 0} {
                        set nearest 1000000000
                    }
                    if {$nearest > [lindex $worst 0]} {
                        set worst [list $nearest $x $y]
                    }
                }
            }
        }
        incr index
    }
    return $worst
}

# the census of the spares: name, master, place, orientation, status; written
# once at the floorplan, and compared at every later stage
proc spare_census {} {
    set lines {}
    foreach inst [spare_instances] {
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $lines
}

proc write_spare_census {file} {
    set stream [open $file w]
    foreach line [spare_census] {
        puts $stream $line
    }
    close $stream
}

proc check_spare_census {file} {
    if {![file exists $file]} {
        error "spares: no census $file"
    }
    set stream [open $file]
    set expected [split [string trim [read $stream]] "\n"]
    close $stream
    set found [spare_census]
    if {[llength $found] != [llength $expected]} {
        error "spares: [llength $found] spare cells, [llength $expected] in the census"
    }
    foreach want $expected have $found {
        if {$want ne $have} {
            error "spares: changed since the floorplan: $want became $have"
        }
    }
    foreach inst [spare_instances] {
        if {![$inst isDoNotTouch]} {
            error "spares: [$inst getName] lost its do-not-touch mark"
        }
    }
}

# a spare is unused while every signal input sits on its group's tie net
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
            return 0
        }
    }
    return 1
}
