# ===========================================================================
# place.tcl : repair and detailed placement
# ===========================================================================
source flow/common.tcl

read_db $build/4_global_place.odb
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port meets a buffer ahead of any logic. buffer_ports leaves out the
# clocks and the inputs under case analysis (test_mode, scan_en), so those
# that still reach logic get theirs from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set loads {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    } elseif {[$bterm getIoType] eq "INPUT"} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[$bterm getIoType] eq "INPUT" && [llength $loads]} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads \
      -buffer_name port_buffer_ -net_name port_buffer_net_
  } elseif {[$bterm getIoType] eq "OUTPUT" && !$buffered} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -buffer_name port_buffer_ -net_name port_buffer_net_
  }
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
repair_design_released -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------------------
# Legalisation and setup repair
# ---------------------------------------------------------------------------
# conb_1 beside some cells breaks the kit's npc.2 rule, so it keeps one site
# clear on both sides whenever cells are legalised.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_design_released -slew_margin 10 -cap_margin 10

# The second electrical repair and legalisation can move cells far enough to
# undo the setup repair, so timing is repaired once more on the legal result.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt

# Driver distance to its macro pin, centre to centre
set drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(addr[01]\[[0-9]+\]|csb[01])$} [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] eq "NULL"} continue
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers [list [$candidate getInst] $iterm]
      }
    }
  }
}
foreach pair $drivers {
  lassign $pair driver iterm
  set cell [$driver getBBox]
  set pin  [$iterm getBBox]
  set distance [expr {abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2 \
                    + abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2}]
  puts [format "%-36s %-26s %6.1f um" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [$driver getName] [expr {$distance / double($dbu)}]]
}

write_db $build/5_place.odb

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
save_image -width 1800 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Layers/met1 false} \
  $build/place.png
