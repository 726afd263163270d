# After global routing: spare hold buffers out, then the hold slack of every end

if { [info exists ::env(HOLD_TRIM_GUARD)] } {
  source [file join [file dirname [info script]] hold_trim.tcl]
}

source [file join [file dirname [info script]] hold_ends.tcl]
