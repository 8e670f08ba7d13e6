# Scan flop swap

source flow/common.tcl
open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable port
set enable_net [[$block findBTerm $scan_enable] getNet]

# Replace each flop by its scan twin under the same name and tie its enable to the port
# The twin has two more pins, which swapMaster refuses, so the flop is rebuilt and its nets joined again.
set swapped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_map $name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $name]]
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  dict incr swapped $name
}
dict for {name count} $swapped {
  puts [format "Swapped %6d %s to %s" $count $name [dict get $scan_map $name]]
}

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCE] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

save_stage scan_swap
