# Parasitics estimated from a placed level, written as SPEF so that the flat
# timing script can be tried before the routed levels exist. The figures that
# follow from them are estimates of the placement, not sign-off figures.

foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
