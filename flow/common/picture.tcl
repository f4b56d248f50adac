# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(IN_DEF)

# The supply straps would hide the cells.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT_PNG)
