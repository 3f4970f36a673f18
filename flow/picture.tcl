source [file join [file dirname [info script]] settings.tcl]
set stage [setting STAGE 4_place]
set resolution [setting PICTURE_RESOLUTION 2.0]                 ;# um a pixel

read_abstracts
read_def $results_dir/$stage.def

# The supply straps cover the cells, so they are left out of the picture.
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/$stage.png
