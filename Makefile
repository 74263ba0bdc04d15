# Greenfield-WFST build: synthesis and the physical flow of each level
#
# Each stage writes its database and DEF under build/LEVEL/ and reruns only
# when the content of its inputs changes. The tools that run each step are
# named in tools/.

THREADS ?= 8
.DEFAULT_GOAL := all
export THREADS
SHELL := /bin/bash

include tools/tools.mk
include flow/asap7.mk
# checks and simulations beside the flow, one fragment each
include $(wildcard mk/*.mk)

LEVELS := wfst_lane wfst_cluster
MODES := func shift capture bist
STAGES := 1_synth 2_floorplan 3_taps 4_pdn 5_place

rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call rtl_files,designs/wfst_lane.json)
CLUSTER_RTL := $(call rtl_files,design.json)
ifneq ($(filter-out $(CLUSTER_RTL),$(wildcard rtl/*.sv rtl/*/*.sv)),)
$(error design.json lists no $(filter-out $(CLUSTER_RTL),$(wildcard rtl/*.sv rtl/*/*.sv)))
endif
# The top is synthesized with the lane as a black box.
CLUSTER_SYNTH_RTL = $(filter-out $(filter-out rtl/lane/wfst_lane.sv,$(filter rtl/lane/%,$(CLUSTER_RTL))),$(CLUSTER_RTL))

.PHONY: all ci clean reports pictures check-floorplan check-route early function placed handoff signoff $(LEVELS) FORCE
all: $(LEVELS)
wfst_lane: build/wfst_lane/final.gds
wfst_cluster: build/wfst_cluster/final.gds
placed: build/wfst_lane/5_place.odb build/wfst_cluster/5_place.odb

# A stamp changes only when the content of the files before it changes, so
# a stage that depends on it reruns on a real edit and not on a new date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one step, keep its log, show the end of it on a failure
define run_step
	@echo "== $(2)"
	@$(1) > $(2).log 2>&1 || { tail -n 40 $(2).log; exit 1; }
endef

# views of each level
wfst_lane_LEFS = $(TECH_LEF) $(CELL_LEFS) $(LANE_MACRO_LEFS)
wfst_lane_LIBS = $(SLOW_LIBS) $(LANE_MACRO_LIBS)
wfst_lane_FAST_LIBS = $(FAST_LIBS) $(LANE_MACRO_FAST_LIBS)
wfst_lane_GDS =
wfst_lane_MACRO_LIBS = $(LANE_MACRO_LIBS)
wfst_lane_BLACKBOXES =
wfst_lane_SYNTH_RTL = $(LANE_RTL)
LANE_CORNERS := slow typical fast
LANE_ABSTRACT := build/wfst_lane/wfst_lane.lef $(foreach corner,$(LANE_CORNERS),build/wfst_lane/wfst_lane_$(corner).lib)
wfst_cluster_LEFS = $(TECH_LEF) $(CELL_LEFS) build/wfst_lane/wfst_lane.lef
wfst_cluster_LIBS = $(SLOW_LIBS) build/wfst_lane/wfst_lane_slow.lib
wfst_cluster_FAST_LIBS = $(FAST_LIBS) build/wfst_lane/wfst_lane_fast.lib
wfst_cluster_GDS = build/wfst_lane/final.gds
wfst_cluster_MACRO_LIBS = build/wfst_lane/wfst_lane_slow.lib
wfst_cluster_BLACKBOXES = wfst_lane
wfst_cluster_SYNTH_RTL = $(CLUSTER_SYNTH_RTL)

