# Slice site check

# Read the sites that the slice script chose
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sites {}
set file [open $::env(SLICE_SITES)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string match "instance\t*" $line]} continue
  lassign [split $line \t] name x y band
  lappend sites [list $name $x $y $band]
}
close $file
if {![llength $sites]} { error "no slice sites in $::env(SLICE_SITES)" }

# Stop on a sliced register that is missing, loose or more than 1 um from its site
set faults 0
set worst 0.0
foreach site $sites {
  lassign $site name x y band
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    puts "Sliced register $name is missing"
    incr faults
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set distance [expr {hypot(double($inst_x) / $dbu - $x, double($inst_y) / $dbu - $y)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 1.0} {
    puts [format "Sliced register %s of band %d is %.3f um from its site" $name $band $distance]
    incr faults
  }
  if {![$inst isFixed]} {
    puts "Sliced register $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
}
if {$faults} { error "$faults of [llength $sites] sliced registers are off their sites" }
puts [format "Slice check: %d registers fixed within %.3f um of their sites" [llength $sites] $worst]
