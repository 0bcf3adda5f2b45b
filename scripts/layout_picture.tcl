# Placed layout picture

source flow/settings.tcl
set design $::env(PICTURE_DESIGN)
set picture $::env(PICTURE_FILE)

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $design

# Save the cells without the supply grid, which hides them
set hidden {{{Nets/Power} false} {{Nets/Ground} false} {{Shape Types/Pins} false}}
set options {}
foreach option $hidden { lappend options -display_option $option }
save_image -width 700 {*}$options $picture
puts "wrote $picture"

