# corners
# placement is timed at the slow corner alone, and every stage from the
# clock tree on at slow and fast; the memories have a typical view only,
# which every corner reads, derated in the constraints
set corner_tags {slow SS fast FF typical TT}

proc read_corner_libraries {corners} {
    global platform macro_masters corner_tags
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach vt {RVT LVT SLVT} {
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            foreach group {AO OA SIMPLE} {
                read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
        }
        foreach macro $macro_masters {
            read_liberty {*}$option $platform/lib/NLDM/$macro.lib
        }
        if {[info exists ::block_views]} {
            foreach {lef views} $::block_views {
                read_liberty {*}$option [dict get $views $corner]
            }
        }
    }
    if {[info exists ::block_views]} {
        foreach {lef views} $::block_views {
            read_lef $lef
        }
    }
}

# clock wires are estimated on m5, where the tree is routed, not at the
# platform's mean of all layers
proc read_clock_wire_settings {} {
    read_parasitic_settings
    set_wire_rc -clock -layer M5
}

# a stage behind the clock tree: port budgets follow the tree, so the
# constraints are read with the tree marked as built
proc load_clocked_stage {name} {
    read_db $::build/$name.odb
    set ::clock_tree_built 1
    read_sdc $::env(PNR_SDC)
    set_propagated_clock [all_clocks]
    free_scan_enable
    read_clock_wire_settings
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# port budgets count from the register nearest the mean clock arrival, which
# is chosen when the constraints are read, so a stage reads them again once
# its own parasitics are in, as sign-off reads them on its extraction
proc read_clocked_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(PNR_SDC)
    set_propagated_clock [all_clocks]
    free_scan_enable
}

# the constraints hold scan_en low, which leaves its buffer tree and the
# shift paths out of every repair; the flow frees it, and sign-off holds it
# in each mode
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# hold cells are the platform's delay cells, barred with the other small
# cells except during hold repair, so that setup repair and rebuffering
# never take them
proc free_hold_cells {} {
    unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
}

proc bar_hold_cells {} {
    set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}]
}

# hold repair up to the margin, which a tool's hook may replace by its own
# form of the command
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
}

proc source_hooks {} {
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)]
    }
}

proc report_clocked_timing {prefix} {
    foreach corner [sta::corners] {
        set name [$corner name]
        report_checks -corner $name -path_delay max -group_path_count 20 -format full_clock_expanded > $prefix.$name.paths.txt
        report_checks -corner $name -path_delay min -group_path_count 20 -format full_clock_expanded > $prefix.$name.hold.txt
        puts "corner $name: setup [format %.1f [worst_slack -corner $name -max]] hold [format %.1f [worst_slack -corner $name -min]]"
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
    report_clock_skew > $prefix.skew.txt
    report_design_area > $prefix.area.txt
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_design_area
    report_clock_insertion $prefix.insertion.txt
    report_hold_cell_area
}

# insertion from the clock pin to every register and macro clock pin, at each corner
proc report_clock_insertion {file} {
    file delete $file
    foreach corner [sta::corners] {
        set name [$corner name]
        report_clock_latency -corner $name -digits 1 >> $file
        report_clock_skew -corner $name -digits 1 >> $file
        report_clock_skew -hold -corner $name -digits 1 >> $file
        foreach pin [get_pins -quiet -of_objects [macro_instances] -filter "name == clk"] {
            report_arrival -scene $name -digits 1 $pin >> $file
        }
    }
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [get_cells [$inst getName]]
        }
    }
    return $found
}

# area of the delay cells against all standard cells
proc report_hold_cell_area {} {
    set hold 0
    set cells 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        # spare cells stand apart; a spare taken into use by a change in the
        # metal layers counts with the cells that it serves
        if {[is_spare $inst] && [spare_unused $inst]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cells [expr {$cells + $area}]
        if {[string match HB* [$master getName]]} {
            set hold [expr {$hold + $area}]
        }
    }
    puts "hold cells [format %.1f $hold] um2 of [format %.1f $cells] um2 ([format %.2f [expr {100.0 * $hold / $cells}]]%)"
}

proc fill_cells {} {
    set cells {}
    foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        foreach vt {R L SL} {
            lappend cells ${size}_ASAP7_75t_$vt
        }
    }
    return $cells
}

proc fill_and_tap_cells {} {
    return [concat [fill_cells] TAPCELL_ASAP7_75t_R]
}
