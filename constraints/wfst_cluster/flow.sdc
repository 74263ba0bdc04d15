# Cluster, for synthesis and layout: functional timing with the test controls free
set mode flow
source [file join [file dirname [info script]] cluster.sdc]
