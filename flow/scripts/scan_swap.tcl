# Scan flops in place of plain ones, after the floorplan
# A plain flop and its scan twin differ in pins, so each flop is made anew under its own
# name with the same connections, and its scan enable joins the scan_en port.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  utl::error FLW 108 "the scan_en port has no net"
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> edge size flavour]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend plain "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops"
if {[llength $plain]} {
  utl::error FLW 109 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
