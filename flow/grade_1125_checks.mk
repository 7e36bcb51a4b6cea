# SPEED GRADE 1.125 GHZ: CHECKS AND PICTURES OF THE GRADE
# The targets run the top's rules in the grade's own make, as flow/grade_1125.mk does, so they take the same
# partition database as the grade's placement.

# BUMP FEED POINTS
# The grade's sign-off configuration includes a committed copy of the points that its grid stage writes.
GRADE_POWER_SOURCES := signoff/gemshorn_1125.power.toml

.PHONY: gemshorn_1125-power-sources check-power-sources-gemshorn_1125 check-floorplan-gemshorn_1125 \
	check-routed-gemshorn_1125
gemshorn_1125-power-sources: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory $(GRADE_TOP)/2_pdn.stamp $(GRADE_TOP_VARIABLES)
	cp $(GRADE_TOP)/power_sources.toml $(GRADE_POWER_SOURCES)

check-power-sources-gemshorn_1125: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory $(GRADE_TOP)/2_pdn.stamp $(GRADE_TOP_VARIABLES)
	@cmp $(GRADE_TOP)/power_sources.toml $(GRADE_POWER_SOURCES) \
		&& echo "bump feed points: $(GRADE_POWER_SOURCES) matches the layout"

# FLOORPLAN CHECKS
# The top's checks again, in the grade's make of the top, with SLVT among the cell views.
check-floorplan-gemshorn_1125 check-routed-gemshorn_1125: check-%-gemshorn_1125: $(RELEASE_13_SRC)/patched.stamp
	$(MAKE) --no-print-directory check-$*-gemshorn $(GRADE_TOP_VARIABLES) VT_FLAVORS="$(GRADE_VT_FLAVORS)"

# LAYOUT PICTURES
.PHONY: pictures-1125
pictures-1125: $(GRADE_PART)/final.def $(GRADE_TOP)/final.v
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(GRADE_PART)/final.def PNG=runs/osd_part_1125-routed.png \
		RESOLUTION=0.3 openroad -no_splash -exit flow/image.tcl > $(GRADE_PART)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(GRADE_TOP)/final.def PNG=runs/gemshorn_1125-routed.png \
		RESOLUTION=0.6 PARTITION_LEF=$(GRADE_TOP)/views/osd_part.lef openroad -no_splash -exit flow/image.tcl \
		> $(GRADE_TOP)/picture.log 2>&1
