set corners {slow fast}
source flow/mud_top/setup.tcl
source flow/clock_sinks.tcl
source flow/memory_clock.tcl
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
# partitions' clock pins within 3 ps of their mean
balance_partition_clocks 3

# the port budgets hold the port bits from the registers' mean, so the
# ingress registers are clocked ahead of it by the table's ingress lead on
# placement parasitics; the lead moves hold from the port bits to the
# registers that the ingress registers drive, and is not pushed further
set groups {}
foreach gate [instances_of_master ICG*] {
    if {[regexp {^(u_(mf|gram)_ingress)\.} [$gate getName] -> group]} {
        dict lappend groups $group $gate
    }
}
lead_gated_registers $groups [memory_clock_entry mud_top ingress_lead] 5

# the reorder memories lead the registers by the table's lead; routing
# read the chains 8 to 9 ps earlier against the mean than placement did in
# releases 1.3 and 1.4, so they are chosen 8 ps later here, within 3 ps,
# and the ECO stage trims them on the routed layout
build_memory_clocks $detached [expr {[memory_clock_entry mud_top lead] - 8}] 3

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
# hold is left to the repair on the global routes; with a margin of 10 ps
# here the placement estimates took 132 more delay cells at the top than
# with none, and sign-off's worst hold at FF was 1.3 ps lower
repair_hold 0
detailed_placement
check_placement

estimate_parasitics -placement
report_clocked_timing $build/5_cts
save_stage 5_cts
