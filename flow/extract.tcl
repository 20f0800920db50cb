set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}

if {[info exists ::env(EXTRACT_LEFS)]} {
    foreach lef $::env(EXTRACT_LEFS) {
        read_lef $lef
    }
}

# the router cannot hand its database over, so the layout comes as DEF
read_def $::env(EXTRACT_DEF)

# via resistances of the platform, as sign-off takes them; the layer
# values need the units of a library
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
