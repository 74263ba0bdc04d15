# Lane, memory test at speed
set mode bist
set core_period 909
source [file join [file dirname [info script]] lane.sdc]
