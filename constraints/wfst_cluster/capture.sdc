# Cluster, at-speed capture
set mode capture
source [file join [file dirname [info script]] cluster.sdc]
