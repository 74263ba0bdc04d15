# Flat timing of the cluster with its eight lanes, and core_clk skew across the hierarchy

# inputs, LEVEL and CORNER standing for the level and the corner in FLAT_SPEF
FLAT_TOP_NETLIST ?= build/wfst_cluster/final.v
FLAT_LANE_NETLIST ?= build/wfst_lane/final.v
# The kit has one set of extraction rules, so one SPEF of each level serves
# both corners.
FLAT_SPEF ?= build/LEVEL/final.spef
FLAT_PENDING ?= signoff/pending
FLAT_THREADS ?= 4
FLAT_DIR ?= build/flat

FLAT_CORNERS := slow fast
FLAT_MODES := func shift capture bist
flat_spef = $(subst CORNER,$(2),$(subst LEVEL,$(1),$(FLAT_SPEF)))
flat_slow_LIBS = $(SLOW_LIBS) $(LANE_MACRO_LIBS)
flat_fast_LIBS = $(FAST_LIBS) $(LANE_MACRO_LIBS)

.PHONY: flat-timing skew

# Taps, fillers and decaps have no timing view and no pins, so they are
# dropped from the copies that the timer reads.
physical_only := ^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$

# The stamp changes with the content or the names of the inputs, so that
# pointing the variables at other files reruns every session.
FLAT_SPEFS = $(foreach level,wfst_cluster wfst_lane,$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner))))
$(FLAT_DIR)/inputs: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_SPEFS) FORCE
	$(content_stamp)

$(FLAT_DIR)/netlist/wfst_cluster.v: $(FLAT_DIR)/inputs
	@mkdir -p $(@D)
	grep -vE '$(physical_only)' $(FLAT_TOP_NETLIST) > $@

$(FLAT_DIR)/netlist/wfst_lane.v: $(FLAT_DIR)/inputs
	@mkdir -p $(@D)
	grep -vE '$(physical_only)' $(FLAT_LANE_NETLIST) > $@

FLAT_NETLISTS := $(FLAT_DIR)/netlist/wfst_cluster.v $(FLAT_DIR)/netlist/wfst_lane.v
FLAT_SCRIPTS := scripts/flat_load.tcl $(wildcard tools/hooks/report.tcl)

# $(1) mode, $(2) corner, $(3) output base, then the lane SPEF where it is not the usual one
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_SDC=constraints/wfst_cluster/$(1).sdc \
  FLAT_LIBS="$(flat_$(2)_LIBS)" FLAT_TOP_NETLIST=$(FLAT_DIR)/netlist/wfst_cluster.v \
  FLAT_LANE_NETLIST=$(FLAT_DIR)/netlist/wfst_lane.v FLAT_TOP_SPEF=$(call flat_spef,wfst_cluster,$(2)) \
  FLAT_LANE_SPEF=$(or $(4),$(call flat_spef,wfst_lane,$(2))) FLAT_PENDING=$(FLAT_PENDING) FLOW_HOOKS=tools/hooks

$(FLAT_DIR)/%: THREADS = $(FLAT_THREADS)

# One session for each mode and corner, with the constraints that the
# cluster hands off. Their port budgets count from the top register that the
# routed top's own clock arrivals pick, as in the top's sign-off and timing
# view. The mode's file, read on the flat netlist, would pick a register
# inside a lane, which need not be clocked with the top's (68 ps apart at the
# fast corner in release-6), and time the ports against budgets that the
# cluster does not hand off.
FLAT_HANDOFF_SDC ?= build/handoff/wfst_cluster/sdc/MODE.sdc
# $(1) mode, $(2) corner
define flat_session
$(FLAT_DIR)/$(2)/$(1).rows: $(FLAT_NETLISTS) $(subst MODE,$(1),$(FLAT_HANDOFF_SDC)) \
  constraints/wfst_cluster/$(1).sdc constraints/wfst_cluster/cluster.sdc $(FLAT_SCRIPTS) scripts/flat_timing.tcl $(FLAT_PENDING)
	@mkdir -p $$(@D)
	@echo "== $$(basename $$@)"
	@$$(call flat_env,$(1),$(2),$$(basename $$@)) FLAT_SDC=$(subst MODE,$(1),$(FLAT_HANDOFF_SDC)) \
	  $$(LAYOUT) scripts/flat_timing.tcl > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(mode),$(corner)))))

# core_clk skew in func, one session for each corner
define skew_session
$(FLAT_DIR)/$(1)/skew.rows: $(FLAT_NETLISTS) \
  constraints/wfst_cluster/func.sdc constraints/wfst_cluster/cluster.sdc $(FLAT_SCRIPTS) scripts/clock_skew.tcl $(FLAT_PENDING)
	@mkdir -p $$(@D)
	@echo "== $$(basename $$@)"
	@$$(call flat_env,func,$(1),$$(basename $$@)) $$(LAYOUT) scripts/clock_skew.tcl > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call skew_session,$(corner))))

# A listed key that no session measures fails as well.
# $(1) summary, $(2) key prefix, then the row files
define flat_summary
	@printf '%s\n' "netlists: $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)" "parasitics: $(FLAT_SPEF)" > $(1)
	@printf '%-44s %-40s %s\n' key figure status >> $(1)
	@cat $(3) >> $(1)
	@awk '$$1 ~ /^$(2)\// {print $$1}' $(FLAT_PENDING) | while read -r key; do \
	  grep -q "^$$key " $(1) || printf '%-44s %-40s %s\n' $$key "not measured" "FAIL (listed in $(FLAT_PENDING))" >> $(1); done
endef

