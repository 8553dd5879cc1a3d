# openroad script: a picture of a stage's DEF (IMAGE_DEF, IMAGE_PNG, IMAGE_SUPPLY)

source flow/lib/asap7.tcl

read_lef $tech_lef
foreach file [asap7_cell_lefs {L SL R}] {
    read_lef $file
}
read_lef $macro_lef
read_def $::env(IMAGE_DEF)

# Once cells are placed the supply rails would hide them, so the supply nets are shown
# only where IMAGE_SUPPLY is 1.
set supply [expr {[info exists ::env(IMAGE_SUPPLY)] && $::env(IMAGE_SUPPLY) eq "1" ? "true" : "false"}]
save_image -resolution 0.1 -display_option [list Nets/Power $supply] -display_option [list Nets/Ground $supply] \
    $::env(IMAGE_PNG)
