# Lane, functional mode
set mode func
set core_period 909
source [file join [file dirname [info script]] lane.sdc]
