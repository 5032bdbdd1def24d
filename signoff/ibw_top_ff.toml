# Power and static IR drop of ibw_top at the FF corner, for the hand-off reports
# Run with --only power,ir; sign-off itself takes the typical corner.
include = "signoff/ibw_top.toml"
name = "ibw_top-FF"

[power]
corner = "FF"
