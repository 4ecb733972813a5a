# ----------------------------------------------------------------------------
# image.tcl : layout picture, a stage DEF to PNG
# ----------------------------------------------------------------------------

# Runs in openroad, which draws pictures but can't read the router's database.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/util.tcl
source $flow_dir/common/kit.tcl

set def_file   [env_or DEF        build/brx_port/place.def]
set image_file [env_or IMAGE      [file rootname $def_file].png]
set extra      [env_or EXTRA_LEFS {}]
set width      [env_or IMAGE_WIDTH 1600]
set supply     [env_or SHOW_SUPPLY 0]

foreach lef [concat [kit_lefs] $extra] {
  read_lef $lef
}
read_def $def_file

# The grid hides the cells unless asked for.
set options {}
if {!$supply} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width $width {*}$options $image_file
puts "image: $image_file"
