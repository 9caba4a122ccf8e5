# hia16: the sixteen-ring derivative, the frozen RTL with RINGS = 16, at 943 ps on the updated kit,
# in its own outline, built in build/hia16
BUILD := $(BUILD_ROOT)/hia16
# the RTL: a copy of the frozen RTL under this level's build folder with this patch applied,
# which sets the top's RINGS default to 16 and changes nothing else
HIA_RTL_PATCH := levels/hia16_rtl.patch
HIA_RINGS := 16
# the core clock's functional period, which the constraints read and from which they derive the port budgets
HIA_PERIOD_PS := 943
# the kit update, written under this level's build folder; its banned masters join the dont-use list
# of synthesis and of every layout stage, and its layer RC and extraction rules replace the platform's
HIA_KIT_DIR := $(BUILD)/kit
# core rows of its own outline (2:1, 54% starting utilization of its placed scan netlist);
# flow/floorplan.tcl scales the macro places and pins from the core by hia's rules
HIA_CORE_ROWS := 438
# every memory input repaired to this much hold slack at FF, since the memories have a typical view only
HIA_MEMORY_HOLD_PS := 20
# the registers behind input ports repaired to this much hold slack instead of the flow's 12 ps margin:
# in the first full pass detailed routing left 3.9 to 7.4 ps on five of them
HIA_PORT_HOLD_PS := 20
# scan enable buffers kept at their drawn sizes through timing repair, as in hia_fast
HIA_KEEP_SCAN_ENABLE_SIZES := 1
