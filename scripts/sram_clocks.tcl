# SRAM clocks on the register tree

# Return the clock arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Return the point 2 um outside the macro edge nearest to one of its pins, in um
proc outside_pin {inst pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [$pin getAvgXY] found x y
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set step [expr {2 * $dbu}]
  switch $side {
    0 { set x [expr {[$box xMin] - $step}] }
    1 { set x [expr {[$box xMax] + $step}] }
    2 { set y [expr {[$box yMin] - $step}] }
    3 { set y [expr {[$box yMax] + $step}] }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
estimate_parasitics -placement

# Collect the nets of the tree that no clock gate has passed, with their arrivals
set tree_nets {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    lappend tree_nets [list $net [clock_arrival $pin] $x $y]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isCore]} continue
    if {![string match "BUF*" [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
puts "SRAM clocks: [llength $tree_nets] nets of the ungated tree"

# Return the tree net whose arrival is nearest to a wanted one, a little weight on distance,
# leaving out the nets already tried
proc nearest_net {tree_nets want x y tried} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ranked {}
  foreach item $tree_nets {
    lassign $item net arrival net_x net_y
    if {$net in $tried} continue
    set distance [expr {abs($net_x / $dbu - $x) + abs($net_y / $dbu - $y)}]
    lappend ranked [list [expr {abs($arrival - $want) + 0.05 * $distance}] $net $arrival]
  }
  return [lrange [lindex [lsort -real -index 0 $ranked] 0] 1 2]
}

# Hang each SRAM on the tree net that clocks it SRAM_CLOCK_LEAD ahead of its launching registers
# Each try measures the arrival at the SRAM and moves the buffer's input to the net that the
# remaining error points to; the best of four tries stays.
foreach name $::sram_clock_pins {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]

  # Average the clock arrival at the registers that launch into the SRAM
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set launch {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[string first / [get_full_name $start]] < 0} continue
    set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$register eq "NULL" || [[$register getMaster] isBlock]} continue
    if {[[$register getMaster] isSequential]} { dict set launch [get_full_name $start] $start }
  }
  if {![dict size $launch]} { error "no registers launch into $name" }
  set sum 0.0
  dict for {pin_name pin} $launch { set sum [expr {$sum + [clock_arrival $pin]}] }
  set aim [expr {$sum / [dict size $launch] - $lead}]

  # Buffer the SRAM clock pin from a net about 20 ps ahead of the aim
  lassign [outside_pin $inst $clock_pin] x y
  lassign [nearest_net $tree_nets [expr {$aim - 20}] $x $y {}] net net_arrival
  $clock_pin connect $net
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins "$name/clk"] \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$iterm isInputSignal]} { set buffer_input $iterm }
  }
  estimate_parasitics -placement
  set arrival [clock_arrival [get_pins "$name/clk"]]
  set best [list $net $arrival]
  set tried [list $net]

  # Move the buffer's input while that brings the SRAM nearer to the aim
  for {set try 1} {$try < 4 && abs([lindex $best 1] - $aim) > 5} {incr try} {
    lassign [nearest_net $tree_nets [expr {$net_arrival + $aim - $arrival}] $x $y $tried] net net_arrival
    lappend tried $net
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins "$name/clk"]]
    if {abs($arrival - $aim) < abs([lindex $best 1] - $aim)} { set best [list $net $arrival] }
  }
  if {[lindex $best 0] ne $net} {
    $buffer_input disconnect
    $buffer_input connect [lindex $best 0]
    estimate_parasitics -placement
  }
  set arrival [clock_arrival [get_pins "$name/clk"]]
  puts [format "SRAM clocks: %-24s at %6.1f ps, registers at %6.1f ps (%d), lead %5.1f ps" \
    $name $arrival [expr {$aim + $lead}] [dict size $launch] [expr {$aim + $lead - $arrival}]]
}
