# CORNERS
# Both corners are loaded from the clock tree on, so that hold is repaired at
# the fast one. These settings stay out of config.mk, which is an input of
# synthesis.
FLOW_ROUTE_SETTINGS = \
  CORNERS='slow fast' \
  FLOW_SDC=flow/akermanite_fq.sdc

# TIMING REPAIR
# After the tree and after global routing, at both corners. Setup is
# repaired 20 ps beyond the A0 period. Sign-off read 3 ps less setup slack
# than global routing on the first pass, and B0 takes 45 ps more. On the
# first pass's clock tree, 86 endpoints missed 1.111 ns by up to 46 ps, so
# the margin leaves the ECO rounds fewer and smaller misses.
FLOW_ROUTE_SETTINGS += \
  SETUP_SLACK_MARGIN=20 \
  HOLD_SLACK_MARGIN=10

# CLOCK TREE
# The port budgets follow the built tree, so timing is repaired in our own
# hook after the SDC is read again.
FLOW_ROUTE_SETTINGS += \
  PRE_CTS_TCL=flow/cts.tcl \
  POST_CTS_TCL=flow/cts_repair.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  CTS_BUF_LIST='BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L'

# Leaf clusters of at most 16 flops within 30 um. On the same placement the
# tree builder's own choice (30 flops within 50 um) gave 1,185 clock buffers
# and a mean insertion of 339 ps on the free tree at the slow corner, and
# these limits 940 buffers and 323 ps, so less of the insertion takes OCV.
FLOW_ROUTE_SETTINGS += \
  CTS_CLUSTER_SIZE=16 \
  CTS_CLUSTER_DIAMETER=30

# GLOBAL ROUTING
FLOW_ROUTE_SETTINGS += \
  PRE_GLOBAL_ROUTE_TCL=flow/global_route.tcl \
  POST_GLOBAL_ROUTE_TCL=flow/global_route_report.tcl
