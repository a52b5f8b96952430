source flow/settings.tcl
set macro_orientations {R0 MY}
