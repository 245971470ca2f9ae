# PICTURE FROM THE DEF
set platform_dir $::env(PLATFORM_DIR)
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64} {
  read_lef [file join $platform_dir lef $macro.lef]
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.2 $::env(PICTURE_PNG)
