# Placed congestion

read_db $::env(DATABASE)

# Route globally on the partition's layers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORT) -verbose
puts "congestion report: $::env(REPORT)"
