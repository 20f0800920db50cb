# end points of the metal-only edits, printed before and after by the flat bounds check
u_sinr.merge_sum[30]$_DFF_P_/D
u_gram_ingress.g_entry[2].value[118]$_DFF_P_/D
u_sinr_fifo.g_entry[4].value[51]$_DFF_P_/SI
u_gram_ingress.g_entry[2].value[99]$_DFF_P_/D
u_gram_ingress.g_entry[1].value[99]$_DFF_P_/D
u_mf_ingress.g_entry[0].value[104]$_DFF_P_/D
u_mf_ingress.g_entry[2].value[81]$_DFF_P_/D
u_mf_ingress.g_entry[2].value[89]$_DFF_P_/D
u_mf_ingress.g_entry[0].value[92]$_DFF_P_/D
u_decoder.map_high[82]$_DFF_P_/SI
u_mf_ingress.g_entry[0].value[174]$_DFF_P_/D
u_gram_ingress.g_entry[2].value[27]$_DFF_P_/D
u_solver0/u_ports.beat_data[113]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[92]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[28]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[139]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[13]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[231]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[26]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[62]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[223]$_SDFF_PP0_/D
u_solver0/u_ports.mf_word[48]$_SDFF_PP0_/D
