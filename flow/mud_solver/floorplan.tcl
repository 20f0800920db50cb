source flow/mud_solver/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(PNR_SDC)

# core size
# the standard cells grow by about 20% through scan, port buffers, repair and the clock
# tree, and sign-off counts them with taps and macros against the core
set utilization 0.53
set growth 1.20
set aspect 1.9
lassign [netlist_area] cell_area macro_area
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width / 20) * 20 * $site_width}]
set core_height [expr {ceil($core_width * $aspect / $row_height / 2) * 2 * $row_height}]
puts "core $core_width x $core_height um for $cell_area um2 of cells and $macro_area um2 of macros"

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# macro columns
# the context macros are mirrored so that their pins, on the west edge of
# the master, face the logic; the gram macros keep R0 for the same reason.
# Macros in a column stand 2 um apart: a pin at the top of one macro
# abutting the obstruction of the next left a spacing fault in a trial route.
set stack_gap 2.16
set core [[block] getCoreArea]
set west [microns [$core xMin]]
set east [microns [$core xMax]]
set south [microns [$core yMin]]

set y $south
foreach inst [instances_of_master fakeram7_64x256] {
    place_macro -macro_name [$inst getName] -location [list $west $y] -orientation MY
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $stack_gap}]
}

set y $south
foreach inst [instances_of_master fakeram_256x128] {
    set width [microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list [expr {$east - $width}] $y] -orientation R0
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $stack_gap}]
}

# scan flops
source flow/scan_swap.tcl

# pins
# results and mf vectors above the context column, gram beats above the gram
# column, clock, reset and scan between them
set pins [concat \
    [port_bits res_*] [port_bits mf_*] \
    [port_bits clk] [port_bits rst_n] [port_bits scan_*] \
    [port_bits gram_*]]
spread_pins $pins north M5 [expr {$west + 1}] [expr {$east - 1}]

# taps
# a tap every 24 um keeps every cell within sign-off's 30 um
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

save_stage 1_floorplan
