source flow/scripts/common.tcl
source flow/settings_eco.tcl
source flow/scripts/parasitics.tcl
read_db $build/$::env(EXTRACT_STAGE).odb

# The extractor rewrites the router's patches, so it runs in a session of its own and only the SPEF is kept.
write_corner_parasitics $::env(EXTRACT_STAGE)
