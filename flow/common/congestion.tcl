# Global route of a placed database, only to estimate congestion. Nothing is
# written back. The clock nets are still ideal, so nets of more than 500 pins
# are left out, and ten rip-up rounds are enough to show where the
# overflow stays.
read_db $::env(CONGESTION_DB)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

global_route -allow_congestion -verbose -congestion_iterations 10 -skip_large_fanout_nets 500 \
  -congestion_report_file $::env(CONGESTION_REPORT)
