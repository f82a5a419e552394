# fill and final layout, merged with the bank's layout and the kit's cells. The FIFO SRAMs have no layout.
export ADDITIONAL_GDS        = $(RCU_BANK_GDS)
export GDS_ALLOW_EMPTY       = fake.*
export POST_FINAL_REPORT_TCL = $(RCU_FLOW)/final_report.tcl
