# Equivalence of the last netlist of the flow with the RTL, by eqcheck

EQ_THREADS ?= 4
EQ_LEVELS := wfst_lane wfst_cluster
EQ_WORK ?= $(realpath build)/eq

wfst_lane_EQ_NETLIST ?= build/wfst_lane/final.v
wfst_cluster_EQ_NETLIST ?= build/wfst_cluster/final.v
wfst_lane_EQ_SYNTH ?= build/wfst_lane/1_synth.v
wfst_cluster_EQ_SYNTH ?= build/wfst_cluster/1_synth.v
wfst_lane_EQ_STAGES ?= build/wfst_lane/synth/stages
wfst_cluster_EQ_STAGES ?= build/wfst_cluster/synth/stages

# libraries of the reference and of the proofs
wfst_lane_EQ_REF_LIBS = $(SLOW_LIBS) $(LANE_MACRO_LIBS)
wfst_cluster_EQ_REF_LIBS = $(SLOW_LIBS)
wfst_lane_EQ_LIBS = $(wfst_lane_EQ_REF_LIBS)
wfst_cluster_EQ_LIBS = $(SLOW_LIBS) build/wfst_lane/wfst_lane_slow.lib

# scan pins of the hard blocks, tied low in the copies of the netlists
wfst_lane_EQ_BOX_PINS =
wfst_cluster_EQ_BOX_PINS = wfst_lane/scan_in

.PHONY: eqcheck eqcheck-bad-input $(addprefix eqcheck-,$(EQ_LEVELS))
eqcheck: $(addprefix eqcheck-,$(EQ_LEVELS))

# job file of one proof, from its template
# $(1) level, $(2) proof
define eq_job
sed -e "s|@LIBERTY@|$(foreach lib,$($(1)_EQ_LIBS),'$(realpath $(lib))',)|; s|,\]|]|; s|@THREADS@|$(EQ_THREADS)|" \
	  tools/eqcheck/$(1).$(2).yaml > $(EQ_WORK)/$(1)/$(2)/job.yaml
endef

# run one proof in its folder, where only exit 0 is a pass
# $(1) level, $(2) proof
define eq_run
cd $(EQ_WORK)/$(1)/$(2) && { time eqcheck --config job.yaml > run.log 2>&1; } 2> time.log \
	  || { grep -v 'search is at work' run.log | tail -n 20 | cut -c1-600; exit 1; }
	@grep -q 'Verdict: EQUIVALENT (exit 0)' $(EQ_WORK)/$(1)/$(2)/run.log
	@echo "$(1) $(2): EQUIVALENT in $$(grep real $(EQ_WORK)/$(1)/$(2)/time.log | cut -f2)"
endef

# Each level is proved in two steps: the synthesized netlist against the RTL,
# guided by the stages of synthesis, then the last netlist of the flow
# against the synthesized one, register by register. The check refuses a
# path through a symbolic link and inputs in the folder it runs in, so each
# proof runs in the real folder behind build/ with its inputs one below.
# $(1) level
define eqcheck_rules
eqcheck-$(1): $$($(1)_EQ_NETLIST) $$($(1)_EQ_SYNTH) tools/eqcheck/$(1).synth.yaml tools/eqcheck/$(1).final.yaml tools/eqcheck/cut_scan.tcl FORCE
	@test -d "$$(realpath build)" || { echo "no build folder"; exit 1; }
	@test -d $$($(1)_EQ_STAGES) || { echo "missing synthesis stages $$($(1)_EQ_STAGES)"; exit 1; }
	@for lib in $$($(1)_EQ_LIBS); do test -f $$$$lib || { echo "missing library $$$$lib"; exit 1; }; done
	rm -rf $$(EQ_WORK)/$(1)
	mkdir -p $$(EQ_WORK)/$(1)/synth/in $$(EQ_WORK)/$(1)/final/in

	gatesyn ref --top $(1) $$(addprefix --lib ,$$($(1)_EQ_REF_LIBS)) $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) \
	  --remove-port scan_out --threads $$(EQ_THREADS) --findings $$(EQ_WORK)/$(1)/synth/in/ref.findings \
	  -o $$(EQ_WORK)/$(1)/synth/in/ref.v $$($(1)_SYNTH_RTL) > $$(EQ_WORK)/$(1)/synth/ref.log 2>&1 \
	  || { cat $$(EQ_WORK)/$(1)/synth/ref.log; exit 1; }
	tclsh tools/eqcheck/cut_scan.tcl $$($(1)_EQ_SYNTH) $$(EQ_WORK)/$(1)/synth/in/net.v scan_out '' '$$($(1)_EQ_BOX_PINS)'
	cp -r $$($(1)_EQ_STAGES) $$(EQ_WORK)/$(1)/synth/in/stages
	$$(call eq_job,$(1),synth)
	$$(call eq_run,$(1),synth)

	cp $$(EQ_WORK)/$(1)/synth/in/net.v $$(EQ_WORK)/$(1)/final/in/synth.v
	tclsh tools/eqcheck/cut_scan.tcl $$($(1)_EQ_NETLIST) $$(EQ_WORK)/$(1)/final/in/net.v scan_out 'SDFH*/SI' '$$($(1)_EQ_BOX_PINS)'
	$$(call eq_job,$(1),final)
	$$(call eq_run,$(1),final)
endef
$(foreach level,$(EQ_LEVELS),$(eval $(call eqcheck_rules,$(level))))

# The proofs must fail on a netlist with one gate changed: the first
# two-input AND of the lane's last netlist becomes an OR, and the check must
# find the two unequal (exit 1), not merely give up.
eqcheck-bad-input: $(wfst_lane_EQ_NETLIST)
	@mkdir -p build/eq/bad-input
	sed '0,/^ *AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $< > build/eq/bad-input/wfst_lane.v
	! cmp -s $< build/eq/bad-input/wfst_lane.v
	! $(MAKE) --no-print-directory eqcheck-wfst_lane wfst_lane_EQ_NETLIST=build/eq/bad-input/wfst_lane.v \
	  EQ_WORK=$(realpath build)/eq/bad-input
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' build/eq/bad-input/wfst_lane/final/run.log

# the flow-neutral name that the Makefile calls
.PHONY: equivalence
equivalence: eqcheck
