read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] { read_lef $lef }
read_def $::env(DEF)

# PICTURE
# Fill and supply wires are hidden, so that cells, macros and signal wires show.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $::env(PICTURE)
