# ===========================================================================
# btm_top_eco.toml : sign-off of the top after the ENGINE_OFF ECO
# ===========================================================================
include = ["signoff/btm_top.limits.toml", "signoff/btm_top.common.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/synth/btm_top_eco.v"
odb   = "build/btm_top_eco/8_final.odb"
gds   = "build/btm_top_eco/8_final.gds"
