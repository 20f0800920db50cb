# memory clock chains built to an aim and measured
# each memory's clock pin is hung on the register tree by a chain of one to
# three buffers; every chain within reach is built and timed on placement
# parasitics, the nearest to the aim is kept, and the stage stops if the
# kept chain misses the aim by more than the stage's tolerance

proc register_mean_arrival {corner} {
    set count 0
    set sum 0.0
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master] && ![string match DFF* $master]} {
            continue
        }
        set arrival [rising_arrival [$inst findITerm CLK] $corner]
        if {$arrival eq ""} {
            error "memory clock: no rising clock arrival at [$inst getName]"
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc build_chain {name source iterm stages master} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set input $source
    set cells {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create [block] $master ${name}_$stage]
        set output [odb::dbNet_create [block] clknet_[string range $name 7 end]_$stage]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - [dbu [expr {3 + 2 * ($stages - $stage)}]]}] $y
        $buffer setPlacementStatus PLACED
        lappend cells $buffer $output
        set input $output
    }
    $iterm connect $input
    return $cells
}

proc remove_chain {iterm cells} {
    $iterm disconnect
    foreach {buffer output} $cells {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

proc build_memory_clocks {detached lead tolerance} {
    set corner slow
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set mean [register_mean_arrival $corner]
    set aim [expr {$mean - $lead}]
    puts [format "memory clock: registers arrive at %.1f ps on average at %s, memories aimed at %.1f ps" $mean $corner $aim]

    # ungated tree nets, with their drivers' arrival
    set sources {}
    foreach net [[block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set arrival [output_arrival $driver $corner]
        if {$arrival ne "" && $arrival < $aim} {
            lappend sources [list $net $driver $arrival]
        }
    }

    # each memory's chain is chosen with the other chains in place, and the
    # choice is repeated while any misses, since a chain's load moves the
    # arrival at its neighbours' sources
    set chains {}
    set index 0
    foreach entry $detached {
        dict set chains $index [list [lindex $entry 0] [lindex $entry 1] {}]
        incr index
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        dict for {index chain} $chains {
            lassign $chain iterm root cells
            if {[llength $cells]} {
                remove_chain $iterm $cells
            }
            set cells [choose_chain clkbuf_memory_$index $iterm $root $sources $aim $corner]
            dict set chains $index [list $iterm $root $cells]
        }
        global_connect
        estimate_parasitics -placement
        set mean [register_mean_arrival $corner]
        set aim [expr {$mean - $lead}]
        set misses {}
        dict for {index chain} $chains {
            set iterm [lindex $chain 0]
            set arrival [rising_arrival $iterm $corner]
            set miss [expr {$arrival - $aim}]
            puts [format "memory clock: pass %d, %s at %.1f ps, aim %.1f ps, %+.1f ps" \
                $pass [[$iterm getInst] getName] $arrival $aim $miss]
            if {abs($miss) > $tolerance} {
                lappend misses [format "%s %+.1f ps" [[$iterm getInst] getName] $miss]
            }
        }
        if {![llength $misses]} {
            return
        }
    }
    error "memory clock: beyond the $tolerance ps tolerance: [join $misses {, }]"
}

# the chain from the nearest tree nets whose timed arrival comes nearest
# the aim, built
proc choose_chain {name iterm root sources aim corner} {
    set reach [dbu 80]
    set sources_tried 8
    set masters [lmap master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {[ord::get_db] findMaster $master}]
    set memory [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set near {}
    foreach source $sources {
        lassign $source net driver arrival
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance <= $reach && [buffered_from $net $root]} {
            lappend near [list $distance $net]
        }
    }
    if {![llength $near]} {
        error "memory clock: no net of the register tree within reach of $memory"
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $near] 0 [expr {$sources_tried - 1}]] {
        lassign $candidate distance net
        foreach stages {1 2 3} {
            foreach master $masters {
                set cells [build_chain $name $net $iterm $stages $master]
                estimate_parasitics -placement
                set arrival [rising_arrival $iterm $corner]
                remove_chain $iterm $cells
                if {$arrival eq ""} {
                    continue
                }
                set miss [expr {$arrival - $aim}]
                set cost [expr {abs($miss) + 0.02 * [microns $distance] + 0.5 * $stages}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $net $stages $master $miss]
                }
            }
        }
    }
    if {$best eq ""} {
        error "memory clock: no chain to $memory is timed"
    }
    lassign $best cost net stages master miss
    puts [format "memory clock: %s from %s through %d %s, %+.1f ps from the aim when timed" \
        $memory [$net getName] $stages [$master getName] $miss]
    return [build_chain $name $net $iterm $stages $master]
}

proc memory_clock_entry {level key} {
    set file [open flow/memory_clocks.txt]
    set value ""
    while {[gets $file line] >= 0} {
        if {[llength $line] == 3 && [lindex $line 0] eq $level && [lindex $line 1] eq $key} {
            set value [lindex $line 2]
        }
    }
    close $file
    if {![string is double -strict $value]} {
        error "memory clock: no $key for $level in flow/memory_clocks.txt"
    }
    return $value
}

# clock gates re-hung ahead of the tree
# the ingress registers take the port bits against the registers' mean
# arrival with a hold budget of 0, so their gates are moved to an earlier
# tree net, directly or through one or two buffers, until the registers
# behind them lead the mean by the given lead
proc gated_mean_arrival {gate corner} {
    set net [[$gate findITerm GCLK] getNet]
    set sum 0.0
    set count 0
    foreach sink [clock_sinks_below $net] {
        set arrival [rising_arrival $sink $corner]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "memory clock: no register behind [$gate getName]"
    }
    return [expr {$sum / $count}]
}

proc clock_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend sinks {*}[clock_sinks_below [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc lead_gated_registers {groups lead tolerance} {
    set corner slow
    set reach [dbu 60]
    set masters [lmap master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {[ord::get_db] findMaster $master}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # the delay from each gate's output to its registers, which the move
    # leaves as it is
    set below {}
    dict for {group gates} $groups {
        foreach gate $gates {
            dict set below [$gate getName] [expr {[gated_mean_arrival $gate $corner] - [output_arrival_of $gate GCLK $corner]}]
        }
    }

    # the gates of a group share one source and one chain, which the group
    # takes as a whole
    set built {}
    set index 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set misses {}
        dict for {group gates} $groups {
            estimate_parasitics -placement
            set aim [expr {[register_mean_arrival $corner] - $lead}]
            if {abs([group_arrival $gates $below $corner] - $aim) <= $tolerance} {
                continue
            }
            set iterms [lmap gate $gates {$gate findITerm CLK}]
            if {![dict exists $built $group]} {
                dict set built $group [list [lmap iterm $iterms {$iterm getNet}] {}]
            }
            lassign [dict get $built $group] roots cells
            ungroup_chain $iterms $roots $cells

            set x 0
            set y 0
            foreach gate $gates {
                lassign [$gate getLocation] gate_x gate_y
                incr x $gate_x
                incr y $gate_y
            }
            set x [expr {$x / [llength $gates]}]
            set y [expr {$y / [llength $gates]}]

            set best ""
            foreach net [[block] getNets] {
                set driver [net_driver $net]
                if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [regexp {^clkbuf_(memory|gate|partition)_} [$driver getName]]} {
                    continue
                }
                lassign [$driver getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance > $reach || ![buffered_from $net [[block] findNet clk]]} {
                    continue
                }
                foreach stages {0 1 2} {
                    foreach master [expr {$stages ? $masters : [list ""]}] {
                        set trial [group_chain clkbuf_gate_$index $net $iterms $stages $master]
                        estimate_parasitics -placement
                        set timed [group_arrival $gates $below $corner]
                        ungroup_chain $iterms $roots $trial
                        set cost [expr {abs($timed - $aim) + 0.02 * [microns $distance] + 0.5 * $stages}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $net $stages $master [expr {$timed - $aim}]]
                        }
                    }
                }
            }
            if {$best eq ""} {
                error "gated clock: no tree net within reach of $group"
            }
            lassign $best cost net stages master miss
            set cells [group_chain clkbuf_gate_$index $net $iterms $stages $master]
            incr index
            dict set built $group [list $roots $cells]
            puts [format "gated clock: %s from %s through %d buffers, %+.1f ps from the aim when timed" \
                $group [$net getName] $stages $miss]
        }
        global_connect
        estimate_parasitics -placement
        set mean [register_mean_arrival $corner]
        dict for {group gates} $groups {
            set arrival [group_arrival $gates $below $corner]
            set miss [expr {$arrival - ($mean - $lead)}]
            puts [format "gated clock: pass %d, registers of %s at %.1f ps, aim %.1f ps, %+.1f ps" \
                $pass $group $arrival [expr {$mean - $lead}] $miss]
            if {abs($miss) > $tolerance} {
                lappend misses [format "%s %+.1f ps" $group $miss]
            }
        }
        if {![llength $misses]} {
            return
        }
    }
    error "gated clock: beyond the $tolerance ps tolerance: [join $misses {, }]"
}

proc group_arrival {gates below corner} {
    set sum 0.0
    foreach gate $gates {
        set sum [expr {$sum + [output_arrival_of $gate GCLK $corner] + [dict get $below [$gate getName]]}]
    }
    return [expr {$sum / [llength $gates]}]
}

# a chain of buffers beside the first gate, or none, driving every gate
proc group_chain {name source iterms stages master} {
    foreach iterm $iterms {
        $iterm disconnect
    }
    if {!$stages} {
        foreach iterm $iterms {
            $iterm connect $source
        }
        return {}
    }
    set first [lindex $iterms 0]
    set cells [build_chain $name $source $first $stages $master]
    set output [lindex $cells end]
    foreach iterm [lrange $iterms 1 end] {
        $iterm connect $output
    }
    return $cells
}

proc ungroup_chain {iterms roots cells} {
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach {buffer output} $cells {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    foreach iterm $iterms root $roots {
        $iterm connect $root
    }
}

proc output_arrival_of {inst pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/$pin]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# partition clock pins
# the tree builder balances the partitions' pins against the insertion of
# their timing views, and can leave one several ps off the rest; that
# partition's memories then set an end of the flat skew. Each pin may stay
# or move to a tree net within reach, taken directly or through one or two
# buffers. A pin that no net within reach clocks earlier holds the others
# to a later mean, so the choice is made for the four pins together: the
# pins take the options nearest a common aim, and the aim wins that keeps
# them nearest the tree's own mean, each ps of spread beyond the tolerance
# counting twice. The stage stops if the pins are still twice the
# tolerance off their mean.
proc partition_clock_options {iterm corner reach masters} {
    set root [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set options [list [list [rising_arrival $iterm $corner] "" 0 "" 0.0]]
    foreach net [[block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [regexp {^clkbuf_(memory|gate|partition)_} [$driver getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance > $reach || ![buffered_from $net [[block] findNet clk]]} {
            continue
        }
        foreach stages {0 1 2} {
            foreach master [expr {$stages ? $masters : [list ""]}] {
                $iterm disconnect
                if {$stages} {
                    set cells [build_chain clkbuf_partition_probe $net $iterm $stages $master]
                } else {
                    $iterm connect $net
                }
                estimate_parasitics -placement
                set timed [rising_arrival $iterm $corner]
                if {$stages} {
                    remove_chain $iterm $cells
                } else {
                    $iterm disconnect
                }
                $iterm connect $root
                if {$timed ne ""} {
                    lappend options [list $timed $net $stages $master [expr {0.02 * [microns $distance] + 0.5 * $stages}]]
                }
            }
        }
    }
    estimate_parasitics -placement
    return $options
}

proc balance_partition_clocks {tolerance} {
    set corner slow
    set reach [dbu 80]
    set masters [lmap master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {[ord::get_db] findMaster $master}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set pins {}
    foreach inst [instances_of_master mud_solver] {
        dict set pins [$inst getName] [$inst findITerm clk]
    }
    set tree_mean [expr {[tcl::mathop::+ {*}[lmap iterm [dict values $pins] {rising_arrival $iterm $corner}]] / [dict size $pins]}]

    # a pin's move changes the load on the tree and the others' arrivals, so
    # the choice is made again on the new arrivals, three times at most
    set chains {}
    set index 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set options {}
        dict for {name iterm} $pins {
            dict set options $name [partition_clock_options $iterm $corner $reach $masters]
        }
        set now [lmap name [dict keys $pins] {lindex [dict get $options $name] 0 0}]
        set mean [expr {[tcl::mathop::+ {*}$now] / [llength $now]}]
        set spread 0.0
        foreach arrival $now {
            set spread [expr {max($spread, abs($arrival - $mean))}]
        }
        puts [format "partition clock: pass %d, pins at %s ps, %.1f ps from their mean %.1f ps at most" $pass [join [lmap arrival $now {format %.1f $arrival}] " "] $spread $mean]
        if {$spread <= $tolerance} {
            break
        }

        # every option's arrival is tried as the common aim
        set best ""
        dict for {name list} $options {
            foreach option $list {
                set aim [lindex $option 0]
                set picks {}
                set total 0.0
                set cost 0.0
                dict for {other others} $options {
                    set pick ""
                    foreach candidate $others {
                        set miss [expr {abs([lindex $candidate 0] - $aim) + [lindex $candidate 4]}]
                        if {$pick eq "" || $miss < [lindex $pick 0]} {
                            set pick [list $miss {*}$candidate]
                        }
                    }
                    dict set picks $other [lrange $pick 1 end]
                    set total [expr {$total + [lindex $pick 1]}]
                    set cost [expr {$cost + [lindex $pick 5]}]
                }
                set mean [expr {$total / [dict size $picks]}]
                set spread 0.0
                dict for {other pick} $picks {
                    set spread [expr {max($spread, abs([lindex $pick 0] - $mean))}]
                }
                set score [expr {($spread > 2 * $tolerance ? 100 + $spread : 0) + 2 * max(0.0, $spread - $tolerance) + abs($mean - $tree_mean) + 0.1 * $cost}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $picks]
                }
            }
        }

        set moved 0
        dict for {name pick} [lindex $best 1] {
            lassign $pick timed net stages master
            if {$net eq ""} {
                continue
            }
            set iterm [dict get $pins $name]
            if {[dict exists $chains $name]} {
                remove_chain $iterm [dict get $chains $name]
                dict unset chains $name
            } else {
                $iterm disconnect
            }
            if {$stages} {
                dict set chains $name [build_chain clkbuf_partition_$index $net $iterm $stages $master]
                incr index
            } else {
                $iterm connect $net
            }
            global_connect
            incr moved
            puts [format "partition clock: %s to %s through %d buffers, %.1f ps alone" $name [$net getName] $stages $timed]
        }
        estimate_parasitics -placement
        if {!$moved} {
            break
        }
    }

    set arrivals [dict map {name iterm} $pins {rising_arrival $iterm $corner}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {name arrival} $arrivals {
        puts [format "partition clock: %s at %.1f ps, %+.1f ps from the partitions' mean %.1f ps after the moves (tree's mean %.1f ps)" \
            $name $arrival [expr {$arrival - $mean}] $mean $tree_mean]
        if {abs($arrival - $mean) > 2 * $tolerance} {
            error [format "partition clock: %s %+.1f ps from the mean, beyond twice the %s ps tolerance" $name [expr {$arrival - $mean}] $tolerance]
        }
    }
}

# memory clock trim on the routed layout
# the chains are aimed on placement parasitics, and their lead after
# routing has differed from that by 2 to 8 ps; on the routed layout, with
# the flow's extraction loaded, each chain whose pin misses the aim by more
# than the tolerance gets the mix of buffer sizes and threshold voltages
# that brings it nearest, and the instances whose master changed are
# returned for an incremental route
proc trim_memory_clocks {lead tolerance} {
    set corner slow
    set masters {}
    foreach name {BUFx4 BUFx6f BUFx12f} {
        foreach flavour {L R} {
            lappend masters [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
        }
    }
    set mean [register_mean_arrival $corner]
    set aim [expr {$mean - $lead}]
    set changed {}
    foreach inst [instances_of_master fakeram*] {
        set iterm [$inst findITerm clk]
        set arrival [rising_arrival $iterm $corner]
        puts [format "memory clock trim: %s at %.1f ps, aim %.1f ps, %+.1f ps" [$inst getName] $arrival $aim [expr {$arrival - $aim}]]
        if {abs($arrival - $aim) <= $tolerance} {
            continue
        }
        set chain {}
        set net [$iterm getNet]
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match clkbuf_memory_* [$driver getName]]} {
                break
            }
            lappend chain $driver
            set net [[$driver findITerm A] getNet]
        }
        if {![llength $chain]} {
            error "memory clock trim: no chain to [$inst getName]"
        }
        set original [lmap buffer $chain {$buffer getMaster}]
        foreach buffer $chain {
            $buffer setDoNotTouch 0
        }

        # every mix of masters over the chain
        set best ""
        set count [llength $masters]
        set total [expr {int(pow($count, [llength $chain]))}]
        for {set mix 0} {$mix < $total} {incr mix} {
            set choice {}
            set code $mix
            foreach buffer $chain {
                set master [lindex $masters [expr {$code % $count}]]
                set code [expr {$code / $count}]
                $buffer swapMaster $master
                lappend choice $master
            }
            set timed [rising_arrival $iterm $corner]
            if {$timed ne "" && ($best eq "" || abs($timed - $aim) < [lindex $best 0])} {
                set best [list [expr {abs($timed - $aim)}] $choice $timed]
            }
        }
        lassign $best miss choice timed
        foreach buffer $chain master $choice old $original {
            $buffer swapMaster $master
            $buffer setDoNotTouch 1
            if {[$master getName] ne [$old getName]} {
                lappend changed $buffer
            }
        }
        puts [format "memory clock trim: %s through %s, %+.1f ps" [$inst getName] \
            [join [lmap master $choice {$master getName}] ", "] [expr {$timed - $aim}]]
    }
    return $changed
}

# memory pins against the aim on the loaded parasitics, which stops the
# stage with each miss named
proc check_memory_clocks {lead tolerance} {
    set mean [register_mean_arrival slow]
    set misses {}
    foreach inst [instances_of_master fakeram*] {
        set arrival [rising_arrival [$inst findITerm clk] slow]
        set miss [expr {$arrival - ($mean - $lead)}]
        puts [format "memory clock: %s at %.1f ps, %.1f ps ahead of the registers' mean, %+.1f ps from the aim" \
            [$inst getName] $arrival [expr {$mean - $arrival}] $miss]
        if {abs($miss) > $tolerance} {
            lappend misses [format "%s %+.1f ps" [$inst getName] $miss]
        }
    }
    if {[llength $misses]} {
        error "memory clock: beyond the $tolerance ps tolerance on the routed layout: [join $misses {, }]"
    }
}
