# After detailed placement: setup repair, then the spares stay where they were
# legalized, through every later stage and ECO
set hook_dir [file dirname [info script]]
source $hook_dir/../place_repair.tcl

set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
utl::info FLW 767 "$spares spare cells fixed"
