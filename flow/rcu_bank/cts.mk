# The SRAM clock pins are taken off the net before the tree is built and hung on an early branch
# after it. The tree is built from strong buffers and estimated on M5 (parasitics.tcl).
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R

# port budgets follow the built tree, so the constraints are read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl

# Hold is repaired with 10 ps to spare, because flat timing reads hold inside a block 4 to 6 ps
# worse and the placement estimate is not the extracted layout.
export HOLD_SLACK_MARGIN = 10
