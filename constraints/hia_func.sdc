# The core clock's period in ps is the level's (HIA_PERIOD_PS in its settings); hia's 943 where none is given.
if {[info exists ::env(HIA_PERIOD_PS)] && $::env(HIA_PERIOD_PS) ne ""} {
    set func_period $::env(HIA_PERIOD_PS)
} else {
    set func_period 943
}
set core_period $func_period
set apb_period 5000
set test_level 0
source [file join [file dirname [info script]] hia_common.sdc]

# scan ports
# the chains shift only in shift mode, and their inputs are held low outside it
set_case_analysis 0 [get_ports scan_in*]
# nothing outside reads the chain outputs in functional mode
set_false_path -to [get_ports scan_out*]
