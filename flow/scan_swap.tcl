source $::env(FLOW_DIR)/util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# a scan twin has more pins, so a new instance of the same name takes over
# the nets; its scan pins stay open until the chains are stitched after
# global placement, so that placement sees the functional netlist alone
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain
    puts "scan: no twin for [$inst getName] ($name)"
  }
}
if {$plain > 0} {
  utl::error FLW 912 "$plain registers have no scan twin"
}
puts "scan: swapped $swapped registers to scan registers"
