# Scan chain order by clock arrival

# Return the early and late clock arrival at a pin at the fast corner
proc fast_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Return the flop or port that drives a net, through buffers and inverters
proc scan_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} { error "net [$net getName] has no driver" }
      return [lindex $ports 0]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match "$::env(SCAN_FLOP_MASTER)*" [$master getName]]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      error "net [$net getName] comes from [$inst getName] ([$master getName]), not from a scan flop"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# Return the distance between two points in um
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Return the hold margin of a link before the flops' own delays, and the number of tree cells
# that its two clock paths share: the launching flop's early clock, less the capturing flop's
# late clock, plus the pessimism that the shared part of the tree gives back
proc link_margin {launch capture} {
  upvar #0 ::scan_order_credit credit
  set common 0.0
  set shared 0
  foreach a [lindex $launch 3] b [lindex $capture 3] {
    if {$a ne $b} break
    set common [dict get $credit $a]
    incr shared
  }
  list [expr {[lindex $launch 1] - [lindex $capture 2] + $common}] $shared
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window $::env(SCAN_ORDER_WINDOW)
set needed [expr {-$::env(SCAN_ORDER_SKEW)}]

# Find each flop's place in its chain
set next {}
foreach inst [$block getInsts] {
  if {![string match "$::env(SCAN_FLOP_MASTER)*" [[$inst getMaster] getName]]} continue
  dict set next [scan_source [[$inst findITerm SI] getNet]] $inst
}

# Trace the tree from the clock port
# Each buffer and gate gets its chain of drivers, and the difference between its late and
# early arrival, which a path through it gets back as common-path pessimism.
set ::scan_order_credit {}
set ancestors {}
set queue [list [list [[$block findBTerm clk] getNet] {}]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net above
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|ICG)} $master]} continue
    if {[string match "ICG*" $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
    set name [$inst getName]
    set path [concat $above [list $name]]
    dict set ancestors $name $path
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [fast_clock_arrival [get_pins "$name/[[$output getMTerm] getName]"]] early late
      dict set ::scan_order_credit $name [expr {$late - $early}]
      lappend queue [list [$output getNet] $path]
    }
  }
}

# Order each chain anew
# From the scan_in pin, each step takes a leaf of the tree that the last flop can launch into
# with the margin: one that shares the most of its clock path, the earliest of those, and
# the nearest among leaves within the window of that. A gated branch is thus walked from its
# earliest leaf to its latest, and the next one entered at its earliest. Where no leaf has
# the margin, the one nearest to it goes next.
set moved 0
set short 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set members {}
  set item $scan_in
  while {[dict exists $next $item]} {
    set item [dict get $next $item]
    lappend members $item
  }
  set gate [$block findInst "scan_out_gate_$chain"]
  set last_net [[$gate findITerm A] getNet]
  if {![llength $members] || [scan_source $last_net] ne [lindex $members end]} {
    error "chain $chain does not run from scan_in\[$chain\] to scan_out_gate_$chain"
  }

  # Group the flops by the buffer that drives their clock
  set leaves {}
  foreach inst $members {
    set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![dict exists $ancestors [$leaf getName]]} { error "[$inst getName] is clocked off the tree" }
    lassign [$inst getLocation] x y
    set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lassign [fast_clock_arrival [get_pins "[$inst getName]/CLK"]] early late
    dict lappend leaves [$leaf getName] [list $inst $early $late [dict get $ancestors [$leaf getName]] $place]
  }

  # Keep each leaf's earliest launch and latest capture, and its centre
  set groups {}
  dict for {leaf items} $leaves {
    set early [tcl::mathfunc::min {*}[lmap item $items { lindex $item 1 }]]
    set late [tcl::mathfunc::max {*}[lmap item $items { lindex $item 2 }]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 4 0 }]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 4 1 }]] / [llength $items]}]
    set probe [list $leaf $early $late [lindex $items 0 3] [list $x $y]]
    lappend groups [list $probe $items]
  }
  set groups [lsort -real -index {0 2} $groups]

  # Walk the leaves from the scan_in pin
  set box [[lindex [$scan_in getBPins] 0] getBBox]
  set here [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set order {}
  set last {}
  while {[llength $groups]} {
    set best 0
    if {[llength $last]} {
      set ranked {}
      set index 0
      foreach group $groups {
        lassign [link_margin $last [lindex $group 0]] margin shared
        lappend ranked [list $index $margin $shared [lindex $group 0 2]]
        incr index
      }
      set feasible [lmap item $ranked { if {[lindex $item 1] < $needed} continue; set item }]
      if {[llength $feasible]} {
        set deepest [tcl::mathfunc::max {*}[lmap item $feasible { lindex $item 2 }]]
        set feasible [lmap item $feasible { if {[lindex $item 2] < $deepest} continue; set item }]
        set earliest [tcl::mathfunc::min {*}[lmap item $feasible { lindex $item 3 }]]
        set best_distance 1e30
        foreach item $feasible {
          if {[lindex $item 3] > $earliest + $window} continue
          set gap [distance $here [lindex $groups [lindex $item 0] 0 4]]
          if {$gap < $best_distance} {
            set best [lindex $item 0]
            set best_distance $gap
          }
        }
      } else {
        set best [lindex [lsort -real -decreasing -index 1 $ranked] 0 0]
        incr short
      }
    }
    set items [lindex $groups $best 1]
    set groups [lreplace $groups $best $best]
    while {[llength $items]} {
      set nearest 0
      set nearest_distance 1e30
      for {set index 0} {$index < [llength $items]} {incr index} {
        set gap [distance $here [lindex $items $index 4]]
        if {$gap < $nearest_distance} {
          set nearest $index
          set nearest_distance $gap
        }
      }
      set last [lindex $items $nearest]
      lappend order [lindex $last 0]
      set here [lindex $last 4]
      set items [lreplace $items $nearest $nearest]
    }
  }

  # Relink the chain in the new order
  # Each scan input joins the launching flop's own output net, so buffers that repair put
  # on the old links can go.
  set first_net [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $members { [$inst findITerm SI] disconnect }
  set previous $first_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $gate setDoNotTouch 0
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $previous
  $gate setDoNotTouch 1
  foreach old $members new $order {
    if {$old ne $new} { incr moved }
  }
}

# Remove buffers and inverters that now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set loads 0
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set output_net [$iterm getNet]
      set loads [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
    }
    if {$output_net eq "NULL" || $loads > 0} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    set again 1
  }
}
puts "Scan order: [dict size $next] flops in $::env(SCAN_CHAINS) chains, $moved moved,\
  $short links short of the margin, $removed buffers freed"
