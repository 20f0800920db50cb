include = "signoff/mud_solver.toml"
name = "mud_solver"

# a change in the metal layers alone, made by the metal-only stage on the
# base layout of the same build from the edits in eco/mud_solver.eco, with spare
# cells for every gate that it adds; edits that raise hold add buffers and
# loads only, so the logic is held too
[frozen]
start = "build/mud_solver/base.def"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "outline"]
reason = "the metal-only stage may rewire spare cells and reroute the nets that it touches, nothing else"
