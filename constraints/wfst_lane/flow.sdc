# Lane, for synthesis and layout: functional timing with the test controls free
set mode flow
set core_period 909
source [file join [file dirname [info script]] lane.sdc]
