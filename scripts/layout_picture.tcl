# Placed layout picture

source flow/settings.tcl
set design $::env(PICTURE_DESIGN)
set picture $::env(PICTURE_FILE)

# Read the placed layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $design

# Save the picture
save_image -width 600 $picture
puts "wrote $picture"
