# After detailed placement: the base top's hook, with the spare flops held at
# their size
# In this top the setup repair sized a spare flop up to SDFHx4 for its scan
# output, beyond the x1 or x2 that the spare mix allows. So the spare flops
# are dont_touch while the hook repairs, and free again before the clock
# tree, which stops on a dont_touch sink.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend spare_flops $inst
  }
}
utl::info FLW 768 "[llength $spare_flops] spare flops held at their size"

source [file join [file dirname [info script]] .. brc post_detail_place.tcl]

foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
