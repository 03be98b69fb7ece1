# The base's final layout as an OpenROAD database, the start that the revision's
# sign-off compares the round with

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef

read_def build/flow/final/asrc_slice.def
write_db build/eco/start.odb
