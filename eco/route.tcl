# Rewire and route the spares

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Read the edits
set edit_file [open $::env(ECO_EDITS)]
set edits [split [string trim [read $edit_file]] "\n"]
close $edit_file

# Open an incremental global route, so that the router follows the edits
global_route -start_incremental

# Create the new nets
set touched {}
foreach edit $edits {
  lassign [split $edit "\t"] kind name
  if {$kind ne "net"} continue
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched $name 1
}

# Move each pin onto its net
# A spare and its tie nets are dont-touch, which refuses any connection: lift it for the
# edit and put it back on the tie nets afterwards.
set held_nets {}
set pins 0
foreach edit $edits {
  lassign [split $edit "\t"] kind inst_name pin net_name
  if {$kind ne "connect"} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: instance $inst_name not found" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: pin $inst_name/$pin not found" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "eco: net $net_name not found" }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set held_nets [$old getName] 1
    }
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
  incr pins
}
puts "eco: $pins pins moved, [dict size $touched] nets touched"

# Rename each spare flop that takes a new register after that register, where it stands
# The database keeps a bus index in an instance name escaped, as synthesis wrote it; an unescaped
# name reads back as another instance in the netlist, and its nets lose their parasitics.
foreach edit $edits {
  lassign [split $edit "\t"] kind inst_name new_name
  if {$kind ne "rename"} continue
  set new_name [string map [list "\[" "\\\[" "\]" "\\\]"] $new_name]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![$inst rename $new_name]} { error "eco: $inst_name cannot be renamed $new_name" }
  puts "eco: $inst_name is now $new_name"
}

# Remove the wires of every touched net, so that each is routed anew
set removed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

# Route the touched nets, globally and in detail
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Keep the remaining spares as they were
foreach name [dict keys $held_nets] {
  [$block findNet $name] setDoNotTouch 1
}

# List the rerouted nets
set list_file [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  puts $list_file $name
}
close $list_file

write_db $::env(ECO_OUT_ODB)
puts "eco: wrote $::env(ECO_OUT_ODB)"
