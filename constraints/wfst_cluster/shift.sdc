# Cluster, scan shift at 100 MHz
set mode shift
source [file join [file dirname [info script]] cluster.sdc]
