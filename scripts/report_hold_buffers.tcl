# Hold buffers by the path they repair

# Read both corners, the routed database and its parasitics
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(HOLD_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

# Read the constraints of the mode
# The port budgets count from the tree's mean arrival only once the tree is marked as built.
set mode $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
puts "mode $mode: constraints $::env(HOLD_SDC), hold at the fast corner"

# Print an instance name without its escapes
proc plain {name} {
  string map {\\ {}} $name
}

# Buffers, inverters and delay cells pass a path on unchanged
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Return the single driver of a net, an instance pin or an input port
proc driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found $bterm }
  }
  if {[llength $found] != 1} { error "net [$net getName] has [llength $found] drivers" }
  return [lindex $found 0]
}

# Return the first input or the output of a cell
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "[$inst getName] has no input"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# Walk back through repeaters to the real driver
proc source_of {net} {
  set pin [driver $net]
  while {[$pin getTypeName] eq "dbITerm" && [repeater [$pin getInst]]} {
    set pin [driver [[input_of [$pin getInst]] getNet]]
  }
  return $pin
}

# Walk forward through repeaters to the real loads
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater $inst]} {
      set next [[output_of $inst] getNet]
      if {$next eq "NULL"} { error "[$inst getName] drives nothing" }
      lappend found {*}[sinks_of $next]
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

# Name the kind of a driver or load pin
# Ports go by their bus name. The scan_out gates that stitching adds end a scan chain.
proc kind {pin} {
  if {[$pin getTypeName] eq "dbBTerm"} {
    return "port [regsub {\[.*} [$pin getName] {}]"
  }
  set inst [$pin getInst]
  set master [$inst getMaster]
  set name [regsub {\[.*} [[$pin getMTerm] getName] {}]
  if {[$master isBlock]} {
    return [expr {[$pin isOutputSignal] ? "sram output" : "sram"}]
  }
  if {[string match "ICG*" [$master getName]]} {
    return [expr {[$pin isOutputSignal] ? "clock gate output" : "clock gate $name"}]
  }
  if {[$master isSequential]} {
    if {[$pin isOutputSignal]} { return register }
    switch -- $name {
      SI { return si }
      D { return d }
      default { return "register $name" }
    }
  }
  if {[string match "scan_out_gate_*" [$inst getName]]} { return "scan_out" }
  return logic
}

# Name the kind of a timing start or end pin
proc timing_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[.*} [get_full_name $pin] {}]"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[get_property $pin is_register_clock]} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram output" : "register"}]
  }
  return [kind $iterm]
}

# Collect the hold buffers
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} continue
  if {![repeater $inst]} { error "hold cell [$inst getName] is a [[$inst getMaster] getName], not a buffer" }
  dict set holds [$inst getName] $inst
}
puts "hold buffers [dict size $holds]"

# Group them into chains, each from the first buffer after a real driver
set chains {}
set member {}
dict for {name inst} $holds {
  set driver [driver [[input_of $inst] getNet]]
  if {[$driver getTypeName] eq "dbITerm" && [dict exists $holds [[$driver getInst] getName]]} continue
  set buffers {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend buffers $current
    dict set member [$current getName] $name
    foreach iterm [[[output_of $current] getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $holds [[$iterm getInst] getName]]} {
        lappend queue [$iterm getInst]
      }
    }
  }
  dict set chains $name $buffers
}
if {[dict size $member] != [dict size $holds]} {
  error "[expr {[dict size $holds] - [dict size $member]}] hold buffers lie in no chain from a real driver"
}
puts "hold chains [dict size $chains]"

# Class each chain by its driver, its loads and its worst path at the fast corner
# Logic before or after a chain hides the register or port that the path starts or ends at,
# so the worst early path through the chain's first buffer names them.
set classes {}
set other {}
set chain_slack {}
set chain_path {}
set chain_class {}
dict for {name buffers} $chains {
  set head [lindex $buffers 0]
  set input [input_of $head]
  set start [kind [source_of [$input getNet]]]
  set ends {}
  foreach sink [sinks_of [[output_of $head] getNet]] {
    lappend ends [kind $sink]
  }
  if {![llength $ends]} { error "hold chain $name reaches no load" }
  set path [find_timing_paths -through [sta::db_to_sta_pin $input] -path_delay min -scenes fast]
  if {[llength $path]} {
    dict set chain_slack $name [get_property $path slack]
    set ends_at [get_full_name [get_property $path endpoint]]
    dict set chain_path $name "[get_full_name [get_property $path startpoint]] to $ends_at"
    if {$start eq "logic"} { set start [timing_kind [get_property $path startpoint]] }
    if {"logic" in $ends} {
      set ends [lsearch -all -inline -not -exact $ends logic]
      lappend ends [timing_kind [get_property $path endpoint]]
    }
  } else {
    dict set chain_path $name "net [plain [[$input getNet] getName]], no timed path"
    if {$start eq "logic"} { set start "logic (untimed)" }
    if {"logic" in $ends} {
      set ends [lsearch -all -inline -not -exact $ends logic]
      lappend ends "logic (untimed)"
    }
  }
  set ends [lsort -unique $ends]
  if {[string match "port *" $start]} {
    set class "input port [lindex $start 1]"
  } elseif {"sram" in $ends} {
    set class "sram input"
  } elseif {$start eq "register" && [llength [lsearch -all -inline -not -regexp $ends {^(si|scan_out)$}]] == 0} {
    set class "scan link"
  } elseif {$start eq "register" && $ends eq "d"} {
    set class "register to register"
  } else {
    set class other
    dict lappend other "$start to [join $ends { and }]" $name
  }
  dict lappend classes $class $name
  dict set chain_class $name [expr {$class eq "other" ? "other, $start to [join $ends { and }]" : $class}]
}

