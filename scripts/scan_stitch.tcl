# Scan chain stitching

# Split a list into parts that differ by one item at most
proc split_even {items parts} {
  set count [llength $items]
  set groups {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend groups [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

# Collect the placed scan flops
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match "$::env(SCAN_FLOP_MASTER)*" [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set chains $::env(SCAN_CHAINS)

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# Take scan_en behind its port buffer
# Placement has buffered the ports by now; a gate on the port's own net would meet the pin
# unbuffered, which sign-off's electrical check fails in mode capture, where scan_en switches.
set port_buffer [$scan_enable getITerms]
if {[llength $port_buffer] != 1 || ![string match "BUF*" [[[[lindex $port_buffer 0] getInst] getMaster] getName]]} {
  error "scan_en drives [llength $port_buffer] pins, not its port buffer alone"
}
set scan_enable [[[[lindex $port_buffer 0] getInst] findITerm Y] getNet]
if {[llength $flops] < $chains} { error "only [llength $flops] scan flops for $chains chains" }

# Order each chain
# Chain k takes the k-th column of flops from the west, as its pins do, and runs up and down
# four strips of it, so that it starts and ends at the south edge.
set columns 4
set chain 0
foreach group [split_even [lsort -integer -index 0 $flops] $chains] {
  set order {}
  set column 0
  foreach strip [split_even [lsort -integer -index 0 $group] $columns] {
    if {$column % 2} {
      lappend order {*}[lsort -integer -decreasing -index 1 $strip]
    } else {
      lappend order {*}[lsort -integer -index 1 $strip]
    }
    incr column
  }

  # Enter from scan_in through a buffer of its own, placed at the pin
  # The port reads nothing before stitching, so the flow gave it no input buffer.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  # Link the flops
  # The scan flop has only QN, so every link inverts.
  set link 0
  foreach item $order {
    set inst [lindex $item 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$link"]
      $output connect $previous
    }
    incr link
  }

  # Leave on scan_out
  # The RTL ties scan_out low; its tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match "TIE*" [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
      }
    }
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  # Gate scan_out with scan_en and drive it through a buffer of its own, placed at the pin
  # In functional mode the port then stays at 0, as the RTL ties it, instead of showing a
  # datapath flop that reset leaves unknown; the buffer keeps logic off the port.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  foreach cell [list $gate $buffer] {
    $cell setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
  }
  puts "Scan chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"
  incr chain
}
