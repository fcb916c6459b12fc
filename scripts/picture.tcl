# Layout picture of a DEF, for the README and run records (openroad -gui off, offscreen Qt).
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(LHE_BLOCK_LEF)]} {
    read_lef $::env(LHE_BLOCK_LEF)
}
read_def $::env(LHE_DEF)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
if {[info exists ::env(LHE_SHOW_POWER)]} {
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
}
save_image -width $::env(LHE_WIDTH) $::env(LHE_PNG)
