set platform $env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}

read_def $env(NETLIST_DEF)
write_verilog $env(NETLIST_OUT)
