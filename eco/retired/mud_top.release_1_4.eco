# edits of mud_top in the metal layers alone, applied in order by flow/metal_eco.tcl on the base layout of commit 324e85f, release 1.4; no later top layout uses them

# made on the base layout before the monitor corridor; on the base with the
# corridor they still hold the stage's bounds in the flat bounds check, so
# they stay

# hold at the flat check's ten worst end points at FF
# the ingress bits are delayed at their input buffers, so that all three
# entries of a bit move together; the hb1 spares near the west edge run out
# after four bits
buffer u_sinr.merge_sum[30]$_DFF_P_/D hb1
buffer input21/A hb1
buffer u_sinr_fifo.g_entry[4].value[51]$_DFF_P_/SI hb1
buffer input127/A hb1
buffer input136/A hb1
buffer input366/A hb1
buffer input374/A hb2
buffer input378/A hb2
buffer u_decoder.map_high[82]$_DFF_P_/SI hb1
buffer input213/A hb2

# the worst ingress hold at SS; the edits above move the port budgets'
# reference register by 0.001 ps of mean arrival to one whose early clock is
# 0.5 ps earlier, and every ingress hold at SS with it
buffer input48/A hb2

# the flat check's own reading: with these edits the mean top register
# arrival at FF moves to another register 1.3 ps earlier, so the flat check
# read +7.5 ps of hold at FF against the base's +7.7; the three ingress end
# points below the base's worst are delayed at their own data pins
buffer u_mf_ingress.g_entry[0].value[144]$_DFF_P_/D hb1
buffer u_mf_ingress.g_entry[1].value[181]$_DFF_P_/D hb1
buffer u_mf_ingress.g_entry[2].value[189]$_DFF_P_/D hb1
