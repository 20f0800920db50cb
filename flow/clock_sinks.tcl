# memory clock pins on the register tree
# the tree builder gives macros a tree of their own, clocked well before or
# after the registers, which costs hold cells at every memory input; so the
# memories' clock pins leave the net while the tree is built and are joined
# to the register tree afterwards

proc detach_memory_clocks {} {
    set detached {}
    foreach inst [instances_of_master fakeram*] {
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        $iterm disconnect
        lappend detached [list $iterm $net]
    }
    return $detached
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# true if the net is reached from root through clock buffers alone, not a gate
proc buffered_from {net root} {
    while {$net ne $root} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc rising_arrival {iterm corner} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# leaf nets of the register tree, each with its buffer and the arrival at
# its registers
proc register_leaves {corner} {
    set leaves {}
    foreach net [[block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set registers {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] == 0} {
            continue
        }
        set arrival [rising_arrival [lindex $registers 0] $corner]
        if {$arrival ne ""} {
            lappend leaves [list $net $driver [llength $registers] $arrival]
        }
    }
    return $leaves
}

proc output_arrival {inst corner} {
    set pin [get_pins [$inst getName]/Y]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# each memory gets a chain of one to three buffers beside its clock pin, fed
# from the ungated tree net within reach whose arrival plus the chain comes
# nearest the registers' mean less the lead; nets of the smallest tree buffer
# are passed by, as the chain's load would make their registers late, unless
# no other net lies within reach, since a far net's wire made one reorder
# memory 77 ps late
proc attach_memory_clocks {detached lead} {
    set corner slow
    set reach [dbu 80]
    set stage_delay 30.0
    set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    set weighted 0
    set count 0
    foreach leaf [register_leaves $corner] {
        lassign $leaf net driver registers arrival
        set weighted [expr {$weighted + $registers * $arrival}]
        incr count $registers
    }
    set mean [expr {$weighted / $count}]
    puts "memory clock: registers arrive at [format %.1f $mean] ps on average at $corner, memories aimed $lead ps earlier"
    set mean [expr {$mean - $lead}]

    set sources {}
    foreach net [[block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            continue
        }
        set arrival [output_arrival $driver $corner]
        if {$arrival ne ""} {
            lappend sources [list $net $driver $arrival [string match BUFx4_* [[$driver getMaster] getName]]]
        }
    }

    set index 0
    foreach entry $detached {
        lassign $entry iterm root
        set box [$iterm getBBox]
        set x [$box xMin]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        set best ""
        set best_cost 0
        foreach smallest {0 1} {
            foreach source $sources {
                lassign $source net driver arrival small
                if {$small != $smallest} {
                    continue
                }
                lassign [$driver getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                set stages [expr {min(3, max(1, round(($mean - $arrival) / $stage_delay)))}]
                if {![buffered_from $net $root]} {
                    continue
                }
                set cost [expr {abs($arrival + $stages * $stage_delay - $mean) + 0.1 * [microns $distance]}]
                if {$distance > $reach} {
                    set cost [expr {$cost + 1000}]
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $net $arrival $stages]
                    set best_cost $cost
                }
            }
            if {$best ne "" && $best_cost < 1000} {
                break
            }
        }
        if {$best eq ""} {
            error "no net of the register tree for [[$iterm getInst] getName]"
        }
        lassign $best net arrival stages

        set input $net
        for {set stage 0} {$stage < $stages} {incr stage} {
            set buffer [odb::dbInst_create [block] $buffer_master clkbuf_memory_${index}_$stage]
            set output [odb::dbNet_create [block] clknet_memory_${index}_$stage]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$x - [dbu [expr {3 + 2 * ($stages - $stage)}]]}] $y
            $buffer setPlacementStatus PLACED
            set input $output
        }
        $iterm connect $input
        puts "memory clock: [[$iterm getInst] getName] from [$net getName] at [format %.1f $arrival] ps through $stages buffers"
        incr index
    }
    global_connect
    estimate_parasitics -placement
    foreach entry $detached {
        set iterm [lindex $entry 0]
        puts "memory clock: [[$iterm getInst] getName] at [format %.1f [rising_arrival $iterm $corner]] ps"
    }
}
