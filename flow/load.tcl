# Views of the kit and the macros, the netlist or the last stage's database

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}

read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# additions of the layout tool to a stage, kept with the tool's other files
proc stage_hook {stage} {
  set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}
