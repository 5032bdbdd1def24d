# Partition ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]

# Repair hold 10 ps beyond the SDC's
# That covers what flat timing and sign-off's reference register take off. At the flow's 20 ps the
# repair put in 520 buffers to gain 1.2 ps.
set eco_hold_margin 10

# Repair setup 25 ps beyond the SDC's
# Flat timing reads the paths inside the partition within 0.1 ps of this stage, and must keep 20 ps
# of setup (specification, Flat timing). The other 5 ps cover the extraction of the rewired nets.
set eco_setup_margin 25

# Set the layers again and write the SDC
set eco_routing_layers 1
set eco_write_sdc 1

source [file join $flow_dir common eco.tcl]