# Print a class: buffers, chains and the worst hold slack through them
proc class_line {label names} {
  global chains chain_slack
  set count 0
  set worst {}
  foreach name $names {
    incr count [llength [dict get $chains $name]]
    if {[dict exists $chain_slack $name]} { lappend worst [dict get $chain_slack $name] }
  }
  set hold untimed
  if {[llength $worst]} {
    set worst [lsort -real $worst]
    set hold [format "worst %.1f ps, median %.1f ps" [lindex $worst 0] [lindex $worst [expr {[llength $worst] / 2}]]]
  }
  puts [format "class %-34s buffers %5d  chains %5d  hold %s" $label $count [llength $names] $hold]
  return $count
}

# Print the class table
puts "\nhold buffers by class, mode $mode"
set total 0
foreach class {"scan link" "register to register" "sram input"} {
  incr total [class_line $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]]
}
foreach class [lsort [dict keys $classes "input port *"]] {
  incr total [class_line $class [dict get $classes $class]]
}
if {[dict exists $classes other]} {
  incr total [class_line other [dict get $classes other]]
}
dict for {what names} $other {
  class_line "  $what" $names
}
puts [format "class %-34s buffers %5d  chains %5d" total $total [dict size $chains]]
if {$total != [dict size $holds]} { error "classes hold $total buffers of [dict size $holds]" }

# List a few chains of each kind in other
dict for {what names} $other {
  puts "other, $what:"
  foreach name [lrange $names 0 4] {
    puts "  [plain $name] ([llength [dict get $chains $name]] buffers): [dict get $chain_path $name]"
  }
}

# Follow each scan chain from scan_in to scan_out
set links {}
set flops 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set launch {}
  while {1} {
    set capture {}
    set ended 0
    foreach sink [sinks_of $net] {
      switch -- [kind $sink] {
        si { lappend capture $sink }
        scan_out { set ended 1 }
      }
    }
    if {$ended} break
    if {[llength $capture] != 1} {
      error "scan chain $chain has [llength $capture] SI loads after [llength $launch] flops"
    }
    set flop [[lindex $capture 0] getInst]
    if {[llength $launch]} { lappend links [list $chain [lindex $launch end] $flop [lindex $capture 0]] }
    lappend launch $flop
    set net [[$flop findITerm QN] getNet]
  }
  incr flops [llength $launch]
  puts "scan chain $chain: [llength $launch] flops"
}
# Count the scan flops, spare flops included
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  incr scan_flops
}
if {$flops != $scan_flops} { error "scan chains hold $flops of $scan_flops scan flops" }

# Return the late and early clock arrival at a pin in a corner, in ps
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [list $late $early]
}

# Return the clock tree cells above a flop, from its leaf buffer up to the root
proc tree_above {flop} {
  global tree
  set pin [driver [[$flop findITerm CLK] getNet]]
  set leaf [$pin getInst]
  if {![dict exists $tree [$leaf getName]]} {
    set cells {}
    while {[$pin getTypeName] eq "dbITerm"} {
      set inst [$pin getInst]
      lappend cells [$inst getName]
      set next [expr {[string match "ICG*" [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [input_of $inst]}]
      set pin [driver [$next getNet]]
    }
    dict set tree [$leaf getName] $cells
  }
  return [dict get $tree [$leaf getName]]
}
set tree {}

# Hold slack of every link at the fast corner
set captures [lmap link $links { sta::db_to_sta_pin [lindex $link 3] }]
set slack {}
foreach end [find_timing_paths -to $captures -path_delay min -scenes fast \
  -group_path_count [llength $captures] -endpoint_path_count 1] {
  dict set slack [get_full_name [get_property $end endpoint]] [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [expr {-1e12 * [$end crpr]}]]
}

# Measure each link: slack, hold buffers, clocks, leaf buffers, tree stages below the split and distance
set dbu [$block getDbUnitsPerMicron]
set rows {}
set link_classes {}
foreach link $links {
  lassign $link chain launch capture pin
  set name [get_full_name [sta::db_to_sta_pin $pin]]
  if {![dict exists $slack $name]} { error "no hold path to $name" }
  lassign [dict get $slack $name] link_slack startpoint crpr
  set launch_output [get_full_name [sta::db_to_sta_pin [$launch findITerm QN]]]
  if {$startpoint ne $launch_output} { error "hold path to $name starts at $startpoint, not at $launch_output" }
  set buffers 0
  set driver [driver [$pin getNet]]
  while {[$driver getTypeName] eq "dbITerm" && [repeater [$driver getInst]]} {
    set inst_name [[$driver getInst] getName]
    if {[dict exists $holds $inst_name]} {
      incr buffers
      set link_class [dict get $chain_class [dict get $member $inst_name]]
    }
    set driver [driver [[input_of [$driver getInst]] getNet]]
  }
  if {$buffers} { dict incr link_classes $link_class }
  set launch_tree [tree_above $launch]
  set capture_tree [tree_above $capture]
  set stages 0
  while {[lindex $launch_tree $stages] ni $capture_tree} { incr stages }
  set gates [lmap cells [list $launch_tree $capture_tree] {
    lsearch -inline -glob [lmap cell $cells { list [[[$block findInst $cell] getMaster] getName] $cell }] "ICG*"
  }]
  lassign [$launch getLocation] x1 y1
  lassign [$capture getLocation] x2 y2
  lappend rows [dict create slack $link_slack chain $chain launch [plain [$launch getName]] \
    capture [plain [$capture getName]] buffers $buffers \
    launch_clock [arrival [sta::db_to_sta_pin [$launch findITerm CLK]] fast] \
    capture_clock [arrival [sta::db_to_sta_pin [$capture findITerm CLK]] fast] \
    launch_leaf [plain [lindex $launch_tree 0]] capture_leaf [plain [lindex $capture_tree 0]] stages $stages \
    crpr $crpr other_gate [expr {[lindex $gates 0] ne [lindex $gates 1]}] \
    distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]]
}
puts "scan links [llength $rows]"
puts "links with hold buffers by class of their chain: [join [lmap {class number} $link_classes {
  format "%s %d" $class $number }] {, }]"

