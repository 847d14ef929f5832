# Routing congestion of a placed rosarno_drx from a trial global route
#   openroad -exit scripts/place_congestion.tcl   (ODB and REPORT in the environment)
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $::env(ODB)
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $project/flow/fastroute.tcl

# The trial keeps going through overflow, so that the report shows where it is.
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $::env(REPORT) -verbose
