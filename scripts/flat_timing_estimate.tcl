# These parasitics let flat timing be tried before the levels are routed. What
# follows from them is an estimate of the placement, not a sign-off figure.

foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
