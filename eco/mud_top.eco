# edits of mud_top in the metal layers alone, applied in order by flow/metal_eco.tcl

# none: the base layout holds the hold goals at FF without edits, and the
# fourteen edits of the previous base broke this stage's setup bound on it
# (u_mf_ingress.g_entry[0].value[92]/D from 304.7 to 178.3 ps at SS)
