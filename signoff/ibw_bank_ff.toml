# Power and static IR drop of ibw_bank at the FF corner, for the hand-off reports
# Run with --only power,ir; sign-off itself takes the typical corner.
include = "signoff/ibw_bank.toml"
name = "ibw_bank-FF"

[power]
corner = "FF"
