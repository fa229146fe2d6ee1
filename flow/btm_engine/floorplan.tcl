# ===========================================================================
# floorplan.tcl : engine outline, ring macros, pins and channels
# ===========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Ring macros
# ---------------------------------------------------------------------------
# Pipe 0 reads the even macro and sits under it, so the even macro is west.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *even* [$inst getName]]} {
    set west $inst
  } else {
    set east $inst
  }
}
set macro_width  [expr {[[$west getMaster] getWidth]  / double($dbu)}]
set macro_height [expr {[[$west getMaster] getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The outline holds both macros side by side with the logic in the strip
# below them and in the gap between them. Each channel is sized from the pins
# that it serves. The outer sides hold ten port-0 control pins and their
# drivers, the far strip the 70 port-0 data pins of each macro with one row
# of drivers and the tracks that reach them. The gap takes the port-1
# address drivers and the write bus, and is open to the logic. At the
# specification's 830,000 um2 the strip was 89 um tall and global routing
# overflowed in every trial. At 880,000 um2 (a 124 um strip) it overflowed
# in 1,703 routing cells after the clock tree, so the die is 920,000 um2.
set site_width   0.46
set row_height   2.72
set die_margin_x [expr {12 * $site_width}]
set die_margin_y [expr {2 * $row_height}]
set side_margin  15.0
set far_margin   20.0
set die_area     920000.0

# The core keeps the 1,512 um width that the top's outline is planned on,
# and the gap takes what the macros and sides leave.
set gap [expr {1512.02 - 2 * $side_margin - 2 * $macro_width}]

# Macro edges sit 0.8 um above a multiple of the 6.9 um global-routing cell.
# At other offsets the partly covered cells along a pin edge overflowed.
proc on_gcell {value} {
  expr {ceil(($value - 0.8) / 6.9) * 6.9 + 0.8}
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_area [expr {2 * $macro_width * $macro_height}]

set west_x      [on_gcell [expr {$die_margin_x + $side_margin}]]
set east_x      [on_gcell [expr {$west_x + $macro_width + $gap}]]
set core_right  [expr {$east_x + $macro_width + $side_margin}]
set core_width  [expr {ceil(($core_right - $die_margin_x) / $site_width) * $site_width}]
set core_height [expr {$die_area / ($core_width + 2 * $die_margin_x) - 2 * $die_margin_y}]
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $die_margin_x}]
set die_height  [expr {$core_height + 2 * $die_margin_y}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
                   [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" \
  $cell_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

# ---------------------------------------------------------------------------
# Macro placement
# ---------------------------------------------------------------------------
# Both read ports face the pin edge: the west macro is mirrored about the x
# axis and the east one turned by 180 degrees, so that dout1 and clk1 lie on
# their south edges and addr1[6:2] and csb1 on the gap side.
set macro_top [expr {[on_gcell [expr {$die_margin_y + $core_height - $far_margin}]] - 6.9}]
set macro_y   [expr {$macro_top - $macro_height}]

place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation MX   -exact
place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R180 -exact
foreach inst [list $west $east] {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: strip %.1f um, gap %.1f um, far strip %.1f um" \
  [expr {$macro_y - $die_margin_y}] [expr {$east_x - $west_x - $macro_width}] \
  [expr {$die_margin_y + $core_height - $macro_top}]]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every pin is on the south edge, which faces the top's spine, and each
# interface lies below the logic that it serves: the ring write under the
# gap, where the write bus turns north to both macros' port 0, dispatch
# under the west half, records under the east half, and clock, reset, test
# and BIST between the ring and the records. Each interface keeps its bus
# order.
set centre [expr {$die_width / 2.0}]
set spans [dict create \
  dispatch [list [expr {$centre - 420.0}] [expr {$centre - 70.0}]] \
  ring     [list [expr {$centre - 50.0}]  [expr {$centre + 50.0}]] \
  control  [list [expr {$centre + 70.0}]  [expr {$centre + 130.0}]] \
  records  [list [expr {$centre + 150.0}] [expr {$centre + 330.0}]]]
set groups [dict create \
  dispatch {disp_*} \
  ring     {ring_*} \
  control  {core_clk core_rst_n test_mode scan_* bist_*} \
  records  {rec_*}]

dict for {group patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  lassign [dict get $spans $group] left right
  set pitch [expr {($right - $left) / max(1, [llength $names] - 1)}]
  set x $left
  foreach name $names {
    set track [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
    place_pin -pin_name $name -layer met2 -location [list $track 1.0] \
      -pin_size {0.28 2.0} -placed_status
    set x [expr {$x + $pitch}]
  }
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# The outer sides and the far strip are kept for the macro pin drivers,
# which are placed after global placement. Capped at 20%, they took pipe
# logic whose nets crossed the macros, and global routing overflowed.
set core_left   $die_margin_x
set core_top    [expr {$die_margin_y + $core_height}]
set core_right  [expr {$die_margin_x + $core_width}]

create_blockage \
  -region [list $core_left $macro_y $west_x $macro_top]
create_blockage \
  -region [list [expr {$east_x + $macro_width}] $macro_y $core_right $macro_top]
create_blockage \
  -region [list $core_left $macro_top $core_right $core_top]

# The band beside the pin edge holds the port registers and their input
# logic. The global placer filled it to about 0.68 at x 300 to 700 um, below
# the dispatch pins, and the clock tree stage then added its trim, sink and
# leaf buffers and 206 hold buffers there, to 0.79 to 1.07 in 25 um bins.
# The detailed router left 133 of its 143 violations in that band after 20
# passes, all at x 400 to 600 um. Capped at half over the band's whole
# width, the band routed clean, but the placer moved about a thousand
# cells of the strip into the gap between the macros, whose nets to the
# strip all pass the gap's mouth: the ECO's reroute of the long nets there
# stood still at 784 violations (release run record, sections 7, 9 and
# 12). The band is capped only under the dispatch pins and 50 um beyond
# them. The gap then held 1,833 logic cells (2,584 with the whole band
# capped), the router reached 0 in 10 passes and the ECO's reroute of 32
# nets 0 in 7 (section 15).
set pin_band 50.0
lassign [dict get $spans dispatch] band_left band_right
create_blockage -max_density 50 \
  -region [list [expr {$band_left - 50.0}] $die_margin_y [expr {$band_right + 50.0}] \
                [expr {$die_margin_y + $pin_band}]]

# The gap's mouth: each macro's corner where the strip meets the gap holds
# its port-1 clock and chip-select pins. With the pin band capped, the pair
# pipe's partial-product cells filled the east macro's corner, and the router
# left 80 of its 91 violations within 30 um of it, on met1 and met2 between
# those cells and two long pipe nets that pass the pins (release run record,
# section 9). The placer's density there is capped at half as well.
set mouth 40.0
foreach edge [list [expr {$west_x + $macro_width}] $east_x] {
  create_blockage -max_density 50 \
    -region [list [expr {$edge - $mouth}] [expr {$macro_y - $mouth}] \
                  [expr {$edge + $mouth}] [expr {$macro_y + $mouth}]]
}
