# Power and static IR drop of the ECO'd ibw_top at the SS corner, for the hand-off reports
# Run with --only power,ir; sign-off itself takes the typical corner. The run keeps the included
# configuration's name, which may be set only once.
include = "signoff/ibw_top_eco.toml"

[power]
corner = "SS"
