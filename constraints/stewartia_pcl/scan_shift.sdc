# STEWARTIA-PCL top, scan shift

set clock_period 20.0
set test_mode_value 1
set scan_en_value 1
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] tester.sdc]
