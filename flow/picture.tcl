# Layout picture of a placed level, from its DEF
source [file join [file dirname [info script]] common.tcl]

set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
  read_lef $lef
}
foreach lef [env_or PICTURE_LEFS ""] {
  read_lef $lef
}
read_def $def_file

save_image -resolution [env_or PICTURE_RESOLUTION 1.5] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} $image
