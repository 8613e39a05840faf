# Stand-alone constraints of one mode and corner

# Load the corner and the hand-off netlist
# The timer here is the one that sign-off runs, so that at_mean_arrival names the same register.
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
set corner $::env(HANDOFF_CORNER)

# Find the clock gates that the mode holds open by a constant
# The kit's clock gate passes no rising edge in OpenSTA while its SE or ENA is held at 1, so every
# register behind it would go untimed. Sign-off reads a copy of the kit's Liberty without that
# condition. The stand-alone SDC holds SE at 0 instead: with ENA unknown, the gate then passes the
# clock, as the held test enable does in the layout.
set held_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "name == ENA"]] eq "1"} {
    error "clock gate [get_full_name $cell] has ENA held at 1, which no constraint on SE can open"
  }
  set pin [get_pins -of_objects $cell -filter "name == SE"]
  if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_gates [get_full_name $pin] }
}
if {[llength $held_gates]} { set_case_analysis 0 [get_pins $held_gates] }
puts [format "clock gates %s %s: %d of %d held open by the mode, their SE held at 0" \
  [file rootname [file tail $::env(HANDOFF_MODE_SDC)]] $corner [llength $held_gates] \
  [llength [get_cells -hierarchical -filter "ref_name =~ ICG*"]]]

# Find the clock arrival that each clock's budgets count from
# The budgets count from the register that at_mean_arrival names. The timer takes that register's late
# clock arrival for -max delays and its early one for -min delays, so the numbers do the same.
# A grade's SDC may set the period and read the common file beside it, so take that file's text too.
set text [read [set channel [open $::env(HANDOFF_MODE_SDC)]]][close $channel]
foreach {match inner} [regexp -all -inline -line {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $text] {
  set path [file join [file dirname $::env(HANDOFF_MODE_SDC)] $inner]
  append text "\n" [read [set channel [open $path]]][close $channel]
}
set arrival {}
foreach {match clock} [regexp -all -inline -line {^\s*set \w+ \[at_mean_arrival (\S+)\]\s*$} $text] {
  set pin [lindex [dict get [lrange [at_mean_arrival $clock] 2 end] -reference_pin] 0]
  utl::teeStringBegin
  report_arrival -digits 6 $pin
  set report [utl::teeStringEnd]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising clock arrival of $clock at [get_full_name $pin]"
  }
  dict set arrival $clock [list [get_full_name $pin] $early $late]
  puts [format "clock arrival %s %s %s: %.2f ps early, %.2f ps late at %s, mean of the registers %.2f ps" \
    [file rootname [file tail $::env(HANDOFF_MODE_SDC)]] $corner $clock $early $late [get_full_name $pin] \
    [mean_clock_arrival $clock]]
}
if {![dict size $arrival]} { error "no at_mean_arrival in $::env(HANDOFF_MODE_SDC)" }

