proc give_up {why} {
    puts "FAIL  level_netlist  $why"
    exit 1
}

foreach name {DATABASE NETLIST_OUT CHAINS_OUT} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
if {![file isfile $::env(DATABASE)]} {
    give_up "no database $::env(DATABASE)"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# netlist for simulation
# the scan ports stay, unlike the netlist that the equivalence check reads
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)

# parasitics estimated from the placement, for flat timing before extraction
# the slow libraries come first, since they set the units of the wire values
if {[info exists ::env(SPEF_OUT)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach vt {RVT LVT SLVT} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date
        }
    }
    foreach memory {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
        read_liberty $platform/lib/NLDM/$memory.lib
    }
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
    if {![file isfile $::env(SPEF_OUT)]} {
        give_up "no parasitics were written to $::env(SPEF_OUT)"
    }
}

# partition chains, when this level holds partitions
set partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)]} {
    if {![file isfile $::env(PARTITION_CHAINS)]} {
        give_up "no chain table $::env(PARTITION_CHAINS)"
    }
    set channel [open $::env(PARTITION_CHAINS)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\d+) (\d+) ([01])$} $line -> chain length inverted]} {
            dict set partition_chains $chain [list $length $inverted]
        } else {
            give_up "unreadable line in $::env(PARTITION_CHAINS): $line"
        }
    }
    close $channel
}

proc signal_terms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

# the chain elements that a net reaches through buffers and inverters, each
# with the inversion on its way: scan flops by SI, partitions by their scan
# input, and the chain's output port
proc chain_loads {net chain} {
    set found {}
    set seen [dict create]
    set waiting [list [list $net 0]]
    while {[llength $waiting]} {
        lassign [lindex $waiting 0] net inverted
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {$pin eq "scan_in\[$chain\]"} {
                    lappend found [list block $iterm $inverted]
                }
            } elseif {[string match SDF* [$master getName]]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $iterm $inverted]
                }
            } elseif {[llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1} {
                set out [[lindex [signal_terms $inst OUTPUT] 0] getNet]
                if {$out ne "NULL"} {
                    lappend waiting [list $out [expr {$inverted ^ [string match INV* [$master getName]]}]]
                }
            }
        }
    }
    return $found
}

# each chain from scan_in to scan_out through scan flops (SI to QN, one
# inversion each), buffers, inverters and partitions
set table {}
for {set chain 0} {$chain < 8} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        give_up "scan_in\[$chain\] is missing or drives nothing"
    }
    set net [$start getNet]
    set length 0
    set inverted 0
    set steps 0
    while {1} {
        if {[incr steps] > 1000000} {
            give_up "chain $chain does not end"
        }
        set loads [chain_loads $net $chain]
        if {[llength $loads] != 1} {
            give_up "chain $chain: net [$net getName] reaches [llength $loads] chain elements"
        }
        lassign [lindex $loads 0] kind object on_way
        set inverted [expr {$inverted ^ $on_way}]
        if {$kind eq "port"} {
            break
        }
        set inst [$object getInst]
        if {$kind eq "block"} {
            if {![dict exists $partition_chains $chain]} {
                give_up "chain $chain enters block [$inst getName] with no chain table"
            }
            lassign [dict get $partition_chains $chain] block_length block_inverted
            incr length $block_length
            set inverted [expr {$inverted ^ $block_inverted}]
            set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        } else {
            incr length
            set inverted [expr {$inverted ^ 1}]
            set net [[$inst findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            give_up "chain $chain stops at [$inst getName]"
        }
    }
    lappend table "$chain $length $inverted"
    puts "chain $chain: $length flops, [expr {$inverted ? "inverted" : "not inverted"}]"
}

set channel [open $::env(CHAINS_OUT) w]
puts $channel [join $table \n]
close $channel
puts "NETLIST PASS"
exit 0
