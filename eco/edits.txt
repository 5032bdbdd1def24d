# Metal-only change of release 1.4
# Each line joins a load pin to a driver pin: load instance, load pin, driver instance, driver pin.
# The load leaves its old net. A spare goes by spare:KIND:LABEL, and the stage takes a free one of
# that kind from the group nearest to the cells that it joins.

# Refuse a FAILED_BANK write with bit 3 clear while a bank is marked
# The mark request's AND gate takes frame_value[3] OR failed_marked in place of frame_value[3], so such
# a write meets the logic of a second mark. The NAND joins both registers' inverted outputs.
spare:NAND2:mark_or_failed   A    u_ctrl.frame_value[3]$_DFFE_PP_   QN
spare:NAND2:mark_or_failed   B    u_ctrl.failed_marked$_DFFE_PP_    QN
_49231_                      A    spare:NAND2:mark_or_failed        Y

# Minor revision 0x04: bits 0 and 1 to their tie-low cells, bit 2 to its tie-high cell
_62262_                      B2   u_ctrl.u_revision.tie_low_0       L
_62262_                      B3   u_ctrl.u_revision.tie_low_0       L
_62277_                      A    u_ctrl.u_revision.tie_low_1       L
_62291_                      B    u_ctrl.u_revision.tie_high_2      H
