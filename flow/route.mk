# Brehat-CFU routing and final stages on asap7, after the clock tree
include $(BREHAT_ROOT)/flow/cts.mk

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(BREHAT_ROOT)/flow/scripts/route_layers.tcl

# Final report
# Static drop is judged in sign-off with the macros' power. The flow's own
# analysis would stop on M8 and M9, which the platform gives no resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
