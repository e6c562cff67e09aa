#!/usr/bin/env tclsh
# ============================================================================
# compare_pins.tcl
# Pins and outline of revision B against revision A
# ============================================================================

if { $argc != 2 } {
  puts stderr "usage: compare_pins.tcl REVISION_A.def REVISION_B.def"
  exit 2
}

# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
# Returns a dict with the die polygon (points) and, for each signal pin,
# its shapes as {layer x1 y1 x2 y2} in database units. Supply pins are
# left out, because their straps end at the core edge.
proc read_def { path } {
  set channel [open $path r]
  set area ""
  set section ""
  set units 1000
  set inside 0
  while { [gets $channel line] >= 0 } {
    if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] } {
      continue
    }
    if { [string match "DIEAREA*" $line] } {
      set area $line
    } elseif { [regexp {^PINS \d+ ;} $line] } {
      set inside 1
    } elseif { [string match "END PINS*" $line] } {
      break
    } elseif { $inside } {
      append section $line "\n"
    }
  }
  close $channel
  if { $area eq "" || $section eq "" } {
    error "$path: no DIEAREA or PINS section"
  }

  set points {}
  foreach {-> x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $area] {
    lappend points [list $x $y]
  }

  set pins [dict create]
  foreach body [regexp -all -inline {\s+- [^;]*;} $section] {
    regexp {^\s+- (\S+)} $body -> name
    if { [regexp {\+ USE (POWER|GROUND)} $body] } {
      continue
    }
    if { ![regexp {\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $body -> px py orient] } {
      dict set pins $name {}
      continue
    }
    set shapes {}
    foreach {-> layer x1 y1 x2 y2} [regexp -all -inline \
        {\+ LAYER (\S+)(?:\s+MASK \d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $body] {
      lappend shapes [concat $layer [place_rect $x1 $y1 $x2 $y2 $px $py $orient]]
    }
    dict set pins $name [lsort $shapes]
  }
  return [dict create points $points pins $pins units $units]
}

# A pin shape relative to its pin's place and orientation, made absolute
proc place_rect { x1 y1 x2 y2 px py orient } {
  set corners {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch -- $orient {
      N  { set u $x;           set v $y }
      S  { set u [expr {-$x}]; set v [expr {-$y}] }
      W  { set u [expr {-$y}]; set v $x }
      E  { set u $y;           set v [expr {-$x}] }
      FN { set u [expr {-$x}]; set v $y }
      FS { set u $x;           set v [expr {-$y}] }
      FW { set u $y;           set v $x }
      FE { set u [expr {-$y}]; set v [expr {-$x}] }
      default { error "orientation $orient" }
    }
    lappend corners [expr {$px + $u}] [expr {$py + $v}]
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc bounds { points } {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Edge of a pin of revision A: south, west, north or notch
proc edge_of { shapes die } {
  lassign $die left bottom right top
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if { $y1 <= $bottom } { return south }
    if { $x1 <= $left }   { return west }
    if { $y2 >= $top }    { return north }
  }
  return notch
}

set faults 0
proc fault { message } {
  global faults
  incr faults
  if { $faults <= 20 } {
    puts "FAIL $message"
  }
}

set a [read_def [lindex $argv 0]]
set b [read_def [lindex $argv 1]]
set die_a [bounds [dict get $a points]]
set die_b [bounds [dict get $b points]]
set strip [expr { [lindex $die_b 1] - [lindex $die_a 1] }]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The south edge moves up by the strip; every other vertex stays.
if { $strip <= 0 } {
  fault "the south edge did not move up ($strip)"
}
set expected {}
foreach point [dict get $a points] {
  lassign $point x y
  if { $y == [lindex $die_a 1] } {
    set y [expr { $y + $strip }]
  }
  lappend expected [list $x $y]
}
if { [lsort $expected] ne [lsort [dict get $b points]] } {
  fault "outline: expected [lsort $expected], found [lsort [dict get $b points]]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pins_a [dict get $a pins]
set pins_b [dict get $b pins]
foreach name [dict keys $pins_b] {
  if { ![dict exists $pins_a $name] } {
    fault "$name: pin of revision B only"
  }
}

set count [dict create north 0 west 0 notch 0 south 0]
set south {}
dict for {name shapes} $pins_a {
  if { ![dict exists $pins_b $name] } {
    fault "$name: missing in revision B"
    continue
  }
  if { ![llength $shapes] } {
    fault "$name: not placed in revision A"
    continue
  }
  set edge [edge_of $shapes $die_a]
  dict incr count $edge
  set found [dict get $pins_b $name]
  if { $edge ne "south" } {
    if { $found ne $shapes } {
      fault "$name ($edge): $shapes in revision A, $found in revision B"
    }
    continue
  }
  set moved {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    lappend moved [list $layer $x1 [expr {$y1 + $strip}] $x2 [expr {$y2 + $strip}]]
  }
  if { [lsort $moved] ne $found } {
    fault "$name (south): expected $moved, found $found"
  }
  lappend south [list [lindex $shapes 0 1] $name [lindex $found 0 1]]
}

# South order and spacing, read off revision B alone
set order_a {}
foreach item [lsort -integer -index 0 $south] {
  lappend order_a [lindex $item 1]
}
set order_b {}
set previous {}
set steps_a {}
set steps_b {}
foreach item [lsort -integer -index 2 $south] {
  lappend order_b [lindex $item 1]
}
foreach item [lsort -integer -index 0 $south] {
  lassign $item x_a name x_b
  if { $previous ne "" } {
    lappend steps_a [expr { $x_a - [lindex $previous 0] }]
    lappend steps_b [expr { $x_b - [lindex $previous 2] }]
  }
  set previous $item
}
if { $order_a ne $order_b } {
  fault "south pins: the order along the edge differs"
}
if { $steps_a ne $steps_b } {
  fault "south pins: the spacing along the edge differs"
}

puts [format "Pins compared: north %d, west %d, notch %d, south %d; strip %.3f um" \
  [dict get $count north] [dict get $count west] [dict get $count notch] [dict get $count south] \
  [expr { $strip / double([dict get $a units]) }]]
if { $faults } {
  puts "PIN COMPARISON FAIL: $faults faults"
  exit 1
}
puts "PIN COMPARISON PASS"
