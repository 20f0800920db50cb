set corners {slow fast}
source flow/mud_top/setup.tcl

# the flow's extraction reads hold at most 9.0 ps better than sign-off at FF
# (release 1.0's final layout), so hold is repaired up to 9 ps
set hold_floor 9

# sign-off times the port bits against one register near the mean, which sat
# 17 ps before the mean at FF on the layout of the mended recovery, and read
# the ingress bits' hold 5.3 ps under the flow's floor there (3.9 ps against
# the 5 ps goal), so they are repaired 6 ps further
set port_hold_margin {6 {in_gram_data* in_gram_valid in_gram_last in_mf_data* in_mf_valid in_mf_first in_mf_last in_mf_slot*}}

# the flat timing check takes the inputs of the sinr merge's full adders as
# switching together, which shortens each adder's minimum delay by 16 to 21
# ps, and the flow's timing does not; it read 4.1 ps against the flow's 42
# on the worst merge path of the layout of the mended gap handling, whose end
# point the flow reads lowest at 27.1 ps, so the merge registers are
# repaired 25 ps beyond the floor (setup has about 600 ps to spare there)
set endpoint_hold_margin {25 {u_sinr.merge_sum*/CLK}}
source flow/eco.tcl

# memory clock trim
# the routed chains are held within 2 ps of the aim on the flow's
# extraction, whose lead read within 0.5 ps of sign-off's on the trial
# layouts of release 1.5
source flow/clock_sinks.tcl
source flow/memory_clock.tcl
set lead [memory_clock_entry mud_top lead]
set trimmed [trim_memory_clocks $lead 2]
if {[llength $trimmed]} {
    remove_fillers
    global_route -start_incremental
    foreach buffer $trimmed {
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    free_hold_cells
    repair_hold $hold_floor
    detailed_placement
    global_route -end_incremental
    filler_placement [fill_cells]
    global_connect
    check_placement
    detailed_route -output_drc $build/8_eco.trim.drc.rpt -droute_time_limit 1800
    save_stage 8_eco
    write_db $build/base.odb
    write_def $build/base.def
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    read_clocked_constraints
    report_clocked_timing $build/8_eco
}
check_memory_clocks $lead [memory_clock_entry mud_top tolerance]
