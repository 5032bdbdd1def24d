# Power and static IR drop of the ECO'd ibw_top at the FF corner, for the hand-off reports
# Run with --only power,ir; sign-off itself takes the typical corner.
include = "signoff/ibw_top_eco.toml"
name = "ibw_top-eco-FF"

[power]
corner = "FF"
