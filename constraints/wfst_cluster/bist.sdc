# Cluster, memory test at speed
set mode bist
source [file join [file dirname [info script]] cluster.sdc]
