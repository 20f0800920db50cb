# edits of mud_solver in the metal layers alone, applied in order by flow/metal_eco.tcl

# hold at the ten worst port registers of the partition's sign-off at FF
# a spare's input as a load on the data net; a delay in series would take
# the registers below 200 ps of setup at SS
# beat_data[113] has a group close by, so one load adds too little wire
load u_ports.beat_data[113]$_SDFF_PP0_/D buf
load u_ports.beat_data[113]$_SDFF_PP0_/D inv
load u_ports.mf_word[92]$_SDFF_PP0_/D hb1
load u_ports.mf_word[28]$_SDFF_PP0_/D hb1
load u_ports.mf_word[139]$_SDFF_PP0_/D hb1
load u_ports.mf_word[13]$_SDFF_PP0_/D hb1
load u_ports.mf_word[231]$_SDFF_PP0_/D hb1
load u_ports.mf_word[26]$_SDFF_PP0_/D hb2
load u_ports.mf_word[62]$_SDFF_PP0_/D hb2
load u_ports.mf_word[223]$_SDFF_PP0_/D hb2
load u_ports.mf_word[48]$_SDFF_PP0_/D hb2
