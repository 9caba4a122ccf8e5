# The port budgets stay the functional ones, derived from the level's core period (HIA_PERIOD_PS), hia's 943
# where none is given; the chains shift at 10 ns.
if {[info exists ::env(HIA_PERIOD_PS)] && $::env(HIA_PERIOD_PS) ne ""} {
    set func_period $::env(HIA_PERIOD_PS)
} else {
    set func_period 943
}
set core_period 10000
set apb_period 10000
set test_level 1
source [file join [file dirname [info script]] hia_common.sdc]

# resets
# both resets stay released while the chains shift, so the reset bypass is not timed in this mode
set_case_analysis 1 [get_ports rst_n]
# the same for the pclk domain
set_case_analysis 1 [get_ports presetn]
