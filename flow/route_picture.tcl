# Routed layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set route_dir $::env(ROUTE_DIR)
set picture_def $route_dir/route.def
if {[info exists ::env(ROUTE_PICTURE_DEF)]} {
  set picture_def $::env(ROUTE_PICTURE_DEF)
}
read_def $picture_def

# Size the picture by its width in pixels when one is given, else at 2 um a pixel
set size {-resolution 2.0}
if {[info exists ::env(ROUTE_PICTURE_WIDTH)] && $::env(ROUTE_PICTURE_WIDTH) ne ""} {
  set size [list -width $::env(ROUTE_PICTURE_WIDTH)]
}
set picture $route_dir/route.png
if {[info exists ::env(ROUTE_PICTURE)]} {
  set picture $::env(ROUTE_PICTURE)
}

# Draw the cells and signal wires without the supply nets
save_image {*}$size -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $picture
puts "route picture: wrote $picture"
