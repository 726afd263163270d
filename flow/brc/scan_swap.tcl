# Scan flops in place of the top's plain flops
# Every DFFHQNx* of the top becomes the SDFHx* of the same size and threshold
# under the same name, on both clocks and behind the root gates as well, so
# the registers keep their RTL names. SI stays open until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> size flavour]} {
    continue
  }
  set master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$master eq "NULL"} {
    utl::error FLW 731 "no scan flop for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 732 "$swapped flops swapped for scan flops"
