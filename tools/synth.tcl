# usage: gatesyn tools/synth.tcl top=NAME out=DIR sdc=FILE files=LIST [blackbox=MODULE] [param=NAME=VALUE] [threads=N]
foreach word $argv {
    regexp {^([a-z]+)=(.*)$} $word -> key value
    lappend option($key) $value
}
set top $option(top)
set out $option(out)
file mkdir $out

set_thread_count [expr {[info exists option(threads)] ? $option(threads) : 4}]

# ss libraries, rvt first so flops and buffers default to it
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# every flop must have a mux-d scan twin (sdfh), so flops with q, with
# asynchronous controls or on the falling edge are barred; the small xp
# cells stay barred as on the platform because their pins crowd m1
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set sources {}
foreach line [split [string trim [read [open $option(files)]]] "\n"] {
    if {$line ne ""} { lappend sources $line }
}
set rtl_options [list -top $top]
if {[info exists option(blackbox)]} {
    foreach module $option(blackbox) { lappend rtl_options -blackbox $module }
}
if {[info exists option(param)]} {
    foreach parameter $option(param) { lappend rtl_options -parameter $parameter }
}
read_rtl {*}$rtl_options {*}$sources

# the constraints read the sign-off procedures for port delays
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
