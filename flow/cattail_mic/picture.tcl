# Layout picture of a stage's DEF for the run records: openroad -no_init -exit picture.tcl (STAGE_DEF, PICTURE)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
