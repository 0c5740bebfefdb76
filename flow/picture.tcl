read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(DEF)

# cells, memories and pins, without the supply straps that would hide them
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
