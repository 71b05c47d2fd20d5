# ----------------------------------------------------------------------------
# log_gates.mk  Pass and fail rules read from the layout tool's logs
# ----------------------------------------------------------------------------

# Overflow gate of a global routing log: the router's last count of edges over
# the adjusted capacity is printed, and the stage fails on an edge over its full
# track count or on a log without the final congestion report. The router
# reports edges short of free tracks either in its GRT-9010 line or, where the
# die is crowded, only in a GRT-9012 warning, so both are read. Edges short
# of free tracks pass where signoff/pending lists the level's flow.grt.short,
# since detailed routing may still close them, and a listed count of zero
# fails.
#   $(1) log  $(2) pending file  $(3) key of the level's row
define check_global_route
	grep -q 'GRT-0096' $(1) || { echo "Global routing log has no congestion report"; exit 1; }
	grep -h 'GRT-9010\|GRT-9011\|GRT-9012' $(1) || true
	grep 'GRT-9010' $(1) | tail -n 1 | grep -q 'all have free tracks' \
	  || ! grep -q 'GRT-9010' $(1) \
	  || { echo "Global routing ends with edges over their full track count"; exit 1; }
	short=$$(grep 'GRT-9012' $(1) | tail -n 1 | sed -n 's/.* \([0-9][0-9]*\) gcell edges short of free tracks.*/\1/p'); \
	if grep -q 'GRT-9012' $(1) && ! grep 'GRT-9012' $(1) | tail -n 1 | grep -q 'gcell edges short of free tracks'; then \
	  echo "Global routing log has a GRT-9012 line without a count of edges short of free tracks"; exit 1; \
	fi; \
	listed=$$(grep -c '^$(3) ' $(2) || true); \
	if [ -n "$$short" ] && [ "$$short" -gt 0 ]; then \
	  echo "Global routing ends with $$short gcell edges short of free tracks"; \
	  [ "$$listed" -gt 0 ] || exit 1; \
	  echo "OPEN $(3): listed in $(2)"; \
	elif [ "$$listed" -gt 0 ]; then \
	  echo "FAIL $(3) listed in $(2) with no gcell edge short of free tracks"; exit 1; \
	fi
endef

# Detailed routing gate: the router's count of violations after its last
# round, and no unrouted net. A count above zero fails unless signoff/pending
# lists the key given (LEVEL.flow.route.drc or LEVEL.flow.eco.drc, without
# the prefix at the flat block), and a listed count of zero fails too. With
# a fourth argument, a log in which the router did not run passes, and so
# does one whose repair was discarded for the routing stage's database.
#   $(1) log  $(2) pending file  $(3) key  $(4) optional
define check_detailed_route
	test -s $(1) || { echo "No log $(1)"; exit 1; }; \
	if [ -n "$(4)" ] && ! grep -q 'DRT-0194' $(1); then echo "No detailed routing in $(1)"; exit 0; fi; \
	if [ -n "$(4)" ] && grep -q "database kept unrepaired" $(1); then echo "The repair's route in $(1) was discarded, the routing stage's database stands"; exit 0; fi; \
	grep -q 'DRT-0198' $(1) || { echo "Detailed routing log $(1) has no end of routing"; exit 1; }; \
	! grep -q 'unrouted nets' $(1) || { echo "Detailed routing left unrouted nets"; exit 1; }; \
	count=$$(grep 'DRT-0199' $(1) | tail -n 1 | sed -n 's/.*Number of violations = \([0-9]*\)\..*/\1/p'); \
	listed=$$(grep -c '^$(subst .,\.,$(3)) ' $(2) || true); \
	[ -n "$$count" ] || { echo "Detailed routing log $(1) has no violation count"; exit 1; }; \
	echo "Router violations after the last round in $(1): $$count"; \
	if [ "$$count" -gt 0 ] && [ "$$listed" -eq 0 ]; then echo "FAIL router violations not listed in $(2) as $(3)"; exit 1; fi; \
	if [ "$$count" -eq 0 ] && [ "$$listed" -ne 0 ]; then echo "FAIL $(3) listed in $(2) with no violation"; exit 1; fi; \
	if [ "$$count" -gt 0 ]; then echo "OPEN $(3): listed in $(2)"; else echo "PASS $(3): no violation"; fi
endef

# Static drop gate of the final layout's own analysis: each supply net's
# percentage drop is printed, and the check fails on a net over the limit or
# on a log without both nets
#   $(1) log  $(2) limit in percent
define check_supply_drop
	test -s $(1) || { echo "No log $(1)"; exit 1; }; \
	for net in VDD VSS; do \
	  drop=$$(awk -v net=$$net '/^Net *:/ {current=$$3} /^Percentage drop *:/ && current==net {print $$4}' $(1) | tail -n 1); \
	  [ -n "$$drop" ] || { echo "FAIL no drop of $$net in $(1)"; exit 1; }; \
	  echo "Static drop of $$net at the chip's bumps: $$drop%"; \
	  awk -v drop=$$drop -v limit=$(2) 'BEGIN {exit !(drop <= limit)}' || { echo "FAIL $$net drop $$drop% over $(2)%"; exit 1; }; \
	done
endef
