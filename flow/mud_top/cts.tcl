set corners {slow fast}
source flow/mud_top/setup.tcl
source flow/clock_sinks.tcl
source flow/scan_chains.tcl

read_db $build/4_place_detail.odb
read_sdc $::env(PNR_SDC)
read_clock_wire_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# one tree for the band and the four partitions
# the partitions' clock pins are sinks whose own insertion, from their
# timing views, the tree balances against the band's registers, so the trunk
# to the outer pair is matched to the inner pair and the band's registers
# arrive with the partitions' mean; the keep-out bars the tree's buffers
set detached [detach_memory_clocks]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40
# the reorder memories are clocked with the registers' mean: aimed 40 ps
# earlier, they saved no hold cells and took 43 ps of setup after the tree
attach_memory_clocks $detached 0

# chains again, now that each flop's leaf is known
set scan_blocks [lmap inst [instances_of_master mud_solver] {$inst getName}]
restitch_by_leaf

# the repairs below time data paths against this tree, and must not resize it
foreach inst [[block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# port budgets follow the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
report_clock_insertion $build/5_cts.before_repair.insertion.txt

# repair behind the tree
repair_timing -setup -setup_margin 10 -skip_last_gasp
free_hold_cells
# placement estimates read hold better than sign-off at FF by up to 9.4 ps
# on 90% of the endpoints under 40 ps (release 1.0's final layout); the
# rest is left to the repair on the global routes
repair_hold 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clocked_timing $build/5_cts
save_stage 5_cts
