foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros and signal wires. The supply grid and the fill would hide the rest.
save_image -width 800 \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    -display_option [list "Misc/Detailed view" true] \
    $::env(IMAGE)
