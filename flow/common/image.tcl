# Picture of a DEF, for run records
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
save_image -resolution 0.1 $::env(FLOW_IMAGE)
