read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

# The supply grid covers the whole die, so it is left out to show the cells and macros.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT_PNG)