# synthesis
# $(1) level, $(2) its design description, $(3) further inputs
define synth_rules
build/$(1)/1_synth.inputs: $$($(1)_SYNTH_RTL) $(2) $(3) tools/synth.tcl $(wildcard constraints/$(1)/*.sdc) flow/asap7.mk FORCE
	$$(content_stamp)

build/$(1)/1_synth.v: build/$(1)/1_synth.inputs
	@printf '%s\n' $$($(1)_SYNTH_RTL) > build/$(1)/rtl.f
	$$(call run_step,SYNTH_TOP=$(1) SYNTH_OUT=build/$(1)/synth SYNTH_SDC=constraints/$(1)/flow.sdc \
	  SYNTH_LIBS="$$(SLOW_LIBS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" \
	  SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_FILELIST=build/$(1)/rtl.f $$(SYNTHESIZE),build/$(1)/1_synth)
	@cp build/$(1)/synth/synth.v $$@
endef

$(eval $(call synth_rules,wfst_lane,designs/wfst_lane.json,))
$(eval $(call synth_rules,wfst_cluster,design.json,$(LANE_ABSTRACT)))

# physical stages: floorplan, taps and scan flops, power grid, placement
# $(1) level, $(2) stage, $(3) its input netlist or database, $(4) its script, then further inputs
# $(5) further settings of the stage's environment
define stage_rules
build/$(1)/$(2).inputs: $(3) $(4) $(FLOW_COMMON) $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).inputs
	$$(call run_step,$$(call flow_env,$(1),$(3)) $(5) FLOW_OUT=build/$(1)/$(2) $$(LAYOUT) $(firstword $(4)),build/$(1)/$(2))
endef

flow_env = FLOW_TOP=$(1) FLOW_LEFS="$($(1)_LEFS)" FLOW_LIBS="$($(1)_LIBS)" \
  FLOW_SDC=constraints/$(1)/flow.sdc FLOW_PINS=flow/pins/$(1).order FLOW_HOOKS=tools/hooks \
  FLOW_$(if $(filter %.v,$(2)),NETLIST,DB)=$(2)
# The hook of the timing sessions on a view alone serves no stage.
FLOW_COMMON := flow/load.tcl flow/asap7.mk $(filter-out tools/hooks/view_timing.tcl,$(wildcard tools/hooks/*.tcl))

define level_stages
$(eval $(call stage_rules,$(1),2_floorplan,build/$(1)/1_synth.v,flow/$(1)/floorplan.tcl flow/$(1)/level.tcl flow/pins.tcl flow/pins/$(1).order))
$(eval $(call stage_rules,$(1),3_taps,build/$(1)/2_floorplan.odb,flow/taps.tcl flow/$(1)/level.tcl))
$(eval $(call stage_rules,$(1),4_pdn,build/$(1)/3_taps.odb,flow/$(1)/pdn.tcl flow/$(1)/level.tcl))
$(eval $(call stage_rules,$(1),5_place,build/$(1)/4_pdn.odb,flow/place.tcl flow/$(1)/level.tcl flow/scan_stitch.tcl))
$(eval $(call stage_rules,$(1),6_cts,build/$(1)/5_place.odb,flow/cts.tcl flow/scan_order.tcl flow/$(1)/level.tcl $$($(1)_FAST_LIBS),$$(call corners_env,$(1))))
$(eval $(call stage_rules,$(1),7_grt,build/$(1)/6_cts.odb,flow/grt.tcl flow/clock_balance.tcl flow/track_gaps.tcl flow/$(1)/level.tcl,$$(call corners_env,$(1)) FLOW_CLOCKS_BUILT=1))
$(eval $(call stage_rules,$(1),8_route,build/$(1)/7_grt.odb,flow/route.tcl flow/$(1)/level.tcl,$$(call corners_env,$(1)) FLOW_CLOCKS_BUILT=1))
$(eval $(call stage_rules,$(1),final,build/$(1)/8_route.odb,flow/final.tcl flow/$(1)/level.tcl,$$(call corners_env,$(1)) FLOW_CLOCKS_BUILT=1))
endef

# From the clock tree on, each stage times setup at the slow corner and hold
# at the fast one.
corners_env = FLOW_FAST_LIBS="$($(1)_FAST_LIBS)"

build/views/fast/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# GDS: the routed DEF with the cells' layouts, by the open tools' merge
build/%/final.gds: build/%/final.odb flow/gds.py
	$(call run_step,klayout -zz -r flow/gds.py -rd tech=$(KLAYOUT_TECH) -rd def=build/$*/final.def \
	  -rd lefs="$($*_LEFS)" -rd cells="$(CELL_GDS) $($*_GDS)" -rd empty='fake.*' -rd out=$@,build/$*/gds)
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# abstract of each routed level: its LEF and one timing view for each
# corner, each written in a session of its own from constraints without a
# driving cell. The top reads the lane's.
slow_LIBS = $(SLOW_LIBS)
typical_LIBS = $(TYPICAL_LIBS)
fast_LIBS = $(FAST_LIBS)
wfst_lane_abstract_LIBS = $(LANE_MACRO_LIBS)
wfst_cluster_abstract_LIBS = build/wfst_lane/wfst_lane_$(1).lib

