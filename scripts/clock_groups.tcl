# Clock gates of linked stages

# Return the register whose output reaches a pin through buffers and inverters alone, or ""
proc launching_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && ![string match "ICG*" $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getSigType] eq "SIGNAL"} { set input $other }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Return the clock gates as a dict of gate name to the names of their registers
proc gate_registers {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "ICG*" [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set gate [clock_branch $clock]
    if {$gate eq "free"} continue
    dict lappend gates $gate [$inst getName]
  }
  return $gates
}

# Put the clock gates of linked stages on one clock net, and return how many moved
# Registers of consecutive pipeline stages behind their own gates meet hold only with the
# pessimism of the tree taken back. Where the gates split at the root, the launch is timed
# early and the capture late over the whole tree, and each shift link wants a hold buffer.
# Gates within reach of each other whose registers share at least min_links direct links,
# and whose clock pins the tree reaches within spread of each other at SS, go onto the clock
# net of the earliest of them, so that only their own branches differ.
proc group_linked_gates {min_links reach spread} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [gate_registers]
  set owner {}
  dict for {gate registers} $gates {
    foreach name $registers { dict set owner $name $gate }
  }

  # Count direct links between the registers of two gates
  set links {}
  dict for {gate registers} $gates {
    foreach name $registers {
      set data [[$block findInst $name] findITerm D]
      if {$data eq "NULL"} continue
      set source [launching_register $data]
      if {$source eq "" || ![dict exists $owner [$source getName]]} continue
      set other [dict get $owner [$source getName]]
      if {$other eq $gate} continue
      set pair [lsort [list $gate $other]]
      dict incr links $pair
    }
  }

  # Join linked gates within reach into groups
  set group {}
  set arrivals {}
  dict for {gate registers} $gates {
    dict set group $gate $gate
    dict set arrivals $gate [late_clock_arrival [get_pins "$gate/CLK"] slow]
  }
  proc find_group {groupVar gate} {
    upvar $groupVar group
    while {[dict get $group $gate] ne $gate} { set gate [dict get $group $gate] }
    return $gate
  }
  dict for {pair count} $links {
    if {$count < $min_links} continue
    lassign $pair first second
    lassign [[$block findInst $first] getLocation] x1 y1
    lassign [[$block findInst $second] getLocation] x2 y2
    set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
    if {$distance > $reach} continue
    if {abs([dict get $arrivals $first] - [dict get $arrivals $second]) > $spread} continue
    set a [find_group group $first]
    set b [find_group group $second]
    if {$a ne $b} { dict set group $b $a }
  }
  set members {}
  dict for {gate registers} $gates { dict lappend members [find_group group $gate] $gate }

  # Move every gate of a group onto the clock net of its earliest
  set moved 0
  dict for {root list} $members {
    if {[llength $list] < 2} continue
    set times [dict filter $arrivals script {gate time} { expr {$gate in $list} }]
    set earliest [lindex [lsort -real -stride 2 -index 1 $times] 0]
    set first [dict get $arrivals $earliest]
    set net [[[$block findInst $earliest] findITerm CLK] getNet]
    foreach gate $list {
      if {$gate eq $earliest || [dict get $arrivals $gate] - $first > $spread} continue
      set clock [[$block findInst $gate] findITerm CLK]
      set old [$clock getNet]
      if {$old eq $net} continue
      $clock disconnect
      $clock connect $net
      incr moved
      drop_unloaded_drivers $old
    }
    set driver [size_group_driver $net [get_pins "$earliest/CLK"] $first]
    puts [format "Clock gate group: %s on %s (%s), %d gates, arrivals %s" $earliest [$net getName] \
      $driver [llength $list] [join [lmap {gate time} $times { format %.1f $time }] " "]]
  }
  return $moved
}

# Remove the buffers of a clock net that no longer drives anything, up the tree
proc drop_unloaded_drivers {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} return
    set input [$inst findITerm A]
    set upper [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Size the driver of a group's net for its new loads, and return the cell kept
# The group's first gate should see the clock as it did before its net took the other gates.
# Of its own cell and CLOCK_GROUP_DRIVERS, each timed on placement estimates, the one that
# comes nearest to that arrival stays.
proc size_group_driver {net pin aim} {
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  set best [[$inst getMaster] getName]
  estimate_parasitics -placement
  set gap [expr {abs([late_clock_arrival $pin slow] - $aim)}]
  foreach cell $::env(CLOCK_GROUP_DRIVERS) {
    replace_cell $name $cell
    estimate_parasitics -placement
    set offset [expr {abs([late_clock_arrival $pin slow] - $aim)}]
    if {$offset < $gap} {
      set best $cell
      set gap $offset
    }
  }
  replace_cell $name $best
  return $best
}
