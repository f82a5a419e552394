# The clock pins of the staging SRAMs and of the banks leave the clock net before the tree is
# built and are hung on it afterwards where each needs its clock (cts.tcl). The tree is built
# from strong buffers, its skew bounded so that the port registers stay near the mean arrival.
export PRE_CTS_TCL = $(RCU_FLOW)/pre_cts.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_R -max_skew 30

# Port budgets follow the built tree, so the constraints are read again before repair. Setup is
# repaired here, hold on the global routes. Hold is repaired to 5 ps: the 10 ps uncertainty and
# 5% derates are in every check already, and 20 ps more doubled the hold buffers on the west port
# and scan paths. The routed layout is checked on extracted wires and mended by the ECO stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RCU_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN      = 5
