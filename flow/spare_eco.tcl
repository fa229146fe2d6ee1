# ===========================================================================
# spare_eco.tcl : metal-only functional change on spare cells
# ===========================================================================
source flow/common.tcl

read_db $::env(BASE_DIR)/8_final.odb
source $::env(ECO_HOOKUP)
source $build/patch.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------
# The database escapes the brackets of a register's bit
proc base_pin {reference} {
  lassign $reference name pin
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "spare eco: no instance $name in the base layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare eco: $name/$pin is not connected in the base layout"
  }
  return $iterm
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
  inst_centre [$iterm getInst]
}

proc net_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A load that only carries the scan chain: an SCD pin, or a buffer or delay
# cell whose loads are such loads. The chain keeps the register's own value.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set master [[$iterm getInst] getMaster]
  if {![regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [$master getName]]} {
    return 0
  }
  set output [[[$iterm getInst] findITerm X] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads 0
  set scan 0
  foreach other [$output getITerms] {
    if {[$other isOutputSignal]} continue
    incr loads
    incr scan [scan_only $other]
  }
  if {$scan && $scan != $loads} {
    error "spare eco: [[$iterm getInst] getName] drives both the scan chain and logic"
  }
  return [expr {$loads > 0 && $scan == $loads}]
}

set nets [dict create]
foreach {name reference} $patch_pins {
  dict set nets $name [[base_pin $reference] getNet]
}

set takes [dict create]
foreach {name take} $patch_takes {
  lassign $take kind instance pin
  set iterm [base_pin [list $instance $pin]]
  if {$kind eq "pin"} {
    dict set takes $name [list $iterm]
  } else {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [scan_only $load]} continue
      lappend loads $load
    }
    dict set takes $name $loads
  }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# A spare is free while every signal input but the scan chain's sits on its
# cluster's tie nets.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName]] || [regexp {_tie$} [$inst getName]]} continue
  set prefix [lindex [regexp -inline {^spare_\d+} [$inst getName]] 0]
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${prefix}_low ${prefix}_high]} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

set touched [dict create]
set used {}

proc same_kind {cell master} {
  if {$cell eq $master} {
    return 1
  }
  # A nand2 or a nor2 with both inputs on one net serves as an inverter
  if {$master eq "sky130_fd_sc_hd__inv_2"} {
    return [expr {$cell in {sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2}}]
  }
  # Repair may have sized a spare flop up, so flops are taken by kind
  expr {[string match *__sdf* $master] && [regsub {_\d+$} $cell ""] eq [regsub {_\d+$} $master ""]}
}

proc free_spares {master} {
  set candidates {}
  dict for {cell insts} $::free {
    if {[same_kind $cell $master]} {
      lappend candidates {*}$insts
    }
  }
  return $candidates
}

proc claim {inst} {
  set cell [[$inst getMaster] getName]
  dict set ::free $cell [lsearch -all -inline -not -exact [dict get $::free $cell] $inst]
}

proc unclaim {inst} {
  dict lappend ::free [[$inst getMaster] getName] $inst
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The spare's inputs leave their tie nets, which are kept and so released
# while their pins move
proc release_spare {inst} {
  lappend ::used [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    set net [$iterm getNet]
    dict set ::touched $net 1
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  }
  $inst setDoNotTouch 1
}

proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [$iterm getNet] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net 1
  $inst setDoNotTouch $kept
}

# ---------------------------------------------------------------------------
# Binding
# ---------------------------------------------------------------------------
# The register's flops join the gates as cells to bind: Q drives the bit,
# D takes its next value. Their reset is joined after binding.
set cells {}
foreach gate $patch_gates {
  lappend cells $gate
}
foreach {output input master reset} $patch_flops {
  lappend cells [list $master Q $output [list D $input]]
}

# A base net is joined at its nearest pin that stays on it, a patch net
# anywhere in the box of its other ends
set base_points [dict create]
set taken {}
dict for {name iterms} $takes {
  lappend taken {*}$iterms
}
foreach {name net} $nets {
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $taken} {
      lappend points [pin_centre $iterm]
    }
  }
  dict set base_points $name $points
}
set fixed [dict create]
dict for {name iterms} $takes {
  foreach iterm $iterms {
    dict lappend fixed $name [pin_centre $iterm]
  }
}
set ends [dict create]
set index 0
foreach cell $cells {
  lassign $cell master output net_name pins
  dict lappend ends $net_name $index
  foreach {pin name} $pins {
    dict lappend ends $name $index
  }
  incr index
}

proc box_distance {place points} {
  lassign $place x y
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  expr {$dx + $dy}
}

proc cell_cost {index place} {
  lassign [lindex $::cells $index] master output net_name pins
  set cost 0
  foreach name [concat $net_name [dict values $pins]] {
    if {[dict exists $::base_points $name]} {
      set nearest ""
      foreach point [dict get $::base_points $name] {
        set length [distance $place $point]
        if {$nearest eq "" || $length < $nearest} {
          set nearest $length
        }
      }
      if {$nearest ne ""} {
        set cost [expr {$cost + $nearest}]
      }
      continue
    }
    set points [expr {[dict exists $::fixed $name] ? [dict get $::fixed $name] : {}}]
    foreach other [dict get $::ends $name] {
      if {$other != $index && [dict exists $::bound $other]} {
        lappend points [inst_centre [dict get $::bound $other]]
      }
    }
    if {[llength $points]} {
      set cost [expr {$cost + [box_distance $place $points]}]
    }
  }
  return $cost
}

