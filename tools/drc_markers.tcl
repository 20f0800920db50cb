# every violation that laypnr's own check finds in a routed database, also
# those that detailed_route leaves uncounted (supply wiring at pads, fill and
# blockages), as one table row each: type, layer, box in um, and the two
# objects
read_db $::env(DATABASE)
set report $::env(MARKERS_OUT).rpt
drt::check_drc -output_file $report

set file [open $report]
set lines [split [read $file] "\n"]
close $file
set rows {}
foreach line $lines {
    if {[regexp {^violation type:\s*(.*\S)} $line -> type]} {
        set objects {}
    } elseif {[regexp {^\s*srcs:\s*(.*\S)} $line -> sources]} {
        set objects [lmap source $sources {string trimright $source :}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        lappend rows [join [list $type $layer $x1 $y1 $x2 $y2 {*}$objects] "\t"]
    }
}
set file [open $::env(MARKERS_OUT) w]
puts $file [join [list type layer x1 y1 x2 y2 first second] "\t"]
foreach row $rows {
    puts $file $row
}
close $file
puts "markers: [llength $rows] in $::env(MARKERS_OUT)"
