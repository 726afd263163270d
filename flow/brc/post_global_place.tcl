# After the first global placement: the spare groups, the root gates to the
# centre, then the scan chains
set hook_dir [file dirname [info script]]
source $hook_dir/spares.tcl
source $hook_dir/gates.tcl
source $hook_dir/scan_stitch.tcl
