# ECO 2
# Metal only on release 2.0's filled cluster: the changed logic is mapped onto spare
# gates by a written list, and only the changed nets are routed again.
ECO_BASE = $(BUILD)/vector_cluster
ECO_LIST := eco/eco2/spares.txt
export ECO_NET_PREFIX := eco2_
export ECO_HOLD_MARGIN := 10
