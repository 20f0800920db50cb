proc give_up {why} {
    puts "FAIL  clock_paths  $why"
    puts "CLOCK PATHS FAIL"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        give_up "no file $path"
    }
    return $path
}

foreach name {CORNER SDC SIGNOFF_TOP VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set corner $::env(CORNER)
set run $::env(SIGNOFF_TOP)
if {$corner ni {SS TT FF}} {
    give_up "no corner $corner in sign-off's runs"
}
set view_corner [dict get {SS slow TT typical FF fast} $corner]

# libraries
# the list that sign-off's own session read in mode func at this corner
set listing [need_file $run/timing/func/$corner/sta.tcl]
set file [open $listing]
set script [read $file]
close $file
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> signoff_libraries]} {
    give_up "no library list in $listing"
}
if {![regexp {set ::so::here "([^"]*)/timing/} $script -> signoff_folder]} {
    give_up "no run folder in $listing"
}
foreach library $signoff_libraries {
    if {[string match */mud_solver_*.lib $library]} {
        set library $::env(VIEWS)/mud_solver_$view_corner.lib
    } elseif {[string first $signoff_folder/ $library] == 0} {
        set library $run/[string range $library [string length $signoff_folder/] end]
    }
    read_liberty [need_file $library]
}

# routed layout and parasitics of the sign-off run
read_db [need_file $run/layout/final.odb]
set block [ord::get_db_block]
if {[llength [get_cells -quiet -filter "ref_name == mud_solver" *]] != 4} {
    give_up "the layout does not hold four partitions"
}
set dbu [$block getDbUnitsPerMicron]
set spef [need_file $run/parasitics/$corner.spef]

# the divider is taken from the file, as sign-off reads it
proc read_parasitics {spef} {
    if {[catch {exec grep -m1 DIVIDER $spef} line] || [llength $line] != 2} {
        give_up "no DIVIDER line in $spef"
    }
    sta::set_path_divider [lindex $line 1]
    if {[catch {read_spef $spef} message]} {
        give_up "$spef not read: $message"
    }
    sta::set_path_divider /
}
read_parasitics $spef

# constraints, read as sign-off reads them
set ::clock_tree_built 1
read_sdc [need_file $::env(SDC)]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
    give_up "no mean clock arrival: $mean"
}

# rising edge at a pin, midway between early and late
proc arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        give_up "no pin $pin_name in the timing graph"
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        give_up "no rising arrival of clk parsed at $pin_name: [string trim $text]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        give_up "[$inst getName] ($master) has no connected clock input $pin"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# stages from the port to a sink, each {driver output, its net}
proc trace {sink} {
    set stages {}
    set net [$sink getNet]
    while {1} {
        if {[llength $stages] > 40} {
            give_up "no way back to the clk port from [pin_name $sink]"
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
                give_up "net [$net getName] has no driver on the way to [pin_name $sink]"
            }
            return [linsert $stages 0 [list "" $net]]
        }
        set stages [linsert $stages 0 [list $driver $net]]
        set net [[clock_input [$driver getInst]] getNet]
    }
}

# monitor corridor, where release 1.4's power stage blocks M5 to M7 north of
# the keep-out (245.62 to 270.62 um)
set corridor {188.764 270.62 191.952 302.4}

# routed length of a net by layer, vias left out, and the segments that
# enter the corridor's x range, with their y
proc wire_of {net} {
    global dbu corridor
    set layers {}
    set crossings {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list {} {}]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH} {
            set previous ""
        } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            give_up "wire of [$net getName] branches at a junction, which this script does not follow"
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$previous ne ""} {
                lassign $previous x0 y0
                set layer [[$decoder getLayer] getName]
                set length [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
                dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0) + $length}]
                set left [expr {min($x, $x0) / double($dbu)}]
                set right [expr {max($x, $x0) / double($dbu)}]
                if {$y == $y0 && $left < [lindex $corridor 2] && $right > [lindex $corridor 0]} {
                    lappend crossings [format %s@%.1f $layer [expr {$y / double($dbu)}]]
                }
            }
            set previous [list $x $y]
        }
    }
    return [list $layers $crossings]
}