FLAT_TIMING_ROWS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(corner)/$(mode).rows))
$(FLAT_DIR)/timing.txt: $(FLAT_TIMING_ROWS) $(FLAT_PENDING)
	$(call flat_summary,$@,flat,$(FLAT_TIMING_ROWS))

SKEW_ROWS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/skew.rows)
$(FLAT_DIR)/skew.txt: $(SKEW_ROWS) $(FLAT_PENDING)
	$(call flat_summary,$@,skew,$(SKEW_ROWS))

# The check must also stop on a lane SPEF that ends early, cut here after a
# whole net, which the parser itself accepts.
$(FLAT_DIR)/cut_spef/done: $(FLAT_NETLISTS) $(FLAT_SCRIPTS) scripts/flat_timing.tcl
	@mkdir -p $(@D)
	@echo "== $(@D)"
	@lines=$$(wc -l < $(call flat_spef,wfst_lane,slow)); \
	  awk -v half=$$((lines / 2)) '{print} NR > half && /^\*END/ {exit}' $(call flat_spef,wfst_lane,slow) > $(@D)/wfst_lane.spef
	@! $(call flat_env,func,slow,$(@D)/func,$(@D)/wfst_lane.spef) $(LAYOUT) scripts/flat_timing.tcl > $(@D)/func.log 2>&1
	@grep -q 'loaded drivers have no parasitics' $(@D)/func.log
	@rm $(@D)/wfst_lane.spef
	@touch $@

flat-timing: $(FLAT_DIR)/timing.txt $(FLAT_DIR)/cut_spef/done
	@cat $<
	@! grep -q FAIL $<

skew: $(FLAT_DIR)/skew.txt
	@cat $<
	@for corner in $(FLAT_CORNERS); do echo "-- $$corner"; cat $(FLAT_DIR)/$$corner/skew.arrival $(FLAT_DIR)/$$corner/skew.boundary; done
	@! grep -q FAIL $<

# The cluster's timing view against the flat analysis, port by port, in the
# functional mode. The flat side also writes the port constraints and the
# shell that the view is timed with.
PORT_CORNERS := slow fast
PORT_TOLERANCE := 10
port_view_LIBS = build/wfst_cluster/wfst_cluster_$(1).lib $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))

.PHONY: abstract-timing
define port_sessions
$(FLAT_DIR)/ports/flat_$(1).ports: $(FLAT_NETLISTS) constraints/wfst_cluster/func.sdc constraints/wfst_cluster/cluster.sdc \
  $(FLAT_SCRIPTS) scripts/port_timing.tcl $(FLAT_PENDING)
	@mkdir -p $$(@D)
	@echo "== $$(basename $$@)"
	@$$(call flat_env,func,$(1),$$(basename $$@)) PORT_SIDE=flat PORT_OUT=$$(basename $$@) \
	  $$(LAYOUT) scripts/port_timing.tcl > $$(basename $$@).log 2>&1 || { rm -f $$@; tail -n 20 $$(basename $$@).log; exit 1; }

$(FLAT_DIR)/ports/view_$(1).ports: $(FLAT_DIR)/ports/flat_$(1).ports build/wfst_cluster/wfst_cluster_$(1).lib scripts/port_timing.tcl \
  tools/hooks/view_timing.tcl
	@echo "== $$(basename $$@)"
	@PORT_SIDE=view PORT_OUT=$$(basename $$@) PORT_LIBS="$$(call port_view_LIBS,$(1))" \
	  PORT_SHELL=$(FLAT_DIR)/ports/flat_$(1).shell.v PORT_SDC=$(FLAT_DIR)/ports/flat_$(1).sdc FLOW_HOOKS=tools/hooks \
	  $$(LAYOUT) scripts/port_timing.tcl > $$(basename $$@).log 2>&1 || { rm -f $$@; tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach corner,$(PORT_CORNERS),$(eval $(call port_sessions,$(corner))))

PORT_FILES := $(foreach corner,$(PORT_CORNERS),$(FLAT_DIR)/ports/flat_$(corner).ports $(FLAT_DIR)/ports/view_$(corner).ports)
# The table stays after a miss, and the stamp only after a pass.
$(FLAT_DIR)/ports/compare.done: $(PORT_FILES) scripts/compare_ports.py
	python3 scripts/compare_ports.py --tolerance $(PORT_TOLERANCE) --out $(FLAT_DIR)/ports/compare.txt \
	  $(foreach corner,$(PORT_CORNERS),--corner $(corner) $(FLAT_DIR)/ports/flat_$(corner).ports $(FLAT_DIR)/ports/view_$(corner).ports) \
	  || { cat $(FLAT_DIR)/ports/compare.txt; exit 1; }
	@touch $@

# The comparison must also catch a view whose slack on one AXI port is 20 ps off.
$(FLAT_DIR)/ports/shifted/done: $(FLAT_DIR)/ports/view_slow.ports scripts/compare_ports.py
	@mkdir -p $(@D)
	awk '$$1 == "axi_rdata[0]" && $$3 != "-" {$$3 += 20} {print}' $< > $(@D)/view_slow.ports
	! python3 scripts/compare_ports.py --tolerance $(PORT_TOLERANCE) --out $(@D)/compare.txt \
	  --corner slow $(FLAT_DIR)/ports/flat_slow.ports $(@D)/view_slow.ports
	grep -q '^FAIL slow setup axi_rdata\[0\]: ' $(@D)/compare.txt
	@touch $@

abstract-timing: $(FLAT_DIR)/ports/shifted/done $(FLAT_DIR)/ports/compare.done
	@cat $(FLAT_DIR)/ports/compare.txt
