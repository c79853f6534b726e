# Trial aid: global routing of a placed top database for its congestion alone (no repair), with
# the flow's layer adjustment and layers, and the congestion report written where REPORT says.
# Run: DB=<placed .odb> REPORT=<file> laypnr -exit -no_splash -threads 4 tools/trials/route_probe.tcl
read_db $::env(DB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(REPORT) -verbose
