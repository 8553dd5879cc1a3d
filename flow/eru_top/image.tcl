# openroad script: a picture of a top stage's DEF (IMAGE_DEF, IMAGE_PNG, IMAGE_SUPPLY, SLICE_LEF)

source flow/lib/asap7.tcl

read_lef $tech_lef
foreach file [asap7_cell_lefs {L SL R}] {
    read_lef $file
}
read_lef $::env(SLICE_LEF)
read_def $::env(IMAGE_DEF)

# The die is six times the slice's size, so a quarter micron a pixel is the finest
# step at which the cells still show and the file stays small.
set supply [expr {$::env(IMAGE_SUPPLY) ? "true" : "false"}]
save_image -resolution 0.25 -display_option [list Nets/Power $supply] -display_option [list Nets/Ground $supply] \
    $::env(IMAGE_PNG)
