# draws a stage's database for the records: BLOCK, OUT and STAGE as for the flow's stages, IMAGE the PNG written;
# the committed pictures are then downscaled with 'convert -resize 1400x -colors 64'
source flow/lib/openroad.tcl
read_views
read_db $out/$::env(STAGE).odb
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
