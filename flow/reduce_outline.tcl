# ============================================================================
# reduce_outline.tcl
# South strip cut from the routed revision A
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design a_final.odb a_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && [$master getType] ne "CORE_SPACER" } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  return $area
}

proc row_area { block } {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr { $area + double([$box dx]) * [$box dy] }]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Strip height
# ----------------------------------------------------------------------------
# The strip takes whole rows from the south core edge up until it holds
# the given share of the placeable area, which is the area of the rows.
set strip_share $::env(REDUCED_STRIP_SHARE)
set placeable [row_area $block]
set width_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr width_at [$box yMin] [$box dx]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set strip_rows 0
set strip_area 0.0
foreach y [lsort -integer [dict keys $width_at]] {
  if { $strip_area >= $strip_share * $placeable } {
    break
  }
  set strip_area [expr { $strip_area + double([dict get $width_at $y]) * $row_height }]
  incr strip_rows
}
set strip [expr { $strip_rows * $row_height }]

set die_box   [$block getDieArea]
set core_box  [$block getCoreArea]
set die_south [$die_box yMin]
set cut_die   [expr { $die_south + $strip }]
set cut_core  [expr { [$core_box yMin] + $strip }]

set cells_a [cell_area $block]
utl::info FLW 920 [format "Strip of %d rows, %.3f um: %.1f of %.1f um2 of rows (%.2f%%)." \
  $strip_rows [um $strip] [expr { $strip_area / $dbu / $dbu }] [expr { $placeable / $dbu / $dbu }] \
  [expr { 100.0 * $strip_area / $placeable }]]

# ----------------------------------------------------------------------------
# Macros stay clear of the strip
# ----------------------------------------------------------------------------
set halo [expr { round($::env(MACRO_HALO_UM) * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] - $halo < $cut_core } {
    utl::error FLW 921 "Macro [$inst getName] lies within its halo of the strip."
  }
}

# ----------------------------------------------------------------------------
# Fill, taps and rows in the strip
# ----------------------------------------------------------------------------
remove_fillers

set tap_master $::env(TAP_CELL_NAME)
set taps_removed 0
set displaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [[$inst getBBox] yMin] >= $cut_core } {
    continue
  }
  if { [$master getName] eq $tap_master } {
    odb::dbInst_destroy $inst
    incr taps_removed
  } else {
    $inst setPlacementStatus PLACED
    lappend displaced $inst
  }
}

set rows_removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] < $cut_core } {
    odb::dbRow_destroy $row
    incr rows_removed
  }
}
utl::info FLW 922 "Removed $rows_removed rows and $taps_removed taps; [llength $displaced] cells are displaced."

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# odb builds no polygon from Tcl, so the new outline is read from a DEF
# that holds only the die area.
set outline_def $::env(RESULTS_DIR)/b_outline.def
set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $y == $die_south } {
    set y $cut_die
  }
  append points " ( $x $y )"
}
set channel [open $outline_def w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN [$block getName] ;"
puts $channel "UNITS DISTANCE MICRONS $dbu ;"
puts $channel "DIEAREA$points ;"
puts $channel "END DESIGN"
close $channel
read_def -floorplan_initialize $outline_def

$block setCoreArea [odb::Rect [$core_box xMin] $cut_core [$core_box xMax] [$core_box yMax]]

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
# Shapes below the new core edge go. Upright straps and the M9 pins that
# cross it keep their overhang below the first rail, so their lower end
# moves up by the strip.
proc clipped_box { box cut strip } {
  set y_min [$box yMin]
  set y_max [$box yMax]
  set upright [expr { [$box isVia] == 0 && [$box dy] > [$box dx] }]
  if { !$upright } {
    return [expr { ([$box yMin] + [$box yMax]) / 2 >= $cut ? "keep" : "remove" }]
  }
  if { $y_min >= $cut } {
    return keep
  }
  if { $y_max <= $cut || $y_min + $strip >= $y_max } {
    return remove
  }
  return [list [$box xMin] [expr { $y_min + $strip }] [$box xMax] $y_max]
}

set shapes_removed 0
set shapes_clipped 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set verdict [clipped_box $box $cut_core $strip]
      if { $verdict eq "keep" } {
        continue
      }
      if { $verdict ne "remove" } {
        odb::dbSBox_create $swire [$box getTechLayer] {*}$verdict [$box getWireShapeType]
        incr shapes_clipped
      } else {
        incr shapes_removed
      }
      odb::dbSBox_destroy $box
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [clipped_box $box $cut_core $strip] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      if { [lsearch -index 1 -not $boxes keep] < 0 } {
        continue
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach item $boxes {
        lassign $item layer verdict rect
        if { $verdict eq "remove" } {
          continue
        }
        if { $verdict ne "keep" } {
          set rect $verdict
        }
        odb::dbBox_create $bpin $layer {*}$rect
      }
      $bpin setPlacementStatus $status
    }
  }
}
utl::info FLW 923 "Supply grid: $shapes_removed shapes removed, $shapes_clipped clipped."

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------
# Every signal pin on the old south edge moves up by the strip with its
# layer and size, so order and spacing stay.
set reroute [dict create]
set pins_moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if { [[$bpin getBBox] yMin] > $die_south } {
      continue
    }
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [expr { [$box yMin] + $strip }] \
        [$box xMax] [expr { [$box yMax] + $strip }]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
    dict set reroute [$net getName] 1
    incr pins_moved
  }
}
utl::info FLW 924 "Moved $pins_moved south pins up by [um $strip] um."

