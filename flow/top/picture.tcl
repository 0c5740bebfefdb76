read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(HOST_LEF)] {
    read_lef $lef
}
read_def $::env(DEF)

# partitions, cells and pins, without the supply mesh that would hide them
save_image -resolution 0.25 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
    $::env(IMAGE)
