# Wire and via parasitics

# Values are in the Liberty units of the kit (kohm and fF per um), so this file is sourced after the
# Liberty is read. One set serves every corner, as sign-off extracts one set for all of them.

# Routing layers
# Resistance is the platform extraction rules' value at each layer's default width, which both the
# router's extraction and sign-off's read. Capacitance is the mean per length that sign-off's
# extraction gives on the routed partition and top. The platform's own table reads M1 to M3 up to
# twice as resistive as extraction does, and gives M8 and M9 no resistance.
set_layer_rc -layer M1 -resistance 3.1287e-02 -capacitance 0.110
set_layer_rc -layer M2 -resistance 2.9713e-02 -capacitance 0.167
set_layer_rc -layer M3 -resistance 3.1287e-02 -capacitance 0.137
set_layer_rc -layer M4 -resistance 1.8037e-02 -capacitance 0.180
set_layer_rc -layer M5 -resistance 1.8993e-02 -capacitance 0.157
set_layer_rc -layer M6 -resistance 1.1880e-02 -capacitance 0.181
set_layer_rc -layer M7 -resistance 1.2510e-02 -capacitance 0.153
set_layer_rc -layer M8 -resistance 8.4466e-03
set_layer_rc -layer M9 -resistance 8.8947e-03

# Vias, per cut
# The router's extraction takes these from the database, and sign-off sets the same values.
set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.2e-03
set_layer_rc -via V7 -resistance 8.2e-03
set_layer_rc -via V8 -resistance 6.3e-03
set_layer_rc -via V9 -resistance 6.3e-03

# Wires before global routing
# Signal wires take the mix of layers that both levels routed, horizontal on M2, M4 and M6 and
# vertical on M3, M5 and M7. Clock wires run on M5.
set_wire_rc -signal -h_resistance 2.035e-02 -h_capacitance 0.176 -v_resistance 2.479e-02 -v_capacitance 0.146
set_wire_rc -clock -layer M5