# ----------------------------------------------------------------------------
# Placement on the reduced rows
# ----------------------------------------------------------------------------
# Legalized alone, the cells of the strip filled the rows left below the
# directory row, and global routing there overflowed by 57,000 tracks.
# Placed again from where they stood, with every cell above the row held,
# they piled up at 85 to 90% just above the cells that were free to move,
# where detailed routing then left 1,500 faults. So every cell but those at
# the ports is placed again from where it stands, and the legalizer then
# moves the port cells of the strip to the nearest free sites.
set before [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    dict set before [$inst getName] [$inst getLocation]
  }
}

proc at_port { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0 } {
      return 1
    }
  }
  return 0
}

set held {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || ![at_port $inst] } {
    continue
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
utl::info FLW 928 "Placing the core cells again; [llength $held] port cells held."

set_propagated_clock [all_clocks]
estimate_parasitics -placement
global_placement -incremental -timing_driven -routability_driven -density $::env(REDUCED_PLACE_DENSITY)
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

set moved 0
set displacement 0.0
set largest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  if { $x0 == $x1 && $y0 == $y1 } {
    continue
  }
  incr moved
  set distance [um [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
  set displacement [expr { $displacement + $distance }]
  set largest [expr { max($largest, $distance) }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set reroute [$net getName] 1
    }
  }
}
utl::info FLW 925 [format "%d cells moved: %.1f um in all, %.2f um at most." \
  $moved $displacement $largest]

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------
# Nets of moved pins and cells, and every net with metal below the new die
# edge, lose their wires.
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" && [[$wire getBBox] yMin] < $cut_die } {
    dict set reroute [$net getName] 1
  }
}
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 926 "[dict size $reroute] nets lost their wires."

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Nearly every register has moved, so the standing tree no longer holds its
# skew, and the port budgets count from its mean arrival. The trees are
# built again as in revision A, and the cfg_clk tree is delayed at its root
# to clk's mean arrival again.
proc flop_clock_mean { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  expr { $sum / $count }
}

set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_skew -setup -digits 1
clock_tree_synthesis {*}$::env(CTS_ARGS)
detailed_placement
estimate_parasitics -placement

# The new clk tree is shorter than revision A's, so buffers of the standing
# delay chain come out first while cfg_clk is late.
set chain [lsort -dictionary [lmap inst [$block getInsts] {
  if { ![string match cfg_clk_delay_* [$inst getName]] } {
    continue
  }
  $inst getName
}]]
while { [llength $chain] > 0 } {
  set gap [expr { [flop_clock_mean clk] - [flop_clock_mean cfg_clk] }]
  puts [format "cfg_clk tree: %d delay buffers, %.1f ps behind clk" [llength $chain] $gap]
  if { $gap > -12 } {
    break
  }
  set last [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  remove_buffers [list $last]
  estimate_parasitics -placement
}

set cfg_port_net [[$block findBTerm cfg_clk] getNet]
set root_location [[[lindex [$cfg_port_net getITerms] 0] getInst] getLocation]
set delay_count 0
while { $delay_count < 32 } {
  set gap [expr { [flop_clock_mean clk] - [flop_clock_mean cfg_clk] }]
  puts [format "cfg_clk tree: %d delay buffers added, %.1f ps behind clk" $delay_count $gap]
  if { $gap < 12 } {
    break
  }
  insert_buffer -net [$cfg_port_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [um [lindex $root_location 0]] [um [lindex $root_location 1]]] \
    -buffer_name cfg_clk_delay_b$delay_count -net_name cfg_clk_delay_net_b$delay_count
  incr delay_count
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

set placeable_b [row_area $block]
utl::info FLW 927 [format "Utilization %.1f%% in revision A and %.1f%% here: cells %.0f um2 over %.0f and %.0f um2 of rows." \
  [expr { 100.0 * $cells_a / $placeable }] [expr { 100.0 * $cells_a / $placeable_b }] \
  [expr { $cells_a / $dbu / $dbu }] [expr { $placeable / $dbu / $dbu }] [expr { $placeable_b / $dbu / $dbu }]]

orfs_write_db $::env(RESULTS_DIR)/b_1_outline.odb
orfs_write_sdc $::env(RESULTS_DIR)/b_1_outline.sdc
