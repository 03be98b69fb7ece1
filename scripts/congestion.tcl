# Global routes of a stage's placement, for the congestion map and the channel usage
#
# CONGESTION_DEF names the DEF of the global-routed stage, CONGESTION_DIR the output
# folder. openroad reads no database of the layout flow, so this is its own global route
# of the stage's placement with the flow's layers and adjustment, for the comparison of
# two layouts read the same way. scripts/channel_usage.py reads the guides.

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CONGESTION_DIR)
file mkdir $out

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CONGESTION_DEF)
set_thread_count 4

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $out/overflow.rpt
write_guides $out/route.guide

