# ===========================================================================
# btm_top_eco.toml : sign-off of the top after the ENGINE_OFF ECO
# ===========================================================================
include = ["signoff/btm_top.limits.toml", "signoff/btm_top.common.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/synth/eco/btm_top.v"
odb   = "build/btm_top_eco/8_final.odb"
gds   = "build/btm_top_eco/8_final.gds"

# ---------------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------------
# The change is made on spare cells and wires alone: every cell of the base
# stays in place with its size, and so do the pins and the outline.
[frozen]
start  = "build/btm_top/8_final.odb"
keep   = ["base_layers", "placement", "ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "ENGINE_OFF is added by rewiring spare cells of the routed base; its base layers are those of release 1.6"

# The change's own targets: no cell of the base added, removed, resized or
# moved; the rerouted nets are recorded
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
