# ECO 1
# The released cluster's filled database takes the cones of ERROR's unit field and of the
# new ID, and keeps the rest of its layout.
ECO_BASE = $(BUILD)/vector_cluster
ECO_SCRIPT := flow/eco_cones.tcl
ECO_SETTINGS :=
