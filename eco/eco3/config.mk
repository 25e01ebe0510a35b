# ECO 3
# Metal only on release 2.1's filled cluster (ECO 2's layout): the changed logic is
# mapped onto spare gates and existing nets by a written list, and only the changed nets
# are routed again.
ECO_BASE = $(BUILD)/vector_cluster_eco2
ECO_LIST := eco/eco3/spares.txt
export ECO_NET_PREFIX := eco3_
export ECO_HOLD_MARGIN := 10
