set core_period 10000
set apb_period 10000
set test_level 1
source [file join [file dirname [info script]] hia_common.sdc]

# resets
# both resets stay released while the chains shift, so the reset bypass is not timed in this mode
set_case_analysis 1 [get_ports rst_n]
# the same for the pclk domain
set_case_analysis 1 [get_ports presetn]
