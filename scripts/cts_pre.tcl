# Before the clock tree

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

# Put each SRAM clock pin behind its buffer and a lead chain
# The tree builder balances the chain's input against the registers. The chain comes out
# once the tree stands (scripts/sram_clocks.tcl), so the SRAM runs ahead by its delay and
# no net of the tree changes. Hung on the tree afterwards instead, the SRAM buffers loaded
# trunk nets and delayed whole branches by up to 30 ps.
set ::sram_clock_pins {}
set ::sram_clock_cells {}
set ::sram_clock_nets {}
set ::sram_lead_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "SRAM $name has no clock" }
  lappend ::sram_clock_pins $name
  set location [outside_pin $inst $pin]
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins "$name/clk"] \
    -location $location -buffer_name sram_clock -net_name sram_clock]
  lappend ::sram_clock_cells [get_full_name $buffer]
  lappend ::sram_clock_nets [get_full_name [get_nets -of_objects [get_pins "$name/clk"]]]
  set load [get_pins -of_objects $buffer -filter "direction == input"]
  for {set stage 0} {$stage < $::env(SRAM_LEAD_STAGES)} {incr stage} {
    set lead [insert_buffer -buffer_cell $::env(SRAM_LEAD_CELL) -load_pins $load \
      -location $location -buffer_name sram_lead -net_name sram_lead]
    lappend ::sram_lead_cells [get_full_name $lead]
    set load [get_pins -of_objects $lead -filter "direction == input"]
  }
}

# Keep the tree builder off the SRAM buffers and their nets
set_dont_touch [get_cells [concat $::sram_clock_cells $::sram_lead_cells]]
set_dont_touch [get_nets $::sram_clock_nets]
puts "Clock tree: [llength $::sram_clock_pins] SRAM clocks behind [llength $::sram_lead_cells] lead buffers"

# Place each clock gate at the centre of the registers it drives
# A gate left where global placement put it can sit at the edge of its registers, so its
# branch is deeper than its neighbours' and the tree balances the gates only coarsely.
if {[info exists ::env(CLOCK_GATES_AT_REGISTERS)] && $::env(CLOCK_GATES_AT_REGISTERS)} {
  set block [ord::get_db_block]
  set moved 0
  set farthest 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    $inst setLocation $x $y
    incr moved
  }
  detailed_placement
  puts [format "Clock gates: %d placed at their registers' centre, farthest move %.1f um" $moved $farthest]
}
