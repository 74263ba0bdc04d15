# Cluster, for synthesis and layout: functional timing with scan_en free
set mode flow
source [file join [file dirname [info script]] cluster.sdc]

# lane insertion delay before the tree
# The lanes' timing views carry their own clock trees, 242 to 291 ps at the
# slow corner, and the top's tree delays the top's registers to match. Until
# that tree is built, the top's clock pins get that latency as an ideal one,
# so that synthesis and placement see the lane boundary as it will be.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency 250 [get_clocks core_clk]
  set_clock_latency 0 [get_pins {g_lane*/core_clk}]
}
