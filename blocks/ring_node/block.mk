TOP := hlt_ring_node
RTL_FILES := rtl/hlt_sync.sv rtl/hlt_ring_node.sv
RESET_PORTS := ring_rst_n
SDC_FUNC := blocks/ring_node/ring_node_func.sdc
# the node has no scan ports, so its functional constraints are its only mode
SDC_SHIFT :=
