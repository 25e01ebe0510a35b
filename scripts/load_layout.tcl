# LAYOUT
# The routed level as sign-off reads it: the final DEF on the abstracts, each macro and
# hardened block by its timing model, with the parasitics of the one corner loaded.
foreach path [concat $::env(CHECK_LIBS) $::env(CHECK_LEFS) $::env(CHECK_SDC) \
    [list $::env(CHECK_DEF) $::env(CHECK_SPEF)]] {
    if {![file readable $path]} {
        puts "FAIL $::env(CHECK_NAME): missing file $path"
        exit 1
    }
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# With the tree built, every port delay counts from the register nearest the mean clock
# arrival.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
