# Read back the hand-off views

# Run a command, and stop on any warning or error that it prints
# Physical cells (taps, fill and decap) have no timing, so the link may say so of them alone.
proc quietly {label command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$failed} { error "$label: $message" }
  set warnings {}
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $text] {
    if {[regexp {\[WARNING ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL" && [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    }
    # A mode that holds the test enable at 1 holds each clock gate's SE at 0, which the timer notes.
    if {[regexp {\[WARNING STA-1521\] propagated logic value 1 differs from constraint value of 0 on pin (\S+)/SE\.$} \
          $line -> name]} {
      set cell [get_cells -quiet $name]
      if {[llength $cell] && [string match "ICG*" [get_property $cell ref_name]]} continue
    }
    lappend warnings $line
  }
  if {[llength $warnings]} { error "$label: [llength $warnings] warnings, the first: [lindex $warnings 0]" }
}

# Return a box as {layer xl yl xh yh} in um
proc box_text {box dbu} {
  set values [list [[$box getTechLayer] getName]]
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {double($value) / $dbu}]]
  }
  return $values
}

# Return 1 where two boxes on one layer overlap by more than a line
proc overlap {a b} {
  lassign $a layer_a xl_a yl_a xh_a yh_a
  lassign $b layer_b xl_b yl_b xh_b yh_b
  expr {$layer_a eq $layer_b && $xl_a < $xh_b && $xl_b < $xh_a && $yl_a < $yh_b && $yl_b < $yh_a}
}

# Return the worst path of each kind on one side, each as {slack start end} in ps
# As at sign-off, each end counts with its worst path. A path in starts at an input and ends inside,
# a path out starts inside and ends at an output, and a path through runs from an input to an output.
proc port_slacks {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -sort_by_slack] {
    set start [[[$end path] start_path] pin]
    set stop [$end pin]
    set from_input [expr {[$start is_top_level_port] && [sta::pin_direction $start] eq "input"}]
    set to_output [expr {[$stop is_top_level_port] && [sta::pin_direction $stop] eq "output"}]
    if {!$from_input && !$to_output} continue
    set kind [expr {$from_input && $to_output ? "through" : $from_input ? "in" : "out"}]
    if {[dict exists $found $kind]} continue
    dict set found $kind [list [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name $stop]]
    if {[dict size $found] == 3} break
  }
  return $found
}

# Return the worst of the paths of every kind
proc worse {paths} {
  lindex [lsort -real -index 0 [dict values $paths]] 0
}

# Read an SDC, check that it constrains every end, and report its worst slacks
# Recovery, removal and gating checks are timed, as at sign-off.
proc read_constraints {sdc} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  quietly "sdc" {
    read_sdc $sdc
    set setup [port_slacks max]
    set hold [port_slacks min]
  }
  with_output_to_variable problems { check_setup -verbose }
  if {[string trim $problems] ne ""} {
    error "sdc: $sdc leaves the design under-constrained: [lindex [split [string trim $problems] \n] 0]"
  }
  puts [format "sdc: %s read, every end constrained, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [file tail $sdc] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {![dict size $setup] || ![dict size $hold]} { error "ports: $sdc times no port path" }
  puts [format "ports: %s setup %.2f ps from %s to %s, hold %.2f ps from %s to %s" [file tail $sdc] \
    {*}[worse $setup] {*}[worse $hold]]
  set kinds {}
  foreach kind {in out through} {
    foreach {label paths} [list setup $setup hold $hold] {
      if {[dict exists $paths $kind]} {
        lappend kinds "$kind $label [format %.2f [lindex [dict get $paths $kind] 0]] ps"
      } else {
        lappend kinds "$kind $label none"
      }
    }
  }
  puts "ports by kind: [file tail $sdc] [join $kinds {, }]"
}

set design $::env(HANDOFF_DESIGN)

