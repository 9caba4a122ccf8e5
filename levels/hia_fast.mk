# hia_fast: the speed grade, the frozen RTL at 833 ps (1.2 GHz) on the updated kit, in hia's outline and pins,
# built in build/hia_fast
BUILD := $(BUILD_ROOT)/hia_fast
# the core clock's functional period, which the constraints read and from which they derive the port budgets
HIA_PERIOD_PS := 833
# the kit update, written under this level's build folder; its banned masters join the dont-use list
# of synthesis and of every layout stage, and its layer RC and extraction rules replace the platform's
HIA_KIT_DIR := $(BUILD)/kit
# outline, pins and macro places: flow/floorplan.tcl, the same for every level
# every memory input repaired to this much hold slack at FF, since the memories have a typical view only
HIA_MEMORY_HOLD_PS := 20
# scan enable buffers kept at their drawn sizes through timing repair: with the update's wire capacitance,
# shrunk buffers of the tree's top level missed the slew limit after routing
HIA_KEEP_SCAN_ENABLE_SIZES := 1
