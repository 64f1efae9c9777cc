# XPIC layout picture

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
save_image -width 2000 $::env(LAYOUT_IMAGE)
puts "layout picture: $::env(LAYOUT_IMAGE)"
