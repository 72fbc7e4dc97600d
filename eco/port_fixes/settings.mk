# Release 1.4: mends of behaviour at the ports, as a patch after release 1.3's, laid out afresh.
# Their cones reach 673 registers and 6,560 cells, more than an edit of 1.3's routed layout can route
# (run record Release 1.4), so the patched copy goes through the whole flow of release 1.1.

PORT_FIXES_RTL_PATCH ?= eco/port_fixes/rtl.patch
PORT_FIXES_TB_PATCH ?= eco/port_fixes/tb.patch
PORT_FIXES_PATCHES ?= $(LANE_RESTART_PATCHES) $(PORT_FIXES_RTL_PATCH) $(PORT_FIXES_TB_PATCH)
PORT_FIXES_LAYOUT := full

# The shift pass repairs the afresh layout to 20 ps of shift setup by the flow's own extraction, which
# read the lane reset path 18 ps below sign-off on the first layout (run record Release 1.4)
PORT_FIXES_SHIFT_SETUP_GOAL := 20

$(eval $(call eco_stage,PORT_FIXES,port-fixes,port_fixes))
