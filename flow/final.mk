# Final report settings

export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
