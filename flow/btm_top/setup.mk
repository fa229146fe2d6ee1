# ===========================================================================
# setup.mk : btm_top sources, constraints and scan
# ===========================================================================

# The engine's sources give its ports, and the engine itself is a black box
btm_top_RTL := \
  $(btm_engine_RTL) \
  rtl/btm_sync.sv \
  rtl/btm_reset_sync.sv \
  rtl/btm_beam_writer.sv \
  rtl/btm_extrap.sv \
  rtl/btm_dispatch.sv \
  rtl/btm_merge.sv \
  rtl/btm_regs.sv \
  rtl/btm_reg_port.sv \
  rtl/btm_bist_seq.sv \
  rtl/btm_top.sv

btm_top_BLACKBOXES := btm_engine

btm_top_SDC := \
  constraints/btm_top.func.sdc \
  constraints/btm_top.bist.sdc \
  constraints/btm_top.shift.sdc \
  constraints/btm_top.ports.sdc

# The engine enters as its abstract
btm_top_MACRO_LEFS         := $(BUILD)/btm_engine/views/abstract.lef
btm_top_MACRO_SLOW_LIBS    := $(BUILD)/btm_engine/views/slow.lib
btm_top_MACRO_TYPICAL_LIBS := $(BUILD)/btm_engine/views/typical.lib
btm_top_MACRO_FAST_LIBS    := $(BUILD)/btm_engine/views/fast.lib
btm_top_MACRO_LATENCY      := $(BUILD)/btm_engine/views/slow.latency \
                              $(BUILD)/btm_engine/views/typical.latency \
                              $(BUILD)/btm_engine/views/fast.latency
btm_top_MACRO_GDS          := $(BUILD)/btm_engine/8_final.gds

btm_top_TOP_LAYER := met5

# One flop for each engine, placed beside it
btm_top_SEPARATE_REGISTERS := engine_rst_n_q bist_sel_q

# Scan chains per clock: three on core_clk, one on reg_clk
btm_top_CHAINS := core_clk:3 reg_clk:1
