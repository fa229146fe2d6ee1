# ===========================================================================
# floorplan.tcl : top outline, engine placement, pins and channels
# ===========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Engines
# ---------------------------------------------------------------------------
set engines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set engines [$inst getName] $inst
  }
}
set master        [[dict get $engines u_engine0] getMaster]
set engine_width  [expr {[$master getWidth]  / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Both columns stand flush with the core's side edges and the north row with
# its top edge, so no row too narrow for a tap is left beside an engine. The
# side margins lie outside the core and carry the routes of the column-end
# pins. The south corridor holds rows, because a pin at a column end lay
# 650 um of wire from the nearest row and its net reached 1.08 ns of slew
# at the slow corner. Each south pin now has its port buffer beside it, and
# the global placer is kept out of the corridor.
#
# The spine between the rows is set last, from the die's aspect. With the
# first window lookup, up to 960 nets crossed one of the spine's vertical
# cuts, and the die was held at 1.8:1 for a 441 um spine, 5,564,000 um2
# against the specification's 5,120,000. The banked lookup halves the nets
# across the middle cut (top-level banked lookup record), and at 2:1 the
# spine is 329 um.
set site_width   0.46
set row_height   2.72
set side_margin  [expr {66 * $site_width}]
set corridor     [expr {18 * $row_height}]
set north_margin [expr {2 * $row_height}]
set channel_max  60.0
set aspect       2.0
set spine_util   0.50

set column_pitch [expr {floor(($engine_width + $channel_max) / $site_width) * $site_width}]
set channel      [expr {$column_pitch - $engine_width}]
set core_width   [expr {$column_pitch + $engine_width}]
set die_width    [expr {$core_width + 2 * $side_margin}]
set core_height  [expr {floor(($die_width / $aspect - $corridor - $north_margin) / $row_height) * $row_height}]
set die_height   [expr {$core_height + $corridor + $north_margin}]
set spine        [expr {$core_height - 2 * $engine_height}]

set core_left    $side_margin
set core_right   [expr {$side_margin + $core_width}]
set core_bottom  [expr {2 * $row_height}]
set core_top     [expr {$corridor + $core_height}]
set spine_bottom [expr {$corridor + $engine_height}]
set spine_top    [expr {$spine_bottom + $spine}]

if {$spine * $core_width * $spine_util < $cell_area} {
  error [format "floorplan: a %.1f um spine holds %.0f um2 at %.0f%%, and the top's cells take %.0f um2" \
    $spine [expr {$spine * $core_width * $spine_util}] [expr {100 * $spine_util}] $cell_area]
}

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

puts [format "floorplan: engine %.2f x %.2f um, spine %.2f um, channel %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $engine_width $engine_height $spine $channel $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "floorplan: cells %.0f um2, %.1f%% of the spine" \
  $cell_area [expr {100 * $cell_area / ($spine * $core_width)}]]

# ---------------------------------------------------------------------------
# Engine placement
# ---------------------------------------------------------------------------
# Every engine's pins lie on the south edge of its own frame, so the north
# row is placed as drawn and the south row mirrored about the x axis, and
# all four pin edges face the spine.
set columns [dict create west $core_left east [expr {$core_left + $column_pitch}]]
set rows    [dict create north $spine_top south $corridor]

foreach {name column row orientation} {
  u_engine0  west  north  R0
  u_engine1  west  south  MX
  u_engine2  east  north  R0
  u_engine3  east  south  MX
} {
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [dict get $columns $column] [dict get $rows $row]]
  [dict get $engines $name] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The pins of one group are spread evenly between two points of an edge,
# each on a track of its layer, the layers taken in turn. A pattern's
# brackets stand for themselves, so bus bits can be named as they are.
proc place_group {patterns edge from to layers} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  set names {}
  foreach pattern $patterns {
    set pattern [string map {\[ \\[ \] \\]} $pattern]
    set matches {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend matches [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }

  set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set position $from
  set index 0
  foreach name $names {
    set layer  [$tech findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set pitch  [expr {[$layer getPitch]  / double($dbu)}]
    set offset [expr {[$layer getOffset] / double($dbu)}]
    set width  [expr {max(0.28, [$layer getWidth] / double($dbu))}]
    set track  [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      west  { set location [list 1.0 $track]; set size [list 2.0 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 1.0}] $track]; set size [list 2.0 $width] }
      south { set location [list $track 1.0]; set size [list $width 2.0] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -placed_status
    set position [expr {$position + $step}]
    incr index
  }
  return [llength $names]
}

# Streams, at the spine's ends
set inset 8.0
set middle [expr {($spine_bottom + $spine_top) / 2.0}]
place_group {beam_*} west [expr {$middle + $inset}] [expr {$spine_top - $inset}] met3
place_group {down_*} west [expr {$spine_bottom + $inset}] [expr {$middle - $inset}] met3
place_group {match_*} east [expr {$spine_bottom + $inset}] [expr {$spine_top - $inset}] met3

# South edge, by interface. The register port, clocks, resets, BIST and the
# top's central chains meet the central channel, whose foot lies at the die's
# centre. The scan pins of each column's engines and of the outer top chain
# sit at that column's end and climb its side margin.
set centre [expr {$core_left + $engine_width + $channel / 2.0}]
set span   [expr {$engine_width / 4.0}]
set end    [expr {$engine_width / 6.0}]

set west_scan {}
set east_scan {}
foreach bit {0 4 5 6 7 8 9 10 11 12 13} {
  lappend west_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach bit {2 14 15 16 17 18 19 20 21 22 23} {
  lappend east_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set south_groups [list \
  $west_scan \
    [expr {$core_left + $inset}] [expr {$core_left + $end}] \
  {reg_req reg_write reg_addr* reg_wdata*} \
    [expr {$centre - $span}] [expr {$centre - 24.0}] \
  {scan_in[1] scan_out[1] reg_clk reg_rst_n test_mode core_clk core_rst_n
   scan_en bist_run bist_done bist_pass scan_in[3] scan_out[3]} \
    [expr {$centre - 20.0}] [expr {$centre + 20.0}] \
  {reg_ack reg_rdata*} \
    [expr {$centre + 24.0}] [expr {$centre + $span}] \
  $east_scan \
    [expr {$core_right - $end}] [expr {$core_right - $inset}]]

set placed 0
foreach {patterns from to} $south_groups {
  incr placed [place_group $patterns south $from $to {met2 met4}]
}
puts "floorplan: $placed south pins"

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# The channel between the columns carries the south pins and the clock up to
# the spine. Its density is capped so that the placer keeps it for routes and
# buffers.
set channel_density 20
set channel_left    [expr {$core_left + $engine_width}]
set channel_right   [expr {$channel_left + $channel}]

create_blockage -max_density $channel_density \
  -region [list $channel_left $corridor $channel_right $spine_bottom]
create_blockage -max_density $channel_density \
  -region [list $channel_left $spine_top $channel_right $core_top]

# The corridor's rows are kept for the south pins' buffers, which are placed
# after global placement
create_blockage -region [list $core_left $core_bottom $core_right $corridor]
