set core_period 943
set apb_period 5000
set test_level 0
source [file join [file dirname [info script]] hia_common.sdc]

# scan ports
# the chains shift only in shift mode, and their inputs are held low outside it
set_case_analysis 0 [get_ports scan_in*]
# nothing outside reads the chain outputs in functional mode
set_false_path -to [get_ports scan_out*]
