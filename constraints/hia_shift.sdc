set core_period 10000
set apb_period 10000
set test_level 1
source [file join [file dirname [info script]] hia_common.sdc]
