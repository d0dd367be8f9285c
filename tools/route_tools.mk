# CLOCK TREE
# The router's tree builder spends skew on data paths unless -max_skew bounds it. The bound is the
# skew target less a reserve for routing. CTS_ARGS replaces the flow's own tree options, so the
# buffer list is repeated here.
CTS_TOOL_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -max_skew 50

# DETAILED ROUTING
ROUTE_THREADS ?= 8

FLOW_ROUTE_MAKE = $(FLOW_MAKE) CTS_ARGS='$(CTS_TOOL_ARGS)'
