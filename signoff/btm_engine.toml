# ===========================================================================
# btm_engine.toml : sign-off configuration of the engine partition
# ===========================================================================

include = "signoff/btm_engine.limits.toml"
design  = "designs/btm_engine.json"

[files]
synth = "build/synth/btm_engine.v"
odb   = "build/btm_engine/8_final.odb"
gds   = "build/btm_engine/8_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's model prints every access, which floods the logs of the
# gate-level and mutant runs, so a quiet model with the same timing stands in.
#
# The layout is built with a copy of the kit's LEF that gives the macro's
# inputs a gate area, so that antenna repair protects the nets into them.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef   = "build/synth/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "btm_rsqrt_rom"
text   = ["6'd3:", "6'd6:", "6'd7:", "6'd11:", "6'd12:", "6'd14:", "6'd15:"]
reason = "the index is below 16 only when it equals n = dtx^2 + dty^2, and none of these seven is a sum of two squares"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/btm_engine.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/btm_engine.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btm_engine.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port is registered next to its pin on both sides. The top keeps
# 7.0 ns of the period for its register and spine wire ahead of an engine
# input, and 9.0 ns behind an engine output.
[[timing.port]]
name   = "core_clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 7.0]
output_ns = [0.0, 9.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Macro pins
# ---------------------------------------------------------------------------
# The ring macros limit the slew on their address and mask pins to 0.04 ns,
# which no cell of the kit meets at the slow corner. These pins are held to
# the SDC's 0.75 ns, as every other pin is, and their setup and hold times
# come from the macro's own tables.
[[timing.macro_pin]]
name   = ["u_ring_*/u_macro/addr0*", "u_ring_*/u_macro/addr1*", "u_ring_*/u_macro/wmask0*"]
reason = "the macro's 0.04 ns slew limit is met by no cell of the kit; the SDC's 0.75 ns holds these pins"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
