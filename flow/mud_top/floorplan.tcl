source flow/mud_top/setup.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(PNR_SDC)

# core size
# the band above the partition row holds the reorder macros upright, and
# the core is 1.8 times as wide as it is tall
source flow/outline.tcl
set partition [[ord::get_db] findMaster mud_solver]
set reorder_master [[ord::get_db] findMaster fakeram7_256x256]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set reorder_width [microns [$reorder_master getWidth]]
set reorder_height [microns [$reorder_master getHeight]]
lassign [top_outline $partition_height] core_width core_height
set margin_x $top_margin_x
set margin_y $top_margin_y
set band_bottom [expr {$margin_y + $partition_height}]
set band_top [expr {$margin_y + $core_height}]
set core_east [expr {$margin_x + $core_width}]
puts [format "core %.3f x %.3f um, band %.2f um" $core_width $core_height [expr {$band_top - $band_bottom}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_east $band_top]
source $platform/openRoad/make_tracks.tcl

# partitions
# west to east in name order, 10 um apart on the grid of the m5 and m7
# tracks, so that their pins and the top's wires meet on track. The row
# starts at the west edge, and the width that it leaves goes to the east
# end, under the reorder macros, so that they cover as little of the
# partitions' pin edges as they can.
set track_grid 0.192
set partition_step [expr {ceil(($partition_width + 10) / $track_grid) * $track_grid}]
set row_east [expr {$margin_x + 3 * $partition_step + $partition_width}]
if {$row_east > $core_east} {
    error "the partition row is [expr {$row_east - $core_east}] um wider than the core"
}
set x $margin_x
foreach inst [instances_of_master mud_solver] {
    place_macro -macro_name [$inst getName] -location [list $x $margin_y] -orientation R0 -exact
    set x [expr {$x + $partition_step}]
}

# reorder macros
# both stand upright in the band, flush with its top edge, at the east end
# where the egress leaves. They face each other across one channel, which
# holds their write data, the read multiplexer and the egress entries, so
# that only the egress wires cross a macro, on m6 to the east pins.
# A turned macro has its m4 pins under its own m4 obstruction, where no via
# of the kit reaches them.
# The channel is 16.5 um of rows inside the taps' 2 um halos beside the
# macros, for about 900 um2 of cells at the placement's density of 0.65.
set reorder_channel 20.52
# the pins are placed on the m4 tracks, so the macros' height is counted
# down from the band's top edge to the next track below
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set reorder_y [expr {floor(($band_top - $reorder_height) / $m4_pitch) * $m4_pitch}]
if {$reorder_y - $band_bottom < $reorder_gap} {
    error "the band leaves [expr {$reorder_y - $band_bottom}] um under the reorder macros"
}
set reorder_x [expr {$core_east - $reorder_width}]
foreach inst [lreverse [instances_of_master fakeram7_256x256]] orientation {R0 MY} {
    place_macro -macro_name [$inst getName] -location [list $reorder_x $reorder_y] -orientation $orientation
    set reorder_x [expr {$reorder_x - $reorder_channel - $reorder_width}]
}

# the top's rows
# rows are split around an area so that taps end them at its edges
proc cut_rows {left bottom right top} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set site_step [$row getSpacing]
        lassign [$row getOrigin] row_x row_y
        set orient [$row getOrient]
        set west_sites [expr {max(0, ($left - $row_x) / $site_step)}]
        set east_x [expr {$row_x + int(ceil(double($right - $row_x) / $site_step)) * $site_step}]
        set east_sites [expr {([$box xMax] - $east_x) / $site_step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create [block] ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_step
        }
        if {$east_sites > 0} {
            odb::dbRow_create [block] ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_step
        }
    }
}

# the top's cells stay in the band, so no rows run below it, and none in
# the strip between a reorder macro and the partitions under it
foreach row [[block] getRows] {
    if {[[$row getBBox] yMax] <= [dbu $band_bottom]} {
        odb::dbRow_destroy $row
    }
}
foreach inst [instances_of_master fakeram7_256x256] {
    set box [$inst getBBox]
    cut_rows [$box xMin] [dbu $band_bottom] [$box xMax] [$box yMax]
}

# monitor keep-out
# no cells and no wires on m1 to m4 in 25 x 25 um, a third of the way in
set keepout_x [expr {$margin_x + $core_width / 3 - 12.5}]
set keepout_y [expr {($band_bottom + $band_top) / 2 - 12.5}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + 25}] [expr {$keepout_y + 25}]]
create_blockage -region $keepout
set keepout_dbu [lmap value $keepout {dbu $value}]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}
cut_rows {*}$keepout_dbu

# scan flops
source flow/scan_swap.tcl

# pins
# ingress on the west edge and egress on the east edge, both within the
# band, egress on m6 only as it passes over the east reorder macro; clock,
# reset, status and scan in the middle of the north edge
set band_from [expr {$band_bottom + 1}]
set band_to [expr {$band_top - 1}]
spread_pins [concat [port_bits in_mf_*]] west M4 $band_from $band_to
spread_pins [concat [port_bits in_gram_*]] west M6 $band_from $band_to
spread_pins [concat [port_bits out_data*] [port_bits out_first] [port_bits out_valid] [port_bits out_ready]] east M6 $band_from $band_to
set middle [expr {$margin_x + $core_width / 2}]
spread_pins [concat [port_bits scan_in*] [port_bits rst_n] [port_bits clk] [port_bits scan_en] \
    [port_bits stat_*] [port_bits scan_out*]] north M5 [expr {$middle - 10}] [expr {$middle + 10}]

# taps
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# spare cells
# a group within 25 um of every point of the band's rows, on a 24 um
# lattice (Architecture and floorplan, Spare cells)
insert_spare_groups 24 25
write_spare_census $build/spares.txt

save_stage 1_floorplan
