source flow/$::env(LEVEL)/setup.tcl
read_db $::env(CONGESTION_ODB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage [file rootname [file tail $::env(CONGESTION_ODB)]]

# a stage saved ahead of the global route holds no gcell grid, so it is
# routed here as the route stage begins, without its repair rounds
if {[[block] getGCellGrid] eq "NULL"} {
    read_clocked_constraints
    read_clock_wire_settings
    global_route -allow_congestion
    append stage " routed again"
}

set out [open $::env(CONGESTION_OUT) w]
puts $out "level $level"
puts $out "stage $stage"
set die [[block] getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set grid [[block] getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
puts $out "columns [lmap x $columns {microns $x}]"
puts $out "rows [lmap y $rows {microns $y}]"

foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
}

# tracks of every signal layer in each gcell, a line per layer and row
proc write_tracks {out kind} {
    set grid [[block] getGCellGrid]
    set tech [ord::get_db_tech]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    for {set routing_level [[block] getMinRoutingLayer]} {$routing_level <= [[block] getMaxRoutingLayer]} {incr routing_level} {
        set layer [$tech findRoutingLayer $routing_level]
        for {set row 0} {$row < $rows} {incr row} {
            set tracks {}
            for {set column 0} {$column < $columns} {incr column} {
                if {$kind eq "capacity"} {
                    lappend tracks [format %g [$grid getCapacity $layer $column $row]]
                } else {
                    lappend tracks [format %g [$grid getUsage $layer $column $row]]
                }
            }
            puts $out "$kind [$layer getName] $row $tracks"
        }
    }
}

write_tracks $out capacity
write_tracks $out usage

# blocked tracks
# The router counts tracks under obstructions, macros and the grid as used.
# A route that skips every net leaves those alone in the usage, which is
# then taken off both the usage and the capacity.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0 -allow_congestion
write_tracks $out blocked
close $out
