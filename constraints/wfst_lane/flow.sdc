# Lane, for synthesis and layout: functional timing with the test controls free
set mode flow
set core_period 909
source [file join [file dirname [info script]] lane.sdc]

# The repair on extracted wires reads most nets by a quick estimate, a few
# percent light, and the first full sign-off found ten pins at 340 ps against
# the cells' 320 ps limit at the slow corner that the layout had read as met.
# The layout keeps a tenth of the limit in hand. The timing views take the
# cells' own limits.
if {![info exists ::env(FLOW_ABSTRACT)]} {
  set_max_transition 288 [current_design]
}

# An upper lane's output crosses the lower lane on 200 um of M7, which the
# sign-off extraction models as one resistor of about 2.5 kOhm with the wire's
# coupling at its far end. Behind a BUFx3 or BUFx4, which the limit above
# allows, the far end reads up to 450 ps, so the layout drives each output
# about as hard as a BUFx8 does into its load budget.
if {![info exists ::env(FLOW_ABSTRACT)]} {
  set_max_transition 90 [all_outputs]
}
