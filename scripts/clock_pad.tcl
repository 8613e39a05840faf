# Clock spread padding

# Return the register clock pins of every leaf net, each with its late arrival at SS
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "ICG*" [$master getName]]} continue
    set late [late_clock_arrival $pin slow]
    if {$late eq ""} continue
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $pin $late]
  }
  return $leaves
}

# Return the latest arrival at SS over a list of pins
proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { late_clock_arrival $pin slow }]
}

# Return the clock input of the cell that drives a leaf net, as a timing pin
proc leaf_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match "ICG*" $master]} {
    set pin CLK
  } elseif {[regexp {^BUF} $master]} {
    set pin A
  } else {
    return ""
  }
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
}

# Put a pad in front of a pin and return it
# An empty name would have remove_buffers take every buffer, the tree's too.
proc insert_pad {cell input location name} {
  set pad [insert_buffer -buffer_cell $cell -load_pins $input -location $location \
    -buffer_name $name -net_name ${name}_net]
  if {[llength $pad] != 1 || [get_full_name $pad] eq ""} { error "clock pads: no pad inserted in front of [get_full_name $input]" }
  return $pad
}

# Pad the earliest leaves at their driver's clock input, and return how many
# The arrivals are read on the parasitics loaded when this is called. Each pad's own delay is
# timed on placement estimates, alone in front of the leaf, and the pad kept is the smallest
# of CLOCK_PAD_CELLS that closes the leaf's gap to the aim, or else the largest that keeps
# the leaf's latest register from passing the latest of all.
proc pad_early_leaves {aim prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[lmap item [concat {*}[dict values $leaves]] { lindex $item 1 }]]
  set floor [expr {$latest - $aim}]
  set chosen {}
  dict for {net items} $leaves {
    set times [lmap item $items { lindex $item 1 }]
    set first [tcl::mathfunc::min {*}$times]
    if {$first >= $floor} continue
    set input [leaf_input $net]
    if {[llength $input] != 1} continue
    set room [expr {$latest - [tcl::mathfunc::max {*}$times]}]
    lappend chosen [list $net $input [expr {$floor - $first}] $room [lmap item $items { lindex $item 0 }]]
  }

  # Time each pad alone on placement estimates
  estimate_parasitics -placement
  set index 0
  set pads {}
  foreach item $chosen {
    lassign $item net input need room pins
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set before [latest_arrival $pins]
    set choice ""
    foreach cell $::env(CLOCK_PAD_CELLS) {
      set pad [insert_pad $cell $input $location ${prefix}_trial]
      estimate_parasitics -placement
      set delay [expr {[latest_arrival $pins] - $before}]
      remove_buffers $pad
      estimate_parasitics -placement
      if {$delay > $room} break
      set choice $cell
      if {$delay >= $need} break
    }
    if {$choice eq ""} continue
    lappend pads [list $choice $input $location]
  }

  # Keep the pads chosen
  foreach item $pads {
    lassign $item cell input location
    insert_pad $cell $input $location ${prefix}_$index
    incr index
  }
  puts [format "Clock pads: %d of %d early leaves padded, aiming within %.1f ps of the latest register at %.1f ps" \
    [llength $pads] [llength $chosen] $aim $latest]
  return [llength $pads]
}
