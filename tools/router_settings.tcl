# Router settings

# Leave the wires into and among the partitions to the slew limits
# The router's noise cures buffer every wire into or beside a hardened block against crosstalk, which
# no sign-off check measures. At the top they added about 16,000 buffers at global route.
set_signoff_parts -noise_cures 0
