# ============================================================================
# reroute.tcl
# Wires of nets whose connections or cells changed
# ============================================================================

# Each signal net is described by its ports and by the pins, places and
# orientations of its cells. A net whose description changes across an
# edit loses its wire, so the router takes it up again.
proc net_descriptions { } {
  set descriptions [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend items "[$bterm getName] [[$bterm getBBox] ll]"
    }
    dict set descriptions [$net getName] [lsort $items]
  }
  return $descriptions
}

proc destroy_changed_wires { before } {
  set after [net_descriptions]
  set count 0
  dict for {name items} $after {
    if { [dict exists $before $name] && [dict get $before $name] eq $items } {
      continue
    }
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  utl::info FLW 930 "$count changed nets lost their wires."
  return $count
}