# Return the lines of an SDC with the budgets as numbers
# Other project SDCs that it sources are taken in, without their title line. As with source, the
# names that they set hold in the file that sourced them.
proc standalone {path arrival drivers {title ""} {gates {}}} {
  upvar #0 budget_clocks budgets sdc_numbers numbers
  set default ""
  set lines {}
  set number 0
  foreach line [split [read [set channel [open $path]]][close $channel] "\n"] {
    incr number
    if {$number == 1 && [string match "#*" $line]} {
      if {$title ne ""} { lappend lines "$line, $title" }
      continue
    }
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> inner]} {
      lappend lines {*}[standalone [file join [file dirname $path] $inner] $arrival $drivers "" $gates]
      continue
    }
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> inner]} {
      set inner [string map [list {$::env(PROJECT_ROOT)} $::env(PROJECT_ROOT)] $inner]
      lappend lines {*}[standalone $inner $arrival $drivers "" $gates]
      continue
    }
    if {!$drivers && [regexp {^\s*set_driving_cell\s} $line]} continue

    # Take plain numbers that the file sets, a default among them, and write their values out
    if {$default ne ""} {
      if {[regexp {^\s*\}\s*$} $line]} {
        set default ""
      } elseif {[regexp {^\s*set (\w+) ([-0-9.]+)\s*$} $line -> name value] && ![dict exists $numbers $name]} {
        dict set numbers $name $value
      }
      continue
    }
    if {[regexp {^\s*if \{!\[info exists (\w+)\]\} \{\s*$} $line -> default]} continue
    if {[regexp {^\s*set (\w+) ([-0-9.]+)\s*$} $line -> name value]} {
      dict set numbers $name $value
      continue
    }
    dict for {name value} $numbers {
      set line [string map [list "\$$name" $value] $line]
    }

    if {[regexp {^\s*set (\w+) \[at_mean_arrival (\S+)\]\s*$} $line -> name clock]} {
      lassign [dict get $arrival $clock] pin early late
      dict set budgets $name $clock
      lappend lines [format "# Clock arrival of %s at %s, %s corner: %.2f ps early, %.2f ps late" $clock $pin $::corner $early $late]
      lappend lines "# Input delays add it, output delays take it off, the late one at -max and the early one at -min."
      lappend lines "set_propagated_clock \[get_clocks $clock\]"
      continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $line \
          -> indent kind name side value rest]} {
      if {![dict exists $budgets $name]} { error "$path:$number: \$$name is not set by at_mean_arrival" }
      set clock [dict get $budgets $name]
      lassign [dict get $arrival $clock] pin early late
      set offset [expr {$side eq "max" ? $late : $early}]
      set value [expr {$kind eq "input" ? $value + $offset : $value - $offset}]
      lappend lines [format "%sset_%s_delay -clock %s -%s %.2f %s" $indent $kind $clock $side $value $rest]
      continue
    }
    if {[string first {$} $line] >= 0 && ![string match "#*" [string trim $line]]} {
      error "$path:$number: cannot write out '$line'"
    }
    lappend lines $line

    # Follow the mode's case analysis with the clock gates that it holds open
    if {[llength $gates] && !$::gates_written && [regexp {^\s*set_case_analysis 1 } $line]} {
      lappend lines "" "# Clock gates held open by the line above"
      lappend lines "# The kit's clock gate passes no rising edge in OpenSTA while SE is held at 1. Holding SE at 0"
      lappend lines "# with ENA unknown passes the clock, as in the layout. The timer warns once for each pin."
      lappend lines "set_case_analysis 0 \[get_pins \{"
      foreach pin $gates { lappend lines "  $pin" }
      lappend lines "\}\]"
      set ::gates_written 1
    }
  }
  while {[llength $lines] && [lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }
  return $lines
}

# Write the mode's constraints
set budget_clocks {}
set sdc_numbers {}
set gates_written 0
set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join [standalone $::env(HANDOFF_MODE_SDC) $arrival 1 "$corner corner" $held_gates] "\n"]
close $channel
if {[llength $held_gates] && !$gates_written} {
  error "$::env(HANDOFF_MODE_SDC): no 'set_case_analysis 1' line to place the clock gates after"
}
puts "wrote $::env(HANDOFF_SDC)"

# Write the constraints of the timing model, where asked
# They come from the layout's SDC, with scan_en free, so that the model keeps the scan arcs,
# and with no driving cell, which would count into every arc of the clock port.
if {[info exists ::env(HANDOFF_MODEL_SDC)] && $::env(HANDOFF_MODEL_SDC) ne ""} {
  set budget_clocks {}
  set sdc_numbers {}
  set channel [open $::env(HANDOFF_MODEL_SDC) w]
  puts $channel [join [standalone $::env(HANDOFF_MODEL_FROM) $arrival 0 "$corner corner, timing model"] "\n"]
  close $channel
  puts "wrote $::env(HANDOFF_MODEL_SDC)"
}
