# ===========================================================================
# btm_top.common.toml : top-level settings of the base and the ECO
# ===========================================================================
# The engine's views: those of the routed engine, or for an early run those
# of the placed engine (-D engine_views=build/btm_engine/views_placed)
[vars]
engine_views = "build/btm_engine/views"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's model prints every access, which floods the logs of the
# gate-level and mutant runs, so a quiet model with the same timing stands in.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "btm_rsqrt_rom"
text   = ["6'd3:", "6'd6:", "6'd7:", "6'd11:", "6'd12:", "6'd14:", "6'd15:"]
reason = "the index is below 16 only when it equals n = dtx^2 + dty^2, and none of these seven is a sum of two squares"

# The engine partition, from its own run
[[macro]]
name = "btm_engine"
lef  = "$engine_views/abstract.lef"
gds  = "build/btm_engine/8_final.gds"
lib  = { slow = "$engine_views/slow.lib", typical = "$engine_views/typical.lib", fast = "$engine_views/fast.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/btm_top.func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/btm_top.bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btm_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
[[timing.port]]
name   = ["core_clk", "reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# The streams keep their figures in shift mode. BIST status, test and scan
# ports are the team's own, and their SDC gives them 6.2 ns.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.6]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous resets, each asserted at once and released through a two-flop synchroniser of its own clock; the core reset reaches reg_clk logic only through that synchroniser and a further two-flop synchroniser (u_reg_port.u_core_ready_sync), so reg_ack and the port state change only at reg_clk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_run"]
reason = "an outside level, synchronised to core_clk"

# Register port: a request flag each way, and buses held while it stands
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.pending", "u_regs.done"]
reason = "the pending flag (reg_clk) and the done flag (core_clk) of a register access, each synchronised in two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "captured in reg_clk at the request and held until the acknowledge; the core reads them only after the synchronised pending flag"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.core_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "held in core_clk until the acknowledge; reg_rdata loads it only after the synchronised done flag"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register is wider than 24 bits, so write-data bits 31 to 24 are not read"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
