# Hand-off views of a routed level: DEF, netlist, parasitics, constraints

source flow/load.tcl
source flow/$::env(FLOW_TOP)/level.tcl

stage_hook final

set out $::env(FLOW_OUT)
write_db $out.odb
write_def $out.def
write_verilog $out.v
write_sdc $out.sdc

# ASAP7 has one set of extraction rules, so one SPEF serves every corner. A
# layout with router markers is still extracted, so that its timing can be
# read; the routing check judges the markers.
tool_step final_extract
write_spef $out.spef

