# Cluster, for synthesis and layout: functional timing with scan_en free
set mode flow
source [file join [file dirname [info script]] cluster.sdc]