proc layer_text {layers} {
    set words {}
    foreach layer [lsort [dict keys $layers]] {
        lappend words [format %s:%.1f $layer [dict get $layers $layer]]
    }
    return [expr {[llength $words] ? [join $words " "] : "-"}]
}

proc location {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# one row a stage: the driver, where it stands, its arrival in and out, and
# the net it drives up to the next stage's input
proc stage_rows {stages sink first} {
    set rows {}
    set count [llength $stages]
    for {set index $first} {$index < $count} {incr index} {
        lassign [lindex $stages $index] driver net
        if {$index + 1 < $count} {
            set next [clock_input [[lindex [lindex $stages [expr {$index + 1}]] 0] getInst]]
        } else {
            set next $sink
        }
        if {$driver eq ""} {
            set name clk
            set master port
            set in -
            set out [format %.1f [arrival [pin_name $next]]]
            set start [location $next]
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set start [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
            }
        } else {
            set inst [$driver getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set in [format %.1f [arrival [pin_name [clock_input $inst]]]]
            set out [format %.1f [arrival [pin_name $driver]]]
            set start [location $driver]
        }
        set end [location $next]
        set reach [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
        lassign [wire_of $net] layers crossings
        set total [tcl::mathop::+ 0 {*}[dict values $layers]]
        lappend rows [join [list stage $index $name $master \
            [format %.1f [lindex $start 0]] [format %.1f [lindex $start 1]] $in $out \
            [$net getName] [llength [$net getITerms]] [format %.1f $reach] [format %.1f $total] \
            [layer_text $layers] [expr {[llength $crossings] ? [join $crossings " "] : "-"}]] \t]
    }
    return $rows
}

set stage_header [join {stage index driver master x_um y_um in_ps out_ps net pins reach_um wire_um by_layer crossing_x_188.8_192.0} \t]
puts "note  clock_paths  $run at $corner, registers' mean arrival [format %.1f $mean] ps"

# single sinks: the reorder memories and the four partitions
set sinks {}
foreach name {u_reorder.u_rob_bank0.u_macro u_reorder.u_rob_bank1.u_macro u_solver0 u_solver1 u_solver2 u_solver3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        give_up "no instance $name"
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        give_up "$name has no connected clk pin"
    }
    lappend sinks $pin
}
foreach sink $sinks {
    set stages [trace $sink]
    set sink_arrival [arrival [pin_name $sink]]
    puts ""
    puts [join [list path [pin_name $sink] [[[$sink getInst] getMaster] getName] \
        "stages [expr {[llength $stages] - 1}]" \
        [format "arrival %.1f" $sink_arrival] [format "from_mean %+.1f" [expr {$sink_arrival - $mean}]]] \t]
    puts $stage_header
    foreach row [stage_rows $stages $sink 0] {
        puts $row
    }
}

# the ingress registers: the trunk that every one of them shares, the
# stages below it and the leaves
foreach group {u_mf_ingress u_gram_ingress} {
    set traces {}
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![string match $group.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        set stages [trace $pin]
        lappend traces [list $pin $stages]
        lappend arrivals [arrival [pin_name $pin]]
    }
    if {![llength $traces]} {
        give_up "no registers in $group"
    }

    set shared [lindex $traces 0 1]
    foreach item $traces {
        set stages [lindex $item 1]
        set length 0
        while {$length < [llength $shared] && $length < [llength $stages] &&
               [lindex $shared $length] eq [lindex $stages $length]} {
            incr length
        }
        set shared [lrange $shared 0 [expr {$length - 1}]]
    }
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts ""
    puts [join [list group $group "registers [llength $traces]" "trunk [expr {[llength $shared] - 1}]" \
        [format "arrival %.1f to %.1f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] \
        [format "mean %.1f" $group_mean] [format "from_mean %+.1f" [expr {$group_mean - $mean}]]] \t]
    puts $stage_header
    set trunk_end [lindex $traces 0 1 [llength $shared]]
    set sink [expr {$trunk_end eq "" ? [lindex $traces 0 0] : [clock_input [[lindex $trunk_end 0] getInst]]}]
    foreach row [stage_rows $shared $sink 0] {
        puts $row
    }

    # stages below the trunk, each with the registers that it clocks
    set below {}
    set counts {}
    foreach item $traces {
        lassign $item pin stages
        for {set index [llength $shared]} {$index < [llength $stages] - 1} {incr index} {
            set name [[lindex $stages $index 0] getInst]
            dict incr counts $name
            if {![dict exists $below $name]} {
                dict set below $name [list $index $stages $pin]
            }
        }
    }
    puts [join {branch registers index driver master x_um y_um in_ps out_ps net pins reach_um wire_um by_layer crossing} \t]
    set order [lmap name [dict keys $below] {list [lindex [dict get $below $name] 0] $name}]
    foreach entry [lsort -integer -index 0 $order] {
        set name [lindex $entry 1]
        lassign [dict get $below $name] index stages pin
        set row [lindex [stage_rows [lrange $stages 0 [expr {$index + 1}]] $pin $index] 0]
        puts [join [list branch [dict get $counts $name] {*}[lrange [split $row \t] 1 end]] \t]
    }

    # leaves, the last buffer before the registers
    set leaves {}
    foreach item $traces arrival $arrivals {
        lassign $item pin stages
        set leaf [[lindex $stages end 0] getInst]
        dict lappend leaves [$leaf getName] [list $pin $stages $arrival]
    }
    puts [join {leaf driver master x_um y_um stages registers arrival_min arrival_mean arrival_max net_wire_um by_layer} \t]
    foreach name [lsort -dictionary [dict keys $leaves]] {
        set items [dict get $leaves $name]
        set values [lmap item $items {lindex $item 2}]
        lassign [lindex $items 0] pin stages
        lassign [lindex $stages end] driver net
        lassign [location $driver] x y
        lassign [wire_of $net] layers
        puts [join [list leaf $name [[[$driver getInst] getMaster] getName] [format %.1f $x] [format %.1f $y] \
            [expr {[llength $stages] - 1}] [llength $items] \
            [format %.1f [tcl::mathfunc::min {*}$values]] \
            [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
            [format %.1f [tcl::mathfunc::max {*}$values]] \
            [format %.1f [tcl::mathop::+ 0 {*}[dict values $layers]]] [layer_text $layers]] \t]
    }
}

# tree nets within reach of each memory's clock pin, weighed as the memory
# clock stage weighs them (80 um from the driver, 30 ps a buffer, 0.1 ps an
# um), here on the sign-off parasitics rather than placement estimates
set reach 80.0
set stage_delay 30.0
foreach sink [lrange $sinks 0 1] {
    set box [$sink getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set rows {}
    foreach net [$block getNets] {
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_memory_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x / double($dbu) - $x) + abs($driver_y / double($dbu) - $y))}]
        if {$distance > $reach} {
            continue
        }
        set master [[$inst getMaster] getName]
        set gated 0
        foreach stage [trace $driver] {
            if {[lindex $stage 0] ne "" && ![string match BUF* [[[[lindex $stage 0] getInst] getMaster] getName]]} {
                set gated 1
            }
        }
        set out [arrival [pin_name $driver]]
        set stages [expr {min(3, max(1, round(($mean - $out) / $stage_delay)))}]
        set cost [expr {abs($out + $stages * $stage_delay - $mean) + 0.1 * $distance}]
        lappend rows [list $cost [$net getName] $master [format %.1f $distance] [format %.1f $out] \
            [expr {$gated ? "gated" : "buffers"}] $stages [format %.1f $cost]]
    }
    puts ""
    puts [join [list sources [pin_name $sink] [format "pin %.1f %.1f" $x $y] "nets [llength $rows]"] \t]
    puts [join {source net master distance_um out_ps path stages cost} \t]
    foreach row [lsort -real -index 0 $rows] {
        puts [join [list source {*}[lrange $row 1 end]] \t]
    }
}

puts ""
puts "CLOCK PATHS DONE"
exit 0
