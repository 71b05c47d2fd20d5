# ----------------------------------------------------------------------------
# log_gates.mk  Pass and fail rules read from the layout tool's logs
# ----------------------------------------------------------------------------

# Overflow gate of a global routing log: the router's last count of edges over
# the adjusted capacity is printed, and the stage fails on an edge over its full
# track count or on a log without the final congestion report
#   $(1) log
define check_global_route
	grep -q 'GRT-0096' $(1) || { echo "Global routing log has no congestion report"; exit 1; }
	grep -h 'GRT-9010\|GRT-9011' $(1) || true
	grep 'GRT-9010' $(1) | tail -n 1 | grep -q 'all have free tracks' \
	  || ! grep -q 'GRT-9010' $(1) \
	  || { echo "Global routing ends with edges over their full track count"; exit 1; }
endef
