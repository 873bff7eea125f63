# layout picture of a DEF, for the documents
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and signal wires over the outline, or the macros alone, without the supply straps
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {!$::env(PICTURE_NETS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution 0.4 {*}$options $::env(PICTURE_FILE)
