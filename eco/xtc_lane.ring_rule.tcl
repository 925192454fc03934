# Release 1.3 on release 1.2's lane: the node takes a frame only when its accepted bit arrives clear
#
# Changed cone (make changed-cone, from the synthesized netlists of 1.2 and 1.3): taken and
# read_hold[15:0] of u_ring.u_node gain ring_in_data[7]. In 1.2's routed netlist every use of take
# comes from one net, _05600_ (not take), which OR3 _26041_ drives into the inverter rebuffer1883,
# whose output carries take to its twenty loads. The patch ORs the accepted bit into _05600_, so
# that _05600_ = !(take_old && !ring_in_data[7]), and the loads stay on their sized driver.
#
# Group 18, the nearest, stands at the lane's west edge, where no other group is within reach, so
# taking its NOR2 would leave points 26.3 um from the nearest unused NOR2. Group 19 stands 21 um
# from the OR3, and without its NOR2 every point is still within 22.7 um of another.
#
#   _26041_ (OR3) -> ring_rule_refuse -> spare_19_nor A
#   net106 (ring_in_data[7] after its hold buffer and input106) -> spare_19_nor B
#   spare_19_nor Y -> ring_rule_take -> spare_19_inverter_0 A
#   spare_19_inverter_0 Y -> _05600_ -> rebuffer1883 A (unchanged)

change_spare spare_19_nor
change_spare spare_19_inverter_0

# Driver of the old net moves to a new net
change_connect _26041_ Y ring_rule_refuse -from _05600_

# Spare inputs off their tie, spare_19_low_0, which keeps its other loads
change_connect spare_19_nor A ring_rule_refuse -from spare_19_low_0
change_connect spare_19_nor B net106 -from spare_19_low_0
change_connect spare_19_inverter_0 A ring_rule_take -from spare_19_low_0

# Spare outputs
change_connect spare_19_nor Y ring_rule_take -from {}
change_connect spare_19_inverter_0 Y _05600_ -from {}
