set corners {slow typical fast}
source flow/$::env(LEVEL)/setup.tcl
read_db $build/final.odb
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# the port budgets count from the mean clock arrival of the layout, which
# the constraints find by a helper of the sign-off installation; the copy
# handed off names instead the register clock pin that stays nearest that
# mean at all three corners, so that it reads in any timer, and propagates
# the clock as the helper does once the tree is built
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
            puts "handoff: port budgets of $clock count from $pin"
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
