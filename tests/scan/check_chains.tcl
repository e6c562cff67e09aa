# ============================================================================
# check_chains.tcl
# Scan chain file against the stitched netlist
# ============================================================================
# tclsh tests/scan/check_chains.tcl NETLIST CHAIN_FILE

set config_chain 15
set chains       16
set failures     {}

proc fail {message} {
  lappend ::failures $message
  puts "error: $message"
}

proc plain_name {name} {
  return [string map {\\ {}} [string trim $name]]
}

# ----------------------------------------------------------------------------
# Netlist: cell and pins of every instance, the driver of every net
# ----------------------------------------------------------------------------
lassign $argv netlist_path chain_path
set netlist [open $netlist_path r]
set text [read $netlist]
close $netlist

set cell_of   [dict create]
set pins_of   [dict create]
set driver_of [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    dict set driver_of [plain_name $target] [list assign [plain_name $source]]
    continue
  }
  if {![regexp {^(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
    continue
  }
  set name [plain_name $name]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [plain_name $net]
  }
  dict set cell_of $name $cell
  dict set pins_of $name $pins
  foreach pin {Y GCLK QN Q} {
    if {[dict exists $pins $pin]} {
      dict set driver_of [dict get $pins $pin] [list $name $pin]
    }
  }
}
unset text

# Follows a net back through buffers and inverters. Returns the source (a
# port or an instance pin) and the number of inversions on the way.
proc trace_back {net} {
  set inversions 0
  while {[dict exists $::driver_of $net]} {
    lassign [dict get $::driver_of $net] name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set cell [dict get $::cell_of $name]
    set pins [dict get $::pins_of $name]
    if {[regexp {^(BUF|HB)} $cell]} {
      set net [dict get $pins A]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set net [dict get $pins A]
      incr inversions
    } elseif {[regexp {^ICG} $cell] && $pin eq "GCLK"} {
      set net [dict get $pins CLK]
    } else {
      return [list "$name/$pin" $inversions]
    }
  }
  return [list $net $inversions]
}

set scan_flops {}
set other_flops {}
dict for {name cell} $cell_of {
  if {[string match SDF* $cell]} {
    lappend scan_flops $name
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $cell]} {
    lappend other_flops $name
  }
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
set chain_file [open $chain_path r]
set member [dict create]
for {set k 0} {$k < $chains} {incr k} {
  set order($k) {}
}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name
  set name [plain_name $name]
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chains} {
    fail "bad chain number in line: $line"
    continue
  }
  if {[dict exists $member $name]} {
    fail "$name is listed twice"
  }
  dict set member $name $chain
  lappend order($chain) [list $position $name]
}
close $chain_file

# Every scan flop once, in unbroken positions
foreach name $scan_flops {
  if {![dict exists $member $name]} {
    fail "scan flop $name is in no chain"
  }
}
dict for {name chain} $member {
  if {![dict exists $cell_of $name]} {
    fail "chain $chain lists $name, which the netlist lacks"
  } elseif {![string match SDF* [dict get $cell_of $name]]} {
    fail "chain $chain lists $name, a [dict get $cell_of $name] without scan input"
  }
}
for {set k 0} {$k < $chains} {incr k} {
  set order($k) [lsort -integer -index 0 $order($k)]
  set expected 0
  foreach entry $order($k) {
    if {[lindex $entry 0] != $expected} {
      fail "chain $k has position [lindex $entry 0] where $expected was expected"
      break
    }
    incr expected
  }
}

# ----------------------------------------------------------------------------
# Stitching, clocks and reset synchronizers
# ----------------------------------------------------------------------------
set stitch_errors 0
for {set k 0} {$k < $chains} {incr k} {
  set previous "scan_in\[$k\]"
  set clocks($k) {}
  foreach entry $order($k) {
    set name [lindex $entry 1]
    if {![dict exists $cell_of $name] || ![string match SDF* [dict get $cell_of $name]]} {
      continue
    }
    set pins [dict get $pins_of $name]
    lassign [trace_back [dict get $pins SI]] source inversions
    if {$source ne $previous && $stitch_errors < 10} {
      fail "chain $k: SI of $name comes from $source, not $previous"
      incr stitch_errors
    }
    # Repair may buffer a shift path with a pair of inverters, which keeps
    # the polarity that the simulation expects; an odd count would not.
    if {$inversions % 2 != 0} {
      fail "chain $k: $inversions inversions before $name"
    }
    set clock [lindex [trace_back [dict get $pins CLK]] 0]
    dict incr clocks($k) $clock
    set previous "$name/QN"
  }
  lassign [trace_back "scan_out\[$k\]"] source inversions
  if {$source ne $previous} {
    fail "chain $k: scan_out comes from $source, not $previous"
  }
}

# Chain 15 is the configuration clock's alone, the others the core clock's
for {set k 0} {$k < $chains} {incr k} {
  set wanted [expr {$k == $config_chain ? "cfg_clk" : "clk"}]
  dict for {clock count} $clocks($k) {
    if {$clock ne $wanted} {
      fail "chain $k: $count of its flops are clocked from $clock"
    }
  }
}

# The synchronizers stay out of every chain and keep plain flops
set synchronizers 0
dict for {name cell} $cell_of {
  if {[string match *reset_sync* $name]} {
    incr synchronizers
    if {[dict exists $member $name]} {
      fail "reset synchronizer flop $name is in chain [dict get $member $name]"
    }
    if {[string match SDF* $cell]} {
      fail "reset synchronizer flop $name is a scan cell ($cell)"
    }
  }
}
if {$synchronizers == 0} {
  fail "no reset synchronizer flop found by the name reset_sync"
}

# ----------------------------------------------------------------------------
# Lengths and verdict
# ----------------------------------------------------------------------------
set core_lengths {}
puts "chain  length  clock"
for {set k 0} {$k < $chains} {incr k} {
  set length [llength $order($k)]
  if {$k != $config_chain} {
    lappend core_lengths $length
  }
  puts [format "%5d  %6d  %s" $k $length [join [dict keys $clocks($k)] ","]]
}
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest  [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1} {
  fail "core clock chains range from $shortest to $longest flops"
}
puts "scan flops [llength $scan_flops], unscanned flops [llength $other_flops]\
      ([llength [lsearch -all -inline $other_flops *reset_sync*]] in reset synchronizers)"
foreach name $other_flops {
  if {![string match *reset_sync* $name]} {
    fail "flop $name has no scan input"
  }
}

if {[llength $failures] != 0} {
  puts "SCAN CHAINS FAIL: [llength $failures] errors"
  exit 1
}
puts "SCAN CHAINS PASS: $chains chains, core chains of $shortest to $longest flops,\
      chain $config_chain of [llength $order($config_chain)]"
