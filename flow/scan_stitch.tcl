set chain_count 8

source flow/scan_chains.tcl

# chains by location
# the scan flops are cut into vertical strips of equal count, one chain a
# strip. In a partition each chain runs south down the west half of its
# strip and north up the east half, so that both ends lie near the north
# edge. At the top, chain i runs from scan_in[i] through chain i of each
# partition as the RTL joins them, then from the last partition's
# scan_out[i] into strip i, which it crosses in rows from the south edge of
# the band to the north edge, towards the scan pins in the middle of it; the
# partitions' scan pins then stay as synthesized.
set flops {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[flop_location $inst]]
    }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set row_pair [expr {2 * [[[lindex [[block] getRows] 0] getSite] getHeight]}]

# rows of a strip from south to north, every other one from east to west
proc rows_north {strip band} {
    set order {}
    set rows [dict create]
    foreach entry $strip {
        dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
    }
    set west_first 1
    foreach row [lsort -integer [dict keys $rows]] {
        set members [dict get $rows $row]
        if {$west_first} {
            lappend order {*}[lsort -integer -increasing -index 1 $members]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 1 $members]
        }
        set west_first [expr {!$west_first}]
    }
    return $order
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]

    if {[llength $::scan_blocks] == 0} {
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        set order [concat $down $up]
        set net [port_net "scan_in\[$chain\]"]
    } else {
        set order [rows_north $strip $row_pair]
        set tail [[block] findInst [lindex $::scan_blocks end]]
        set iterm [$tail findITerm "scan_out\[$chain\]"]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        set net [odb::dbNet_create [block] [$tail getName]_scan_out_$chain]
        $iterm connect $net
    }

    foreach entry $order {
        set inst [lindex $entry 0]
        drive_pin [$inst findITerm SI] $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [$inst getName]_scan]
            [$inst findITerm QN] connect $net
        }
    }

    take_port "scan_out\[$chain\]" $net
    puts "scan: chain $chain has [llength $strip] flops"
}