# Count links by leaf buffer and by which flop the clock reaches last
# Arrivals compare late with late. Stages count the tree cells below the last one that both flops share,
# and the pessimism removed (crpr) is the part of the early and late spread on those shared cells.
foreach group {buffered unbuffered} {
  set count 0
  set apart 0
  set later 0
  set skew 0.0
  set spread 0.0
  set credit 0.0
  set crossing 0
  set buffers {0 0}
  set split {}
  foreach row $rows {
    if {([dict get $row buffers] > 0) != ($group eq "buffered")} continue
    incr count
    set other_leaf [expr {[dict get $row launch_leaf] ne [dict get $row capture_leaf]}]
    lset buffers $other_leaf [expr {[lindex $buffers $other_leaf] + [dict get $row buffers]}]
    dict incr split [dict get $row stages]
    if {$other_leaf} {
      lassign [dict get $row launch_clock] launch_late launch_early
      set capture_late [lindex [dict get $row capture_clock] 0]
      incr apart
      if {$capture_late > $launch_late} { incr later }
      set skew [expr {$skew + $capture_late - $launch_late}]
      set spread [expr {$spread + $capture_late - $launch_early}]
      set credit [expr {$credit + [dict get $row crpr]}]
      incr crossing [dict get $row other_gate]
    }
  }
  puts [format "links %-10s %5d, capture on another leaf buffer %5d, of which capture clock later %5d" \
    $group $count $apart $later]
  if {$apart} {
    puts [format "links %-10s on another leaf buffer, mean capture late minus launch late %.1f ps,\
 minus launch early %.1f ps" $group [expr {$skew / $apart}] [expr {$spread / $apart}]]
    puts [format "links %-10s on another leaf buffer, mean pessimism removed %.1f ps, under another clock gate %d" \
      $group [expr {$credit / $apart}] $crossing]
  }
  puts "links $group by tree stages below the split: [join [lmap {stages number} [lsort -stride 2 -integer $split] {
    format "%d: %d" $stages $number }] {, }]"
  if {$group eq "buffered"} {
    puts "hold buffers on links: [lindex $buffers 0] where both flops share a leaf buffer,\
 [lindex $buffers 1] where they do not"
  }
}

# Print the worst links of a list, launch flop above capture flop
proc print_links {title rows} {
  puts "\n$title"
  puts [format "%5s %6s %7s %6s %5s %8s  %-62s %-13s %s" chain slack buffers stages crpr distance flop "clock (ps)" \
    "leaf buffer"]
  foreach row [lrange [lsort -real -index 1 $rows] 0 19] {
    puts [format "%5d %6.1f %7d %6d %5.1f %8.1f  %-62s %5.1f/%-7.1f %s" [dict get $row chain] [dict get $row slack] \
      [dict get $row buffers] [dict get $row stages] [dict get $row crpr] [dict get $row distance] \
      [dict get $row launch] {*}[dict get $row launch_clock] [dict get $row launch_leaf]]
    puts [format "%43s %-62s %5.1f/%-7.1f %s" "" [dict get $row capture] {*}[dict get $row capture_clock] \
      [dict get $row capture_leaf]]
  }
}
print_links "worst 20 scan links at the fast corner, mode $mode (clock late/early, distance in um)" $rows
print_links "worst 20 scan links with hold buffers at the fast corner, mode $mode" \
  [lmap row $rows { if {[dict get $row buffers] == 0} continue; set row }]
