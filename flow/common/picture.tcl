# Picture of a routed layout from its DEF (PICTURE_LEFS, PICTURE_DEF, PICTURE_OUT)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 380 $::env(PICTURE_OUT)
