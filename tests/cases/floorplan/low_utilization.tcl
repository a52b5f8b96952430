source flow/settings.tcl
set core_utilization 0.51
