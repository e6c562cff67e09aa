# ============================================================================
# floorplan.tcl
# Macro rows, halos and tap cells of the L-shaped core
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Repair settings that the database keeps for every later stage
source $::env(LAYOUT_SETTINGS_TCL)

set halo     $::env(MACRO_HALO_UM)
set channel  $::env(MACRO_CHANNEL_UM)
set keepout  $::env(MACRO_SOUTH_KEEPOUT_UM)
set north    $::env(DATA_ROW_NORTH_UM)

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
# The core polygon comes from the flow's settings. Its vertex that lies on
# no side of the bounding box is the inner corner of the notch.
set core_points $::env(CORE_AREA)
set xs {}
set ys {}
foreach {x y} $core_points {
  lappend xs $x
  lappend ys $y
}
set core_left   [tcl::mathfunc::min {*}$xs]
set core_right  [tcl::mathfunc::max {*}$xs]
set core_bottom [tcl::mathfunc::min {*}$ys]
set core_top    [tcl::mathfunc::max {*}$ys]
foreach {x y} $core_points {
  if { $x != $core_left && $x != $core_right && $y != $core_bottom && $y != $core_top } {
    set notch_x $x
    set notch_y $y
  }
}
if { ![info exists notch_x] } {
  utl::error FLW 901 "The core polygon has no notch corner: $core_points"
}

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------
# Each macro is named by its wrapper instance, so a role and an index are
# read off the instance path whatever the hierarchy separator is.
proc find_macros { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return $found
}

foreach inst [concat [find_macros fakeregfile_128x64] [find_macros fakeram_256x128]] {
  if { ![regexp {(dir_way|rlc_tag|rlc_data)(\d+)} [$inst getName] -> role index] } {
    utl::error FLW 902 "Macro [$inst getName] belongs to no known wrapper."
  }
  set macro($role$index) $inst
}
set expected {
  dir_way0 dir_way1 dir_way2 dir_way3 dir_way4 dir_way5 dir_way6 dir_way7
  rlc_tag0 rlc_tag1 rlc_data0 rlc_data1 rlc_data2 rlc_data3
}
foreach name $expected {
  if { ![info exists macro($name)] } {
    utl::error FLW 903 "No macro found for $name."
  }
}
if { [array size macro] != [llength $expected] } {
  utl::error FLW 904 "Found [array size macro] macros, expected [llength $expected]."
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Places a row of facing pairs from x_start. Each pair is a mirrored macro
# and an upright one with a channel between them, so the pins of both (on
# the master's west edge) open into the channel. Pairs stand back to back
# one halo apart.
#
# The pins are 24 nm squares one M4 track pitch from the edge. Where an M5
# track ran over the middle of the upright macro's pins, the router dropped
# a via on every pin of one column and left hundreds of shorts and spacing
# faults there; with the track 4 nm west of the pins it reached them on M4
# and routed clean. The upright macro is therefore moved east, by less than
# one M5 pitch, to that track phase, and the mirrored one to the mirror
# phase, with the track 4 nm east of its pins.
proc pin_track_shift { x wanted_nm } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count pitch
  set position [expr { round($x * $dbu) }]
  set phase [expr { ($position - $origin) % $pitch }]
  set wanted [expr { $wanted_nm * $dbu / 1000 }]
  return [expr { (($wanted - $phase) % $pitch + $pitch) % $pitch / double($dbu) }]
}

proc place_pair_row { insts x_start y channel halo } {
  set x $x_start
  foreach {west east} $insts {
    lassign [macro_size $west] width height
    set x [expr { $x + [pin_track_shift [expr { $x + $width }] 44] }]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [expr { $x + $width + $channel }]
    set x [expr { $x + [pin_track_shift $x 4] }]
    lassign [macro_size $east] width height
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    set x [expr { $x + $width + $halo }]
  }
}

proc pair_row_width { insts channel halo } {
  set width [expr { -$halo }]
  foreach {west east} $insts {
    lassign [macro_size $west] west_width height
    lassign [macro_size $east] east_width height
    set width [expr { $width + $west_width + $channel + $east_width + $halo }]
  }
  return $width
}

