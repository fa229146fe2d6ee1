# ===========================================================================
# btm_top.toml : sign-off configuration of the top level
# ===========================================================================
include = ["signoff/btm_top.limits.toml", "signoff/btm_top.common.toml"]
design  = "design.json"

[files]
synth = "build/synth/btm_top.v"
odb   = "build/btm_top/8_final.odb"
gds   = "build/btm_top/8_final.gds"
