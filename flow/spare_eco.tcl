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
proc base_pin {reference} {
  lassign $reference name pin
  set inst [[ord::get_db_block] findInst $name]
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
  if {![regexp {__(buf|dlygate)} [$master getName]]} {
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

# Repair may have sized a spare flop up, so flops are taken by kind
proc take_spare {master x y} {
  global free used
  set kind [regsub {_\d+$} $master ""]
  set candidates {}
  dict for {cell insts} $free {
    if {$cell eq $master || ([string match *__sdf* $master] && [regsub {_\d+$} $cell ""] eq $kind)} {
      lappend candidates {*}$insts
    }
  }
  if {![llength $candidates]} {
    error "spare eco: no free $master left"
  }
  set best ""
  foreach inst $candidates {
    lassign [inst_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $least} {
      set best  $inst
      set least $distance
    }
  }
  set cell [[$best getMaster] getName]
  dict set free $cell [lsearch -all -inline -not -exact [dict get $free $cell] $best]
  lappend used [$best getName]

  # The tie nets are kept, so each is released while its pins move
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    set net [$iterm getNet]
    dict set ::touched $net 1
    $net setDoNotTouch 0
    $best setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
  }
  $best setDoNotTouch 1
  return $best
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

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# ---------------------------------------------------------------------------
# Change
# ---------------------------------------------------------------------------
# The router's incremental mode starts before any connection changes
set_routing_layers -signal met1-$::env(TOP_LAYER) -clock met3-$::env(TOP_LAYER)
global_route -start_incremental

# Register bits, on spare flops near the pin that gives their reset
set flop_inputs [dict create]
foreach {output input master reset} $patch_flops {
  set reset_pin [base_pin $reset]
  lassign [centre_of [list $reset_pin]] x y
  set flop [take_spare $master $x $y]
  [$flop findITerm RESET_B] connect [$reset_pin getNet]
  dict set ::touched [$reset_pin getNet] 1
  dict set nets $output [[$flop findITerm Q] getNet]
  dict set flop_inputs $input [$flop findITerm D]
  puts "spare eco: $output on [$flop getName]"
}

# Gates, each on the free spare nearest the pins that it joins
set outputs [dict create]
foreach gate $patch_gates {
  lassign $gate master output net_name pins
  set near {}
  foreach {pin name} $pins {
    set driver [net_driver_pin [dict get $nets $name]]
    if {$driver ne "NULL"} {
      lappend near $driver
    }
  }
  if {[dict exists $takes $net_name]} {
    lappend near {*}[dict get $takes $net_name]
  }
  if {[dict exists $flop_inputs $net_name]} {
    lappend near [dict get $flop_inputs $net_name]
  }
  lassign [centre_of $near] x y
  set inst [take_spare $master $x $y]
  foreach {pin name} $pins {
    connect_pin [$inst findITerm $pin] [dict get $nets $name]
  }
  set net [odb::dbNet_create $block eco_[string map {[ _ ] {}} $net_name]]
  connect_pin [$inst findITerm $output] $net
  dict set nets $net_name $net
  lassign [inst_centre $inst] sx sy
  puts [format "spare eco: %-22s %-26s %.1f um from the middle of its pins" $net_name [$inst getName] \
    [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]]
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

if {$markers || $antennas} {
  write_db $build/spare_eco_failed.odb
  error "spare eco: $markers routing violations and $antennas antenna violations left"
}
write_db $build/7_eco.odb
