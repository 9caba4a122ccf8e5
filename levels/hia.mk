# hia: the released grade, 943 ps on the installed kit, built in build/
# Every level's settings stand in one file like this one, read by the Makefile for LEVEL.
BUILD := $(BUILD_ROOT)
# the core clock's functional period, which the constraints read and from which they derive the port budgets
HIA_PERIOD_PS := 943
# the kit's update (its layer RC, extraction rules and banned masters), or empty for the installed kit
HIA_KIT_DIR :=
# outline, pins and macro places: flow/floorplan.tcl, the same for every level
# no memory hold target of its own: hold repair takes the constraints alone, as released
HIA_MEMORY_HOLD_PS :=
# scan enable buffers held at their sizes through timing repair, as at hia_fast and hia16: with every
# clock gate's test enable on the leaves, repair left to itself shrank the upper levels to BUFx2 and
# strung INVx1 chains below them, which missed the 320 ps slew limit at SS in the sign-off
HIA_KEEP_SCAN_ENABLE_SIZES := 1
