source flow/settings.tcl
set macro_halo 30.0
