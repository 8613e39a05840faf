# Register clock spread by clock gate

# Return the late clock arrival at a pin in a scene, in ps
proc late_clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
  return $late
}

# Return the clock gate whose branch holds a register clock pin, or "free"
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return free }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} { return [$inst getName] }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} { set input $other }
    }
    if {$input eq ""} { return free }
    set net [$input getNet]
  }
  return free
}

# Print the spread of the registers' late clock arrival in a scene, and the branches at its ends
# Registers are every edge-triggered cell but the SRAMs and the clock gates, spare flops included.
proc report_clock_spread {label {scene slow} {shown 6}} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "ICG*" [$master getName]]} continue
    set late [late_clock_arrival $pin $scene]
    if {$late eq ""} continue
    set branch [clock_branch [$inst findITerm CLK]]
    dict lappend arrivals $branch $late
  }
  set all [concat {*}[dict values $arrivals]]
  if {![llength $all]} { error "clock spread: no register clock arrival in scene $scene" }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "clock spread %s %s: %.1f ps, registers %d, late %.1f to %.1f ps, mean %.1f ps, branches %d" \
    $label $scene [expr {$high - $low}] [llength $all] $low $high $mean [dict size $arrivals]]
  set rows {}
  dict for {branch times} $arrivals {
    set branch_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $branch [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $branch_mean]
  }
  set rows [lsort -real -index 4 $rows]
  set count [llength $rows]
  for {set index 0} {$index < $count} {incr index} {
    if {$index >= $shown && $index < $count - $shown} continue
    lassign [lindex $rows $index] branch registers first last branch_mean
    puts [format "  branch %-40s registers %5d  late %.1f to %.1f ps, mean %.1f ps" $branch $registers $first $last $branch_mean]
  }
  return [list [expr {$high - $low}] $mean $rows]
}
