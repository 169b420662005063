read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] { read_lef $lef }
read_def $::env(DEF)

# PICTURE
# The picture takes one display option outside the GUI. It hides M9, whose
# wide supply straps would cover most of a top.
save_image -width 1600 -display_option {Layers/M9 false} $::env(PICTURE)
