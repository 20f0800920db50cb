set chain_count 8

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

# chains by location
# the scan flops are cut into vertical strips of equal count, one chain a
# strip, running south down its west half and north up its east half, so
# that both ends lie near the north edge; at the top, chain i of each
# block in $scan_blocks follows the top's own segment i
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[flop_location $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]

    set net [port_net "scan_in\[$chain\]"]
    foreach entry [concat $down $up] {
        set inst [lindex $entry 0]
        drive_pin [$inst findITerm SI] $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }

    foreach name $::scan_blocks {
        set inst [[block] findInst $name]
        drive_pin [$inst findITerm "scan_in\[$chain\]"] $net
        set iterm [$inst findITerm "scan_out\[$chain\]"]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        set net [odb::dbNet_create [block] ${name}_scan_out_$chain]
        $iterm connect $net
    }

    take_port "scan_out\[$chain\]" $net
    puts "scan: chain $chain has [llength $strip] flops"
}
