source flow/$::env(LEVEL)/setup.tcl
if {[info exists ::env(NETLIST_IN)]} {
    read_verilog $::env(NETLIST_IN)
    link_design $level
} else {
    read_db $build/$::env(STAGE).odb
}

# for the equivalence check the scan outputs go, as synthesis ties them low
# where the layout hangs the chains on them; this session is not saved
for {set chain 0} {$chain < 8} {incr chain} {
    set port [[block] findBTerm "scan_out\[$chain\]"]
    if {$port ne "NULL"} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
