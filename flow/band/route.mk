# global route
# diodes go in at the inputs first, and the repair takes both modes again
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/band/route_inputs.tcl
