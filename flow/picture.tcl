# XPIC routed layout picture

foreach lef $env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $env(LAYOUT_DEF)

# Draw it routed, then placed with the wires hidden
save_image -width 2400 $env(LAYOUT_DIR)/routed.png
save_image -width 2400 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(LAYOUT_DIR)/placed.png
puts "picture: $env(LAYOUT_DIR)/routed.png and placed.png"
