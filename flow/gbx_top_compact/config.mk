# gbx_top_compact flow settings

# gbx_top's settings, with the partition views of release 1.1
include $(PROJECT_DIR)/flow/gbx_top/config.mk

# Scripts
# BLOCK_DIR is a run-time folder that links each of gbx_top's scripts, or the
# derivative's own where it has one, since gbx_top's scripts source their
# neighbours through it.
export BLOCK_DIR = $(COMPACT_BLOCK_DIR)

# Floorplan
# The partitions stand flush with the core at both sides, and the band is
# 62.91 um tall: 388.638 x 143.91 um, 55,928.9 um2.
COMPACT_DIR := $(PROJECT_DIR)/flow/gbx_top_compact
export DIE_AREA := $(shell python3 $(COMPACT_DIR)/die_area.py $(RX_PORT_LEF) die)
export CORE_AREA := $(shell python3 $(COMPACT_DIR)/die_area.py $(RX_PORT_LEF) core)

# Clock tree
# Rows above the gearbox_out fence: gbx_top's five branch rows, the partition
# tree on the third, the data-path tree's halves and quarters on the sixth and
# scan_clk's run on the seventh, which fit under the core's top only at this step.
export CLOCK_ROW_STEP = 1.08
# The SYSREF registers' lead on the mean dev_clk register arrival at SS (ps)
# Sign-off holds registers on port paths within 5% of the period of the mean
# (47 ps), and run 27's lead of 159 ps failed it at every corner, so the lead
# stays well inside that and the SYSREF inputs' hold padding makes up the rest.
export CLOCK_SYSREF_LEAD = 20