proc bind_cell {index} {
  set master [lindex $::cells $index 0]
  if {[dict exists $::bound $index]} {
    unclaim [dict get $::bound $index]
    dict unset ::bound $index
  }
  set best ""
  foreach inst [free_spares $master] {
    set cost [cell_cost $index [inst_centre $inst]]
    if {$best eq "" || $cost < $least} {
      set best  $inst
      set least $cost
    }
  }
  if {$best eq ""} {
    error "spare eco: no free spare for a $master"
  }
  claim $best
  dict set ::bound $index $best
  return $least
}

# First in the order of their inputs, then again in passes, each cell moves
# to the free spare that costs least; the best pass is kept
set bound [dict create]
for {set index 0} {$index < [llength $cells]} {incr index} {
  bind_cell $index
}
set best_total ""
for {set pass 1} {$pass <= 12} {incr pass} {
  set total 0
  for {set index 0} {$index < [llength $cells]} {incr index} {
    set total [expr {$total + [bind_cell $index]}]
  }
  puts [format "spare eco: binding pass %d, %.0f um of wire to add" $pass [expr {$total / double($dbu)}]]
  if {$best_total ne "" && $total >= 0.995 * $best_total} break
  if {$best_total eq "" || $total < $best_total} {
    set best_total $total
    set best_bound $bound
  }
}
dict for {index inst} $bound {
  unclaim $inst
}
set bound $best_bound
dict for {index inst} $bound {
  claim $inst
}

# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------
# The router's incremental mode starts before any connection changes
set_routing_layers -signal met1-$::env(TOP_LAYER) -clock met3-$::env(TOP_LAYER)
global_route -start_incremental

# Each flop's reset comes from the leaf of the reset tree nearest it: the
# reset pin of the nearest base flop on the same reset as the one named
proc reset_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver_pin $net]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set flop_inputs [dict create]
set index [llength $patch_gates]
foreach {output input master reset} $patch_flops {
  set flop [dict get $bound $index]
  set root [reset_root [[base_pin $reset] getNet]]
  set nearest ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match *__sdfrtp_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm RESET_B]
    if {[$pin getNet] eq "NULL" || [reset_root [$pin getNet]] ne $root} continue
    set length [distance [inst_centre $inst] [inst_centre $flop]]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
      set leaf [$pin getNet]
    }
  }
  release_spare $flop
  connect_pin [$flop findITerm RESET_B] $leaf
  dict set nets $output [[$flop findITerm Q] getNet]
  dict set flop_inputs $input [$flop findITerm D]
  puts [format "spare eco: %-22s %-18s reset from %s, %.1f um away" $output [$flop getName] [$leaf getName] \
    [expr {$nearest / double($dbu)}]]
  incr index
}

set index 0
foreach gate $patch_gates {
  lassign $gate master output net_name pins
  set inst [dict get $bound $index]
  release_spare $inst
  set cell [[$inst getMaster] getName]
  if {$cell ne $master} {
    set pins [list A [dict get $pins A] B [dict get $pins A]]
    set output Y
  }
  foreach {pin name} $pins {
    connect_pin [$inst findITerm $pin] [dict get $nets $name]
  }
  set net [odb::dbNet_create $block eco_[string map {[ _ ] {}} $net_name]]
  connect_pin [$inst findITerm $output] $net
  dict set nets $net_name $net
  puts [format "spare eco: %-22s %-18s %s" $net_name [$inst getName] [string range $cell 16 end]]
  incr index
}

# Outputs take over their pins
foreach name $patch_outputs {
  if {[dict exists $flop_inputs $name]} {
    connect_pin [dict get $flop_inputs $name] [dict get $nets $name]
  }
  if {[dict exists $takes $name]} {
    foreach iterm [dict get $takes $name] {
      connect_pin $iterm [dict get $nets $name]
    }
  }
}

# Length of each changed net, as the half perimeter of its pins
set lengths {}
foreach net [dict keys $touched] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} continue
  lappend lengths [list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}] [$net getName]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $lengths] 0 9] {
  puts [format "spare eco: net %-36s %7.1f um" [lindex $entry 1] [lindex $entry 0]]
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Every net whose pins changed loses its wires and is routed again; the
# rest of the layout stays as it is around them.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spare eco: [llength $used] spares used, [dict size $touched] nets rerouted"
global_route -end_incremental

set_thread_count $::env(ROUTE_CORES)
detailed_route_again -output_drc $reports/spare_eco_drc.rpt -droute_end_iter 30 -verbose 1

set stream [open $reports/spare_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antennas [check_antennas -report_file $reports/spare_eco_antennas.rpt]
puts "spare eco: $markers routing violations, $antennas nets over the antenna rule"

set stream [open $build/spares_used.txt w]
puts $stream [join [lsort $used] "\n"]
close $stream
set stream [open $build/nets_rerouted.txt w]
puts $stream [join [lsort [lmap net [dict keys $touched] {$net getName}]] "\n"]
close $stream

# A violation left stops nothing here: sign-off judges the result
if {$markers || $antennas} {
  puts "spare eco: WARNING $markers routing violations and $antennas antenna violations left"
}
write_db $build/7_eco.odb
