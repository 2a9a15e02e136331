# Picture of a layout stage: reads the stage's DEF with the kit's LEFs and writes a PNG
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram7_256x32 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.25 $::env(PICTURE_PNG)
