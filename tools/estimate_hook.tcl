# ESTIMATES FROM THE EXTRACTION RULES
# Without rules the router estimates wires from set_wire_rc alone. On the cluster that put
# the routed clock tree 44 ps later than extraction and doubled its spread, so hold was
# repaired against a tree that the layout never has. With the rules read, the estimates of
# the placement and of the global routes follow what extraction will give.
set_extraction_rules_file $::env(RCX_RULES)