if {$::env(HANDOFF_READ) eq "views"} {
  # Read the abstract
  read_lef $::env(HANDOFF_TECH_LEF)
  quietly "abstract" { read_lef $::env(HANDOFF_LEF) }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || ![$master isBlock]} { error "abstract: no block $design in $::env(HANDOFF_LEF)" }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [format %.3f [expr {double([$master getWidth]) / $dbu}]]
  set height [format %.3f [expr {double([$master getHeight]) / $dbu}]]

  # Compare every pin shape with the layout's
  set layout [split [string trim [read [set channel [open $::env(HANDOFF_PINS)]]][close $channel]] "\n"]
  lassign [lindex $layout 0] word die_width die_height
  if {$word ne "die" || $die_width != $width || $die_height != $height} {
    error "abstract: size $width x $height um, layout [lrange [lindex $layout 0] 1 2]"
  }
  set expected [lsort [lrange $layout 1 end]]
  set found {}
  set pins {}
  set signals {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [box_text $box $dbu]
        lappend found [join [list [$mterm getName] {*}$shape] "\t"]
        lappend pins $shape
        dict lappend shapes [$mterm getName] $shape
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend signals [$mterm getName]
  }
  set found [lsort $found]
  if {$found ne $expected} {
    set missing [lmap line $expected { if {$line in $found} continue; set line }]
    set extra [lmap line $found { if {$line in $expected} continue; set line }]
    error "abstract: pins differ from the layout, [llength $missing] shapes missing ([lindex $missing 0]), [llength $extra] extra ([lindex $extra 0])"
  }

  # Report the pins of each side and layer
  set sides {}
  foreach name $signals {
    foreach shape [dict get $shapes $name] {
      lassign $shape layer xl yl xh yh
      set side [expr {$xl == 0 ? "west" : $xh == $width ? "east" : $yl == 0 ? "south" : $yh == $height ? "north" : "inside"}]
      if {$side eq "inside"} { error "abstract: pin $name lies inside the block" }
      dict incr sides "$side $layer"
    }
  }
  set summary [join [lmap {key count} $sides { string cat $key " " $count }] ", "]
  puts "abstract: $width x $height um, [llength $signals] signal pins ($summary), every shape as in the layout"

  # Check that each supply pin reaches the north and south edges on M9
  foreach name {VDD VSS} {
    if {![dict exists $shapes $name]} { error "abstract: no supply pin $name" }
    set south {}
    set north {}
    foreach shape [dict get $shapes $name] {
      lassign $shape layer xl yl xh yh
      if {$layer ne "M9"} continue
      if {$yl == 0} { lappend south "$xl $xh" }
      if {$yh == $height} { lappend north "$xl $xh" }
    }
    set south [llength [lsort -unique $south]]
    set north [llength [lsort -unique $north]]
    if {!$south || !$north} { error "abstract: $name has $south M9 pins on the south edge and $north on the north edge" }
    puts "abstract: $name on M9 at $south straps on the south edge and $north on the north edge"
  }

  # Check that M1 to M9 are blocked outside the pins, and nowhere on them
  set blocked {}
  foreach box [$master getObstructions] {
    set shape [box_text $box $dbu]
    dict incr blocked [lindex $shape 0]
    foreach pin $pins {
      if {[overlap $shape $pin]} { error "abstract: obstruction $shape covers pin shape $pin" }
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $blocked $layer]} { error "abstract: no obstruction on $layer" }
  }
  puts "abstract: obstructions on [join [lsort [dict keys $blocked]]], none over a pin"

  # Read each timing model and match its pins and area with the abstract
  foreach liberty $::env(HANDOFF_LIBERTY) {
    quietly "liberty" { read_liberty $liberty }
    set library [sta::find_liberty [file rootname [file tail $liberty]]]
    if {$library eq "NULL"} { error "liberty: no library [file rootname [file tail $liberty]] in $liberty" }
    set cell [$library find_liberty_cell $design]
    if {$cell eq "NULL"} { error "liberty: no cell $design in $liberty" }
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} continue
      if {![$port is_bus]} {
        lappend ports [$port name]
        continue
      }
      set members [$port member_iterator]
      while {[$members has_next]} { lappend ports [[$members next] name] }
      $members finish
    }
    $iterator finish
    if {[lsort $ports] ne [lsort $signals]} {
      error "liberty: [llength $ports] pins in $liberty, [llength $signals] in the abstract"
    }
    set area [get_property [get_lib_cells [$library name]/$design] area]
    if {abs($area - $width * $height) > 0.01} { error "liberty: area $area um2, outline [expr {$width * $height}] um2" }
    puts [format "liberty: %s, library %s, cell %s, %d pins as in the abstract, area %.2f um2" \
      [file tail $liberty] [$library name] $design [llength $ports] $area]
  }
} elseif {$::env(HANDOFF_READ) eq "netlist"} {
  # Link the netlist against the kit
  foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
  foreach liberty $::env(HANDOFF_LIBERTY) { read_liberty $liberty }
  quietly "netlist" {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $design
  }
  set block [ord::get_db_block]
  puts "netlist: [file tail $::env(HANDOFF_NETLIST)] linked, [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports"

  # Read the parasitics onto it
  if {[info exists ::env(HANDOFF_SPEF)]} {
    quietly "spef" { read_spef $::env(HANDOFF_SPEF) }

    # Accept only drivers of nets without loads as unannotated
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} { set count 0 }
    set open 0
    foreach {match name} [regexp -all -inline -line {^\s+(\S+)\s*$} $report] {
      set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
        error "spef: $name drives a net without parasitics"
      }
      incr open
    }
    if {$open != $count} { error "spef: $count unannotated drivers, $open of them read" }
    puts "spef: [file tail $::env(HANDOFF_SPEF)] read, every loaded net annotated, $open drivers without load"
  }

  # Read each SDC, with nothing left unmatched
  foreach sdc $::env(HANDOFF_SDC) { read_constraints $sdc }
} elseif {$::env(HANDOFF_READ) eq "model"} {
  # Load the kit, the abstract and the model
  foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
  foreach liberty $::env(HANDOFF_LIBERTY) { read_liberty $liberty }
  quietly "model" { read_liberty $::env(HANDOFF_MODEL) }
  set library [sta::find_liberty [file rootname [file tail $::env(HANDOFF_MODEL)]]]
  set cell [$library find_liberty_cell $design]

  # Write a parent that holds the block alone, with each pin wired to a port of its name
  set declarations {}
  set names {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set direction [expr {[sta::liberty_port_direction $port] eq "input" ? "input" : "output"}]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} { regexp {\[(\d+)\]$} [[$members next] name] -> bit; lappend bits $bit }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range[$port name];"
    lappend names [$port name]
  }
  $ports finish
  set parent ${design}_parent
  set channel [open $::env(HANDOFF_PARENT) w]
  puts $channel "module $parent ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_$design ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  quietly "model" {
    read_verilog $::env(HANDOFF_PARENT)
    link_design $parent
  }

  # Leave out the commands that name the block's inner pins, which the model does not have
  set text [read [set channel [open $::env(HANDOFF_SDC)]]][close $channel]
  set kept ""
  set command ""
  set dropped 0
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[string first {[get_pins} $command] >= 0} {
      incr dropped
    } else {
      append kept $command
    }
    set command ""
  }
  set sdc [file rootname $::env(HANDOFF_PARENT)]_[file tail $::env(HANDOFF_SDC)]
  set channel [open $sdc w]
  puts -nonewline $channel $kept
  close $channel
  puts "model: [file tail $::env(HANDOFF_MODEL)] in a parent under [file tail $::env(HANDOFF_SDC)],\
    $dropped commands on inner pins left out"
  read_constraints $sdc
} else {
  error "no read-back named $::env(HANDOFF_READ)"
}