# $(1) level
define abstract_inputs
build/$(1)/abstract.inputs: build/$(1)/final.odb flow/abstract.tcl $(FLOW_COMMON) $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)
build/$(1)/$(1).lef: build/$(1)/$(1)_slow.lib ;
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_inputs,$(level))))

# $(1) level, $(2) corner
define abstract_rules
build/$(1)/$(1)_$(2).lib: build/$(1)/abstract.inputs $(call $(1)_abstract_LIBS,$(2))
	$$(call run_step,$$(call flow_env,$(1),build/$(1)/final.odb) FLOW_LIBS="$$($(2)_LIBS) $$(call $(1)_abstract_LIBS,$(2))" \
	  FLOW_CLOCKS_BUILT=1 FLOW_SPEF=build/$(1)/final.spef FLOW_ABSTRACT=1 FLOW_CORNER=$(2) \
	  FLOW_OUT=build/$(1)/$(1) $$(LAYOUT) flow/abstract.tcl,build/$(1)/abstract_$(2))
endef
$(foreach level,$(LEVELS),$(foreach corner,$(LANE_CORNERS),$(eval $(call abstract_rules,$(level),$(corner)))))

# constraints of each mode as the timer holds them on the routed level, so
# that they read without the helper procedures that the project's files source
# $(1) level, $(2) mode
define handoff_sdc_rules
build/handoff/$(1)/sdc/$(2).sdc: build/$(1)/final.odb flow/sdc.tcl $(FLOW_COMMON) $(wildcard constraints/$(1)/*.sdc)
	@mkdir -p $$(@D)
	$$(call run_step,$$(call flow_env,$(1),build/$(1)/final.odb) FLOW_SDC=constraints/$(1)/$(2).sdc FLOW_CLOCKS_BUILT=1 \
	  FLOW_OUT=$$@ $$(LAYOUT) flow/sdc.tcl,build/$(1)/sdc_$(2))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# hand-off views of each level: GDS, LEF, Liberty, netlist, SPEF, the SDC of
# every mode and the pin order
HANDOFF_VIEWS = final.gds $(1).lef $(foreach corner,$(LANE_CORNERS),$(1)_$(corner).lib) final.v final.spef
define handoff_rules
build/handoff/$(1)/.done: $(addprefix build/$(1)/,$(call HANDOFF_VIEWS,$(1))) $(foreach mode,$(MODES),build/handoff/$(1)/sdc/$(mode).sdc) flow/pins/$(1).order
	cp build/$(1)/final.gds $$(@D)/$(1).gds
	cp build/$(1)/final.v $$(@D)/$(1).v
	cp build/$(1)/final.spef $$(@D)/$(1).spef
	cp build/$(1)/$(1).lef $(foreach corner,$(LANE_CORNERS),build/$(1)/$(1)_$(corner).lib) $$(@D)/
	cp flow/pins/$(1).order $$(@D)/$(1).pins
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
handoff: $(foreach level,$(LEVELS),build/handoff/$(level)/.done)

# placed timing in every mode
# $(1) level, $(2) mode
define report_rules
build/$(1)/5_place.$(2).rpt: build/$(1)/5_place.odb flow/report.tcl $(wildcard constraints/$(1)/*.sdc)
	$$(call run_step,$$(call flow_env,$(1),build/$(1)/5_place.odb) FLOW_SDC=constraints/$(1)/$(2).sdc \
	  FLOW_REPORT=$$@ $$(LAYOUT) flow/report.tcl,build/$(1)/5_place.$(2))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call report_rules,$(level),$(mode)))))
PLACED_REPORTS := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),build/$(level)/5_place.$(mode).rpt))

# routed timing in every mode at each corner, on the extracted wires
# $(1) level, $(2) mode, $(3) corner
define routed_report_rules
build/$(1)/final.$(2).$(3).rpt: build/$(1)/final.odb flow/report.tcl $(wildcard constraints/$(1)/*.sdc)
	$$(call run_step,$$(call flow_env,$(1),build/$(1)/final.odb) FLOW_LIBS="$$($(1)_$(3)_LIBS)" \
	  FLOW_SDC=constraints/$(1)/$(2).sdc FLOW_CLOCKS_BUILT=1 FLOW_SPEF=build/$(1)/final.spef \
	  FLOW_REPORT=$$@ $$(LAYOUT) flow/report.tcl,build/$(1)/final.$(2).$(3))
endef
wfst_lane_slow_LIBS = $(wfst_lane_LIBS)
wfst_lane_fast_LIBS = $(wfst_lane_FAST_LIBS)
wfst_cluster_slow_LIBS = $(wfst_cluster_LIBS)
wfst_cluster_fast_LIBS = $(wfst_cluster_FAST_LIBS)
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,slow fast,$(eval $(call routed_report_rules,$(level),$(mode),$(corner))))))
ROUTED_REPORTS := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,slow fast,build/$(level)/final.$(mode).$(corner).rpt)))
REPORTS := $(PLACED_REPORTS) $(ROUTED_REPORTS)

reports: $(REPORTS)
	@for report in $^; do printf '%-40s %s\n' $$report "$$(head -n 1 $$report)"; done

# pictures of the placed and routed levels, in microns a pixel, for pictures
# of about 400 pixels across
wfst_lane_PICTURE_RESOLUTION = 0.5
wfst_cluster_PICTURE_RESOLUTION = 2.0
# The cluster's pictures draw each lane from a copy of its abstract whose
# obstructions are the lane's macros and cells, so that they show inside it.
wfst_lane_PICTURE_LEFS = $(wfst_lane_LEFS)
wfst_cluster_PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) build/wfst_lane/picture.lef
build/wfst_lane/picture.lef: build/wfst_lane/final.def build/wfst_lane/wfst_lane.lef scripts/picture_lef.py
	python3 scripts/picture_lef.py --def build/wfst_lane/final.def --abstract build/wfst_lane/wfst_lane.lef \
	  --cells $(wfst_lane_LEFS) --out $@
build/wfst_cluster/5_place.png build/wfst_cluster/final.png: build/wfst_lane/picture.lef
picture = QT_QPA_PLATFORM=offscreen FLOW_LEFS="$($(1)_PICTURE_LEFS)" FLOW_DEF=$(2) FLOW_OUT=$(3) \
  FLOW_RESOLUTION=$($(1)_PICTURE_RESOLUTION) openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl \
  > $(basename $(3)).picture.log 2>&1
build/%/5_place.png: build/%/5_place.def flow/picture.tcl
	$(call picture,$*,$<,$@)
build/%/final.png: build/%/final.def flow/picture.tcl
	$(call picture,$*,$<,$@)
pictures: $(foreach level,$(LEVELS),build/$(level)/5_place.png build/$(level)/final.png)

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# the placed levels against the floorplan and scan targets
build/%/5_place.def: build/%/5_place.odb ;
build/%/final.def build/%/final.v build/%/final.spef: build/%/final.odb ;
build/%/7_grt.log build/%/7_grt.congestion.rpt: build/%/7_grt.odb ;
build/%/8_route.log: build/%/8_route.odb ;

lef_args = $(foreach lef,$(1),--lef $(lef))
LANE_CHECK_LEFS := $(CELL_LEFS) $(LANE_MACRO_LEFS)
CLUSTER_CHECK_LEFS := $(CELL_LEFS) build/wfst_lane/wfst_lane.lef

check-floorplan: build/wfst_lane/5_place.def build/wfst_cluster/5_place.def
	python3 scripts/check_floorplan.py wfst_lane build/wfst_lane/5_place.def $(call lef_args,$(LANE_CHECK_LEFS))
	python3 scripts/check_floorplan.py wfst_cluster build/wfst_cluster/5_place.def $(call lef_args,$(CLUSTER_CHECK_LEFS))
	@# The check must also catch a lane whose first west macro is turned to face the die edge.
	sed '0,/ fakeram_256x64 + FIXED ( [0-9]* [0-9]* ) FN ;/s/ ) FN ;/ ) N ;/' build/wfst_lane/5_place.def > build/wfst_lane/turned_macro.def
	! python3 scripts/check_floorplan.py wfst_lane build/wfst_lane/turned_macro.def $(call lef_args,$(LANE_CHECK_LEFS)) > build/wfst_lane/turned_macro.txt
	grep -q '^FAIL macro orientation' build/wfst_lane/turned_macro.txt
	grep -q '^FAIL pin edges' build/wfst_lane/turned_macro.txt

# the routed levels against overflow, router markers and slack
ROUTE_CHECK_FILES = 7_grt.log 7_grt.congestion.rpt 8_route.log $(foreach mode,$(MODES),final.$(mode).slow.rpt final.$(mode).fast.rpt)
check-route: $(foreach level,$(LEVELS),$(addprefix build/$(level)/,$(ROUTE_CHECK_FILES)))
	python3 scripts/check_route.py $(LEVELS)
	@# The check must also catch a lane with router markers left.
	rm -rf build/route-check-bad
	mkdir -p build/route-check-bad/wfst_lane
	for file in $(ROUTE_CHECK_FILES); do [ ! -e build/wfst_lane/$$file ] || cp build/wfst_lane/$$file build/route-check-bad/wfst_lane/; done
	sed -i 's/^Routing: .*/Routing: 0 wiring faults, 3 router markers/' build/route-check-bad/wfst_lane/8_route.log
	! python3 scripts/check_route.py --root build/route-check-bad wfst_lane > build/route-check-bad/check.txt
	grep -q '^FAIL route/wfst_lane/router_markers' build/route-check-bad/check.txt
	@# It must also catch a congestion report lost while the log says that edges remain over capacity.
	grep -q '^Global route: edges over capacity remain' build/route-check-bad/wfst_lane/7_grt.log
	rm build/route-check-bad/wfst_lane/7_grt.congestion.rpt
	! python3 scripts/check_route.py --root build/route-check-bad wfst_lane > build/route-check-bad/check_lost.txt
	grep -q '^FAIL route/wfst_lane: .*congestion.rpt: missing' build/route-check-bad/check_lost.txt
	@# It must also catch a top whose global route leaves edges short of free tracks.
	mkdir -p build/route-check-bad/wfst_cluster
	for file in $(ROUTE_CHECK_FILES); do [ ! -e build/wfst_cluster/$$file ] || cp build/wfst_cluster/$$file build/route-check-bad/wfst_cluster/; done
	grep -q ' 0 gcell edges short of free tracks' build/route-check-bad/wfst_cluster/7_grt.log
	sed -i 's/ 0 gcell edges short of free tracks/ 2 gcell edges short of free tracks/' build/route-check-bad/wfst_cluster/7_grt.log
	! python3 scripts/check_route.py --root build/route-check-bad wfst_cluster > build/route-check-bad/check_cluster.txt
	grep -q '^FAIL route/wfst_cluster/overflow' build/route-check-bad/check_cluster.txt

# sign-off's early checks of the constraints and taps on each placed level
early: build/wfst_lane/5_place.def build/wfst_cluster/5_place.def
	signoff run signoff/wfst_lane.toml --early build/wfst_lane/5_place.def
	signoff run signoff/wfst_cluster.toml --early build/wfst_cluster/5_place.def

# sign-off's function checks of each level: the lock, the design, every
# bench run on the RTL, the mutants, and line and branch coverage
function: $(foreach level,$(LEVELS),build/signoff-function/$(level).done)
build/signoff-function/%.done: FORCE
	@mkdir -p $(@D)
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage --out build/signoff-function/$*
	@touch $@

ci: function arc-lanes all reports check-floorplan check-route sram-pads early equivalence

# sign-off of every level from its routed layout, lane first, then the
# project's own checks of what the command does not measure. Every step runs,
# and the target fails if any of them failed.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS ?= check-floorplan targets sram-pads ir-drop flat-timing abstract-timing skew scan-sim bist-sim reset-sim test-floor
signoff: handoff reports
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff-$$level.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
