# edits of mud_top in the metal layers alone, applied in order by flow/metal_eco.tcl
