# edits of mud_solver in the metal layers alone, applied in order by flow/metal_eco.tcl
