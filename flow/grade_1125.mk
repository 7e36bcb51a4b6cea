# SPEED GRADE 1.125 GHZ
# Release 1.1's sources (the patched copy) laid out afresh at 888 ps, as the levels osd_part_1125 and
# gemshorn_1125. Release 1.0 and 1.1 build as before; the grade shares their scripts and adds SLVT, which only
# its own swap by path places (flow/vt_plan.tcl).
GRADE_VT_FLAVORS := RVT LVT SLVT

# PARTITION
# The patch leaves the partition's sources as they are; the grade still takes them from the patched copy,
# which is release 1.1 as a whole.
GRADE_PART := build/osd_part_1125
GRADE_PART_SOURCES := $(addprefix $(ECO_SRC)/,$(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv))
$(GRADE_PART_SOURCES): $(ECO_SRC)/patched.stamp ;
$(eval $(call partition_level,osd_part_1125,$(GRADE_PART),$(GRADE_PART_SOURCES),$(GRADE_VT_FLAVORS),flow/vt_plan.tcl flow/osd_part_1125/pins.tcl))
osd_part_1125_ENV += OUTLINE="149.688 239.490" PIN_PLACEMENT=flow/osd_part_1125/pins.tcl
