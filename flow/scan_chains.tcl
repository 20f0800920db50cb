proc flop_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# a fresh net on an input pin, which leaves the old one to its other loads
proc drive_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# logic left without a reader goes, back to the nets that others still read
proc remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

# the output port moves to the chain's last net, and what drove it before
# (a tie cell or a buffer) goes
proc take_port {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unread $old
    }
    $bterm connect $net
}

# chains by clock leaf
# once the tree is built, a scan connection between flops of one leaf net
# meets hold at zero skew, while one between leaves meets it only as far as
# the tree balances them; so the chains are stitched again, leaf by leaf.
# Leaves are taken as units, sorted by their centroid into eight strips of
# equal flop count, and a strip is crossed the same way as at placement; only
# the leaves at the strip edges are split between two chains.

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the gate that a leaf hangs under, through the tree's buffers
proc leaf_group {net} {
    while {1} {
        set driver [net_driver_inst $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "clk" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# the net at the head of a chain, where its first flop's SI joins
proc chain_head {chain} {
    if {[llength $::scan_blocks] == 0} {
        set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    } else {
        set tail [[block] findInst [lindex $::scan_blocks end]]
        set net [[$tail findITerm "scan_out\[$chain\]"] getNet]
    }
    return [follow_buffers $net]
}

# through buffers that drive nothing but other buffers or one SI pin
proc follow_buffers {net} {
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm Y] getNet]
    }
}

# the end of a chain, the input of the port's buffer or the port itself
proc chain_tail {chain} {
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set driver [net_driver_inst [$port getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
    }
    return $port
}

proc restitch_by_leaf {} {
    set chain_count 8
    set leaves [dict create]
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] [list $inst {*}[flop_location $inst]]
    }

    # heads and tails before any pin moves
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend heads [chain_head $chain]
        lappend tails [chain_tail $chain]
    }

    # leaves by centroid, west to east, then in runs of equal count
    set units {}
    set total 0
    dict for {name members} $leaves {
        set x 0
        set y 0
        foreach entry $members {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set count [llength $members]
        lappend units [list $name [expr {$x / $count}] [expr {$y / $count}] $members]
        incr total $count
    }
    set units [lsort -integer -index 1 $units]

    set sequence {}
    foreach unit $units {
        foreach entry [lsort -integer -index 1 [lindex $unit 3]] {
            lappend sequence [list {*}$entry [lindex $unit 0] [lindex $unit 1] [lindex $unit 2]]
        }
    }

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        lappend chains [strip_order [lrange $sequence $first $last]]
    }

    # every SI pin and chain end is taken off its net before any joins
    # again, and only buffers that are left without a reader are removed
    set old_nets {}
    foreach order $chains {
        foreach entry $order {
            set iterm [[lindex $entry 0] findITerm SI]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
    }
    foreach tail $tails {
        lappend old_nets [$tail getNet]
        $tail disconnect
    }

    set same 0
    set groups 0
    set chain 0
    foreach order $chains head $heads tail $tails {
        set net $head
        set previous ""
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $net
            if {$previous ne ""} {
                if {[lindex $previous 3] eq [lindex $entry 3]} {
                    incr same
                }
                if {[leaf_group [[[lindex $previous 0] findITerm CLK] getNet]] eq [leaf_group [[$inst findITerm CLK] getNet]]} {
                    incr groups
                }
            }
            set previous $entry
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
        }
        $tail connect $net
        puts "scan order: chain $chain has [llength $order] flops"
        incr chain
    }

    set removed 0
    foreach net [lsort -unique $old_nets] {
        if {$net ne "NULL"} {
            incr removed [remove_unread_buffers $net]
        }
    }
    puts "scan order: $same of [expr {$total - $chain_count}] connections within one leaf, $groups under one gate, $removed buffers removed"
}

# buffers that drive nothing any more, back along their inputs
proc remove_unread_buffers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 0
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [expr {1 + ($input ne "NULL" ? [remove_unread_buffers $input] : 0)}]
}

# a strip's leaves in the order of the placement's chains: in a partition
# south down the west half and north up the east half, at the top from the
# south edge to the north edge; each leaf is crossed in rows
proc strip_order {strip} {
    set leaves [dict create]
    foreach entry $strip {
        dict lappend leaves [lindex $entry 3] $entry
    }
    set units [lmap name [dict keys $leaves] {
        set members [dict get $leaves $name]
        set first [lindex $members 0]
        list $name [lindex $first 4] [lindex $first 5] $members
    }]
    set order {}
    if {[llength $::scan_blocks] == 0} {
        set units [lsort -integer -index 1 $units]
        set half [expr {[llength $units] / 2}]
        foreach unit [lsort -integer -decreasing -index 2 [lrange $units 0 [expr {$half - 1}]]] {
            lappend order {*}[leaf_rows [lindex $unit 3] decreasing]
        }
        foreach unit [lsort -integer -increasing -index 2 [lrange $units $half end]] {
            lappend order {*}[leaf_rows [lindex $unit 3] increasing]
        }
    } else {
        foreach unit [lsort -integer -increasing -index 2 $units] {
            lappend order {*}[leaf_rows [lindex $unit 3] increasing]
        }
    }
    return $order
}

# a leaf's flops row by row in the given direction, every other row reversed
proc leaf_rows {members direction} {
    set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
    set rows [dict create]
    foreach entry $members {
        dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
    }
    set order {}
    set west_first 1
    foreach row [lsort -integer -$direction [dict keys $rows]] {
        set along [expr {$west_first ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $along -index 1 [dict get $rows $row]]
        set west_first [expr {!$west_first}]
    }
    return $order
}
