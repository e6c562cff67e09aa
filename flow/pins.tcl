# ============================================================================
# pins.tcl
# Port pins by edge, layer and bus order
# ============================================================================

set block [ord::get_db_block]

# Outline corners from the flow's settings, the notch as in floorplan.tcl
set die_points $::env(DIE_AREA)
set xs {}
set ys {}
foreach {x y} $die_points {
  lappend xs $x
  lappend ys $y
}
set die_right [tcl::mathfunc::max {*}$xs]
set die_top   [tcl::mathfunc::max {*}$ys]
foreach {x y} $die_points {
  if { $x != 0 && $x != $die_right && $y != 0 && $y != $die_top } {
    set notch_x $x
    set notch_y $y
  }
}

# Pins stay this far from every corner. The west pins also stay clear of
# the south strip that the memory controller may take later, so that they
# keep their place on the reduced outline.
set corner_gap 2.0
set strip_gap  10.0

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Signals of a channel go in this order along the edge, each bus from bit 0.
proc port_key { name } {
  set signal_order {valid class ready header flit}
  set bit 0
  if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
    set name $base
  }
  set signal [lindex [split $name _] end]
  set rank [lsearch -exact $signal_order $signal]
  if { $rank < 0 } {
    set rank [llength $signal_order]
  }
  return [format "%s %02d %s %06d" [join [lrange [split $name _] 0 1] _] $rank $name $bit]
}

proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports { a b } {
  return [string compare [port_key $a] [port_key $b]]
}

# ----------------------------------------------------------------------------
# Placement along one edge
# ----------------------------------------------------------------------------
# Pins are spread evenly from 'from' to 'to' along an edge, alternating
# between two layers, each on the nearest track of its layer. 'edge' is the
# edge's x (vertical edge) or y, and 'inward' the sign of the direction
# into the die. Each pin lies inside the die with one end 'inset' from the
# edge.
proc place_edge { names layers vertical edge inward from to {inset 0.0} } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set depth 0.2
  set step  [expr { ($to - $from) / double($count) }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if { $vertical } {
      lassign [$grid getGridPatternY 0] origin tracks pitch
    } else {
      lassign [$grid getGridPatternX 0] origin tracks pitch
    }
    set along [expr { ($from + ($index + 0.5) * $step) * $dbu }]
    set along [expr { ($origin + round(($along - $origin) / double($pitch)) * $pitch) / double($dbu) }]
    set across [expr { $edge + $inward * ($inset + $depth / 2.0) }]
    set width [expr { [$tech_layer getWidth] / double($dbu) }]
    if { $vertical } {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $depth $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $width $depth]
    }
    incr index
  }
  utl::info FLW 910 [format "%d pins at %.3f um steps on %s." $count $step [join $layers /]]
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
# Socket link, west edge
set link [concat [ports_matching link_in_*] [ports_matching link_out_*]]
place_edge $link {M4 M6} 1 0 1 $strip_gap [expr { $die_top - $corner_gap }]

# Memory port, south edge
set memory [concat [ports_matching mem_in_*] [ports_matching mem_out_*]]
place_edge $memory {M5 M7} 0 0 1 $corner_gap [expr { $die_right - $corner_gap }]

# Mesh input on the notch's west edge, mesh output on its south edge. The
# router counts the notch as an obstruction, so a pin that ends on a notch
# edge breaks the end-of-line spacing to it: these pins stop 0.1 um short
# of the edge.
set notch_inset 0.1
place_edge [ports_matching mesh_in_*] {M4 M6} 1 $notch_x -1 \
  [expr { $notch_y + $corner_gap }] [expr { $die_top - $corner_gap }] $notch_inset
place_edge [ports_matching mesh_out_*] {M5 M7} 0 $notch_y -1 \
  [expr { $notch_x + $corner_gap }] [expr { $die_right - $corner_gap }] $notch_inset

# Configuration, clocks, resets and scan, north edge
set placed [concat $link $memory [ports_matching mesh_*]]
set north {}
foreach bterm [$block getBTerms] {
  if { [$bterm getName] ni $placed && [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    lappend north [$bterm getName]
  }
}
set north [concat \
  [lsort -command compare_ports [lsearch -all -inline $north cfg_*]] \
  [lsort -command compare_ports [lsearch -all -inline -not $north cfg_*]]]
place_edge $north {M5 M7} 0 $die_top -1 $corner_gap [expr { $notch_x - $corner_gap }]
