# Tap arrivals of the H-tree on the top's final database, with the parasitics of its sign-off run
source [file join [file dirname [info script]] .. common setup.tcl]

set ::clock_tree_built 1
read_kit
read_db $::env(OWN_DB)
read_constraints
set_wires
set_propagated_clock [all_clocks]
read_spef $::env(OWN_SPEF)
source [file join [file dirname [info script]] .. cattail_mic tap_report.tcl]
