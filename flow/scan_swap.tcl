# Scan flops in place of the plain ones
# Every DFFHQNx* on the scan clock becomes the SDFHx* of the same size and
# threshold, under the same name, with SE on scan_en. SI stays open until the
# chains are stitched after the first global placement. The flow has no scan
# command for this kit, so this is done on the database.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_clock $::env(SCAN_CLOCK_PORT)

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The flops of the scan clock, found by the port that drives their clock pin
proc on_scan_clock { inst port } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } { return 0 }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } { return 1 }
  }
  return 0
}

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour] } continue
  if { ![on_scan_clock $inst $scan_clock] } {
    lappend skipped [$inst getName]
    continue
  }
  set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if { $master eq "NULL" } { error "scan_swap: no scan twin for $name" }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops on $scan_clock swapped, [llength $skipped] on other clocks left as they are"
