# Placed layout picture

source flow/settings.tcl
set design $::env(PICTURE_DESIGN)
set picture $::env(PICTURE_FILE)

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $design

# Draw cells and macros only
# Cells are drawn only where a cell spans a few pixels, so the picture is made
# at 0.08 um a pixel and scaled down afterwards.
set hidden {{{Nets/Power} false} {{Nets/Ground} false} {{Nets/Signal} false} {{Nets/Clock} false} {{Shape Types/Pins} false} {{Layers/*} false}}
set options {}
foreach option $hidden { lappend options -display_option $option }
save_image -resolution 0.08 {*}$options $picture
puts "wrote $picture"