# ----------------------------------------------------------------------------
# Directory and tag row
# ----------------------------------------------------------------------------
# One row between the pipeline band and the memory band, kept clear of the
# south strip that the memory controller may take later. The tag pair sits
# in the middle, so the ten hit results meet near the centre of the row.
set array_row {}
foreach name {dir_way0 dir_way1 dir_way2 dir_way3 rlc_tag0 rlc_tag1 dir_way4 dir_way5 dir_way6 dir_way7} {
  lappend array_row $macro($name)
}
set array_width [pair_row_width $array_row $channel $halo]
lassign [macro_size $macro(dir_way0)] way_width way_height
set array_x [snap [expr { $core_left + ($core_right - $core_left - $array_width) / 2.0 }] 0.054]
set array_y [snap_up [expr { $core_bottom + $keepout }] 0.048]
place_pair_row $array_row $array_x $array_y $channel $halo
set array_top [expr { $array_y + $way_height }]

# ----------------------------------------------------------------------------
# Line data row
# ----------------------------------------------------------------------------
# The data macros fill the corridor between the link band (west edge) and
# the mesh input band (notch west edge), under the north band.
set data_row {}
foreach name {rlc_data0 rlc_data1 rlc_data2 rlc_data3} {
  lappend data_row $macro($name)
}
set data_width [pair_row_width $data_row $channel $halo]
lassign [macro_size $macro(rlc_data0)] data_macro_width data_height
set data_x [snap [expr { $core_left + ($notch_x - $core_left - $data_width) / 2.0 }] 0.054]
set data_y [snap [expr { $core_top - $north - $data_height }] 0.048]
place_pair_row $data_row $data_x $data_y $channel $halo

set pipeline_band [expr { $data_y - $array_top - 2 * $halo }]
if { $pipeline_band < 10.0 } {
  utl::error FLW 905 "Only $pipeline_band um of rows lie between the macro rows."
}
if { $data_x + $data_width > $notch_x - 10.0 } {
  utl::error FLW 906 "The data row leaves no mesh band west of the notch."
}
utl::info FLW 907 [format "Array row x %.2f-%.2f y %.2f-%.2f; data row x %.2f-%.2f y %.2f-%.2f; pipeline band %.2f um." \
  $array_x [expr { $array_x + $array_width }] $array_y $array_top \
  $data_x [expr { $data_x + $data_width }] $data_y [expr { $data_y + $data_height }] $pipeline_band]

foreach name $expected {
  $macro($name) setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows are cut one halo away from every macro, which is the macros' halo for
# cells. tapcell also puts a tap cell at both ends of each row piece as its
# end cap, but it can leave short pieces beside macros without taps, so a
# piece that has none gets one in its middle.
set tap_master $::env(TAP_CELL_NAME)
tapcell -distance $::env(TAP_DISTANCE_UM) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $tap_master } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set covered 0
  if { [dict exists $taps_by_row $row_y] } {
    foreach x [dict get $taps_by_row $row_y] {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    continue
  }
  set site [[$row getSite] getWidth]
  set sites [expr { ([$box xMax] - [$box xMin] - $tap_width) / $site }]
  set tap_x [expr { [$box xMin] + ($sites / 2) * $site }]
  set name "TAP_CHANNEL_$added"
  place_inst -name $name -cell $tap_master -location [list [um $tap_x] [um $row_y]] \
    -orientation [$row getOrient] -status FIRM
  incr added
}
utl::info FLW 908 "Added $added taps to row pieces that tapcell left bare."

# ----------------------------------------------------------------------------
# Scan flops and utilization
# ----------------------------------------------------------------------------
if { [info exists ::env(SCAN_SWAP_TCL)] && $::env(SCAN_SWAP_TCL) ne "" } {
  source $::env(SCAN_SWAP_TCL)
}

# Utilization is standard-cell area over the rows left after the macros and
# their halos are cut out; taps count as cells.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] }]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set scale [expr { double($dbu) * $dbu }]
utl::info FLW 909 [format "Utilization %.1f%%: cells %.0f um2 over %.0f um2 of rows." \
  [expr { 100.0 * $cell_area / $row_area }] [expr { $cell_area / $scale }] [expr { $row_area / $scale }]]
