# Picture of a stage's layout, drawn by OpenROAD from the DEF

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
save_image -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_OUT)
