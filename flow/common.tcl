set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeram7_256x256}

# the layout keeps to the cells of synthesis, less slvt: the slvt share
# comes from synthesis alone and stays under its 28% limit
proc bar_cells {} {
    set_dont_use {
        DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* ICG*
        *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL
    }
}

source flow/spares.tcl

proc read_parasitic_settings {} {
    global platform
    source $platform/setRC.tcl
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc $::env(PNR_SDC)
    read_parasitic_settings
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc block {} {
    return [ord::get_db_block]
}

proc save_stage {name} {
    if {$name ne "1_floorplan"} {
        check_spare_census $::build/spares.txt
    }
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc instances_of_master {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# standard cell and macro area of the linked netlist, in um2
proc netlist_area {} {
    set cells 0
    set macros 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# ports in the given order, spread evenly along one die edge on one layer's tracks
proc spread_pins {ports edge layer from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [microns [$tech_layer getPitch]]
    set width [microns [$tech_layer getWidth]]
    set die [[block] getDieArea]
    set count [llength $ports]
    set step [expr {max(2, int(($to - $from) / $pitch / $count)) * $pitch}]
    set start [expr {$from + (($to - $from) - $step * ($count - 1)) / 2.0}]
    set start [expr {round($start / $pitch) * $pitch + $pitch / 4.0}]
    set length [expr {4 * $pitch}]
    set index 0
    foreach port $ports {
        set along [expr {$start + $index * $step}]
        switch $edge {
            north { set location [list $along [microns [$die yMax]]]; set size [list $width $length] }
            south { set location [list $along [microns [$die yMin]]]; set size [list $width $length] }
            west  { set location [list [microns [$die xMin]] $along]; set size [list $length $width] }
            east  { set location [list [microns [$die xMax]] $along]; set size [list $length $width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# port bits of the top block whose names match, ordered by bus and bit
proc port_bits {pattern} {
    set bits {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend bits $name
        }
    }
    return [lsort -dictionary $bits]
}

proc report_placed_timing {prefix} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.paths.txt
    report_checks -path_delay min -group_path_count 5 > $prefix.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
    report_design_area > $prefix.area.txt
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_design_area
}
