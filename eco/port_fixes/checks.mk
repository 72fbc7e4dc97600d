# Release 1.4 ECO port_fixes: the receive lane's simulation checks on the copy with all three ECOs'
# patches. Included from the top Makefile after eco/lane_restart/checks.mk.

.PHONY: port-fixes-check-assertions

# The lane reset handshake and hold order cases of release 1.3 on this copy's receive lane. The copy is
# taken as it is, so that a planted fault in it stays (make port-fixes-source makes it).
port-fixes-check-assertions:
	$(MAKE) --no-print-directory lane-restart-check-assertions LANE_RESTART_CASE_SRC=$(PROJECT)/build/port_fixes/src \
	  LANE_RESTART_CHECKS=$(PROJECT)/build/port_fixes/assertions
