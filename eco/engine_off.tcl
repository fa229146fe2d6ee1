# ===========================================================================
# engine_off.tcl : ENGINE_OFF patch hookup on the base top
# ===========================================================================
set patch_source eco/engine_off.v
set patch_module engine_off_patch

# ---------------------------------------------------------------------------
# Register
# ---------------------------------------------------------------------------
# Each bit is a spare flop with a reset, taken from the cluster nearest the
# register file and reset with it. Its Q drives engine_off[e] and its D
# takes engine_off_next[e].
set patch_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend patch_flops engine_off\[$bit\] engine_off_next\[$bit\] \
    sky130_fd_sc_hd__sdfrtp_1 {u_regs/done$_DFF_PN0_ RESET_B}
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Each input is the net on a pin of the base layout, read before any change
set patch_pins {
  pending_sync {u_regs/u_pending_sync/data_out$_DFF_PN0_ Q}
  done         {u_regs/done$_DFF_PN0_ Q}
  access_write {u_reg_port/access_write$_DFFE_PP_ Q}
}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend patch_pins addr\[$bit\] [list u_reg_port/access_addr\[$bit\]\$_DFFE_PP_ Q]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend patch_pins wdata\[$bit\] [list u_reg_port/access_wdata\[$bit\]\$_DFFE_PP_ Q]
  lappend patch_pins rdata_next_base\[$bit\] [list u_regs/core_rdata\[$bit\]\$_SDFFCE_PN0P_ D]
  lappend patch_pins waiting\[$bit\] [list u_dispatch/waiting_q\[$bit\]\$_DFF_PN0_ Q]
  lappend patch_pins waiting_next_base\[$bit\] [list u_dispatch/waiting_q\[$bit\]\$_DFF_PN0_ D]
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
# An output takes over one pin, or every load of a net but the scan chain's
# (loads), as the base layout has them before any change
set patch_takes {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend patch_takes rdata_next\[$bit\] [list pin u_regs/core_rdata\[$bit\]\$_SDFFCE_PN0P_ D]
  lappend patch_takes waiting_next\[$bit\] [list pin u_dispatch/waiting_q\[$bit\]\$_DFF_PN0_ D]
  lappend patch_takes busy\[$bit\] [list loads u_dispatch/waiting_q\[$bit\]\$_DFF_PN0_ Q]
}
