# RELEASE 1.2
# Release 1.1's sources with the repairs of release 1.2 (the patched copy), laid out afresh at 941 ps as the level
# gemshorn_12 around release 1.0's partition. The top's scripts, settings, constraints, outline and grid are release
# 1.0's; the sources, the build folder, a placement region for the reset synchronizers and a delay cell on a
# listed set of input port paths differ.
R12_TOP := build/gemshorn_12
# The partition that the top is laid out against; continuous integration gives the placed one, with no SPEF.
R12_PARTITION_DB ?= build/osd_part/final.odb
R12_PARTITION_SPEF ?= build/osd_part/final.spef
R12_TOP_VARIABLES = GEMSHORN_BUILD=$(R12_TOP) GEMSHORN_SOURCES="$(ECO_SOURCES)" \
	GEMSHORN_PARTITION_DB=$(R12_PARTITION_DB) GEMSHORN_PARTITION_SPEF=$(R12_PARTITION_SPEF) \
	GEMSHORN_LAYOUT_OPTIONS="RESET_SYNC_REGION=1 HOLD_DELAY_PINS=flow/gemshorn_12/hold_delay_pins.txt" \
	GEMSHORN_EXTRA_INPUTS="flow/release_1_2.mk flow/gemshorn_12/hold_delay_pins.txt"

.PHONY: gemshorn_12-views gemshorn_12-synth gemshorn_12-place gemshorn_12-report gemshorn_12-cts gemshorn_12-route \
	gemshorn_12-final gemshorn_12-netlist
gemshorn_12-views gemshorn_12-synth gemshorn_12-place gemshorn_12-report gemshorn_12-cts gemshorn_12-route \
		gemshorn_12-final gemshorn_12-netlist: gemshorn_12-%: $(ECO_SRC)/patched.stamp
	$(MAKE) --no-print-directory gemshorn-$* $(R12_TOP_VARIABLES)

# CHECKS
# The grid is release 1.0's, so the committed bump feed points of release 1.0 serve this top too.
.PHONY: check-power-sources-gemshorn_12 check-floorplan-gemshorn_12 check-routed-gemshorn_12
check-power-sources-gemshorn_12: $(ECO_SRC)/patched.stamp
	$(MAKE) --no-print-directory check-power-sources $(R12_TOP_VARIABLES)

check-floorplan-gemshorn_12 check-routed-gemshorn_12: check-%-gemshorn_12: $(ECO_SRC)/patched.stamp
	$(MAKE) --no-print-directory check-$*-gemshorn $(R12_TOP_VARIABLES)

# HAND-OFF VIEWS AND TEST PATTERNS
# Release 1.0's partition and the new top, laid out against the partition views in the top's own build folder.
.PHONY: gemshorn_12-handoff gemshorn_12-patterns
gemshorn_12-handoff: $(ECO_SRC)/patched.stamp
	$(MAKE) --no-print-directory gemshorn_12-final gemshorn_12-netlist
	$(MAKE) --no-print-directory handoff HANDOFF_TOP_DIR=$(R12_TOP) HANDOFF_TOP_VIEWS=$(R12_TOP)/views

gemshorn_12-patterns: gemshorn_12-handoff
	$(MAKE) --no-print-directory patterns HANDOFF_TOP_DIR=$(R12_TOP) HANDOFF_TOP_VIEWS=$(R12_TOP)/views
