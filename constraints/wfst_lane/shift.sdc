# Lane, scan shift at 100 MHz
set mode shift
set core_period 10000
source [file join [file dirname [info script]] lane.sdc]
