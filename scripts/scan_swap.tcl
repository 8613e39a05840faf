# Scan flop swap

# Replace each flop by its LVT scan twin
# The scan flop has two more pins, so the database cannot swap the master in place:
# each flop is removed and its twin made under the same name and nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    lappend flops [list $inst $drive]
  }
}
foreach item $flops {
  lassign $item inst drive
  set scan_master [$db findMaster "$::env(SCAN_FLOP_MASTER)x${drive}_ASAP7_75t_L"]
  if {$scan_master eq "NULL"} { error "no scan flop of drive $drive for [$inst getName]" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# Stop on a flop left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match "$::env(SCAN_FLOP_MASTER)*" [$master getName]] \
      && ![string match "ICG*" [$master getName]] && ![$master isBlock]} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}
puts "Scan swap: [llength $flops] flops now [string toupper $::env(SCAN_FLOP_MASTER)] on scan_en"
