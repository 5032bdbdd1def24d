# Top timing ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]

# Skip the layer settings and the SDC
# The top's hold margin for the ECO is set in its setup with the other timing margins.
set eco_routing_layers 0
set eco_write_sdc 0

source [file join $flow_dir common eco.tcl]
