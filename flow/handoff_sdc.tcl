set level $::env(LEVEL)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
set copies $::env(WORK)/[file rootname [file tail $::env(SDC_OUT)]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}

# sign-off reads the clock gates' falling arc without its condition on the
# enables, so each SEQ library is read from a copy without it. With the
# condition, the top's session in mode shift took another register than
# sign-off at every corner.
foreach vt {RVT LVT SLVT} {
    set name asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    set source [open $nldm/$name]
    set copy [open $copies.$name w]
    set falling 0
    while {[gets $source line] >= 0} {
        if {$falling && [regexp {^\s*when\s*:} $line]} {
            set falling 0
            continue
        }
        if {[regexp {^\s*timing_type\s*:\s*combinational_fall\s*;} $line]} {
            set falling 1
        } elseif {[regexp {^\s*(timing\s*\(|\})} $line]} {
            set falling 0
        }
        puts $copy $line
    }
    close $source
    close $copy
    read_liberty $copies.$name
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x256} {
    read_liberty $nldm/$macro.lib
}

# the partition by its abstract and its view of this corner
if {$level eq "mud_top"} {
    read_lef build/mud_solver/mud_solver.lef
    read_liberty build/mud_solver/mud_solver_$corner.lib
}

read_def build/$level/final.def
read_spef build/$level/extracted.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# the port budgets count from the mean clock arrival of the layout, which
# the constraints find by a helper of the sign-off installation. Sign-off
# times each corner in a session of its own, where the helper takes the
# register clock pin nearest the mean at that corner. The copy handed off
# for a corner names that pin, found here on sign-off's parasitics, so that
# it reads in any timer, and propagates the clock as the helper does once
# the tree is built.
set source [open $::env(MODE_SDC)]
set text [split [string trimright [read $source]] "\n"]
close $source
set copy [open $::env(SDC_OUT) w]
foreach line $text {
    if {[regexp {^source\s+\S*/sdc\.tcl$} $line]} {
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
        set reference [at_mean_arrival $clock]
        set words [list -clock $clock]
        if {[dict exists $reference -reference_pin]} {
            set pin [get_full_name [dict get $reference -reference_pin]]
            lappend words -reference_pin "\[get_pins \{$pin\}\]"
            puts "handoff: port budgets of $clock at $corner count from $pin"
            puts [format "handoff: mean arrival of %s at %s %.2f ps" $clock $corner [mean_clock_arrival $clock]]
        }
        puts $copy "set_propagated_clock \[get_clocks \{$clock\}\]"
        set line "set $name \[list [join $words]\]"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
        error "the hand-off constraints still need the sign-off helpers: $line"
    }
    puts $copy $line
}
close $copy
