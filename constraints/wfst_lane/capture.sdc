# Lane, at-speed capture
set mode capture
set core_period 909
source [file join [file dirname [info script]] lane.sdc]
