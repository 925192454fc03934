# Release 1.3 on release 1.2's top: the node takes a frame only when its accepted bit arrives clear
#
# Changed cone (make changed-cone, from the synthesized netlists of 1.2 and 1.3): taken and
# read_hold[15:0] of u_ring.u_node gain ring_in_data[7]. In 1.2's routed netlist every use of take
# comes from _10148_ (not take), which OR3 _20661_ drives. Its first input, _10145_, comes from
# OA331 _20658_ and feeds the OR3 alone. The patch ORs the accepted bit into that input, so that
# _10148_ = !(take_old && !ring_in_data[7]). _10148_ itself, whose eleven loads reach M6, keeps its
# driver and its wires.
#
# The accepted bit is taken after its hold buffers, at net32510 (hold32509 to rebuffer24875), which
# lies on M1 and M2, so that the new path into taken and read_hold is no shorter than the old ones.
#
# Spare group 2 stands 11 um from the OA331 and 14 um from hold32509.
#
#   _20658_ (OA331) -> ring_rule_refuse -> spare_2_nor A
#   net32510 (ring_in_data[7] after its hold buffers) -> spare_2_nor B
#   spare_2_nor Y -> ring_rule_take -> spare_2_inverter_0 A
#   spare_2_inverter_0 Y -> _10145_ -> _20661_ A (unchanged)

change_spare spare_2_nor
change_spare spare_2_inverter_0

# Driver of the old net moves to a new net
change_connect _20658_ Y ring_rule_refuse -from _10145_

# Spare inputs off their tie, spare_2_low_0, which keeps its other loads
change_connect spare_2_nor A ring_rule_refuse -from spare_2_low_0
change_connect spare_2_nor B net32510 -from spare_2_low_0
change_connect spare_2_inverter_0 A ring_rule_take -from spare_2_low_0

# Spare outputs
change_connect spare_2_nor Y ring_rule_take -from {}
change_connect spare_2_inverter_0 Y _10145_ -from {}
