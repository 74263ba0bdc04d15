# The RTL at other values of ARC_LANES: lint, elaboration and short bench runs

.PHONY: arc-lanes

# The workload run assumes that its 256 one-line states fit the arc cache,
# which holds 128 lines at ARC_LANES = 2, so random traffic is run instead.
# The hazards run fills every token bank in turn, an odd number of them at 3
# and 5. Banks 4 and 5 take their states from above 511. The long_frames run
# takes some 350,000 cycles, too long for sign-off's bench, so it runs here
# at the planned value and at 2, whose table keeps just the 256 survivors
# that a stream-frame of 65,536 arcs needs.
ARC_LANES_RUNS := 2:traffic 3:hazards 5:hazards 6:traffic 6:hazards 4:long_frames 2:long_frames
ARC_LANES_RUN_traffic ?= +test=traffic +seed=2
ARC_LANES_RUN_hazards ?= +test=hazards
ARC_LANES_RUN_long_frames ?= +test=long_frames
ARC_LANES_DIR := build/arc-lanes

# Lines whose miss read fails, where a line takes two cycles
ARC_LANES_RUNS += 2:error_lines 3:error_lines
ARC_LANES_RUN_error_lines ?= +test=error_lines

# A flush in the fill of a line's first sub-line. At the planned value a line
# is one lookup, and the same sweep must keep it whole.
ARC_LANES_RUNS += 2:flush_fill 3:flush_fill 4:flush_fill
ARC_LANES_RUN_flush_fill ?= +test=flush_fill

arc_lanes_value = $(word 1,$(subst :, ,$(1)))
arc_lanes_test = $(word 2,$(subst :, ,$(1)))
ARC_LANES_VALUES := $(sort $(foreach pair,$(ARC_LANES_RUNS),$(call arc_lanes_value,$(pair))))

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MODELS := $(sort $(wildcard models/*.sv))
BENCH_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

arc_lanes_rtl = $(patsubst rtl/wfst_pkg.sv,$(ARC_LANES_DIR)/$(1)/wfst_pkg.sv,$(BENCH_RTL))

# $(1) value of ARC_LANES
define arc_lanes_rules
$(ARC_LANES_DIR)/$(1)/wfst_pkg.sv: rtl/wfst_pkg.sv
	@mkdir -p $$(@D)
	sed 's/^\(  localparam int ARC_LANES = \)[0-9]*;/\1$(1);/' $$< > $$@
	grep -q '^  localparam int ARC_LANES = $(1);' $$@

# The kit's cell models carry specify blocks and no timescale, which are the
# only warnings at the planned value, so every other warning fails.
$(ARC_LANES_DIR)/$(1)/lint.log: $(ARC_LANES_DIR)/$(1)/wfst_pkg.sv $(BENCH_RTL) $(BENCH_MODELS)
	verilator --lint-only -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module wfst_cluster \
	  $(call arc_lanes_rtl,$(1)) $(BENCH_MODELS) $(BENCH_CELLS) > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	mv $$@.new $$@

# cells and macros as black boxes from their Liberty views
$(ARC_LANES_DIR)/$(1)/elaborate.log: $(ARC_LANES_DIR)/$(1)/wfst_pkg.sv $(BENCH_RTL)
	TMPDIR=/tmp yosys -p "read_liberty -lib $(SLOW_LIBS) $(LANE_MACRO_LIBS); \
	  read_slang --top wfst_cluster $(call arc_lanes_rtl,$(1)); hierarchy -check -top wfst_cluster; stat" \
	  > $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }
	mv $$@.new $$@

$(ARC_LANES_DIR)/$(1)/bench.f: $(ARC_LANES_DIR)/$(1)/lint.log $(BENCH_TB)
	printf '%s\n' $(BENCH_CELLS) $(BENCH_MODELS) $(call arc_lanes_rtl,$(1)) $(BENCH_TB) > $$@
endef
$(foreach value,$(ARC_LANES_VALUES),$(eval $(call arc_lanes_rules,$(value))))

# A run passes as in sign-off: its last verdict is BENCH PASS, and no BENCH
# FAIL was printed. The simulator's own exit code counts as well.
# $(1) value of ARC_LANES, $(2) run name
define arc_lanes_run
$(ARC_LANES_DIR)/$(1)/$(2).log: $(ARC_LANES_DIR)/$(1)/bench.f FORCE
	$$(call simulate,$$<,wfst_tb,$$(ARC_LANES_RUN_$(2)) +period_ns=0.909) > $$@.new 2>&1 \
	  || { tail -n 20 $$@.new; echo "ARC_LANES = $(1): the simulator failed, see $$@.new"; exit 1; }
	@grep -E '^(ERROR|FIGURE)' $$@.new | head -n 20
	@! grep -q '^BENCH FAIL' $$@.new && [ "$$$$(grep -E '^BENCH (PASS|FAIL)' $$@.new | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "ARC_LANES = $(1): $$(ARC_LANES_RUN_$(2)) failed, see $$@.new"; exit 1; }
	@mv $$@.new $$@
	@echo "ARC_LANES = $(1): $$(ARC_LANES_RUN_$(2)) passed"
endef
$(foreach pair,$(ARC_LANES_RUNS),$(eval $(call arc_lanes_run,$(call arc_lanes_value,$(pair)),$(call arc_lanes_test,$(pair)))))

# one run after the other, since each run takes the four threads
.NOTPARALLEL: arc-lanes
arc-lanes: $(foreach value,$(ARC_LANES_VALUES),$(ARC_LANES_DIR)/$(value)/elaborate.log) \
  $(foreach pair,$(ARC_LANES_RUNS),$(ARC_LANES_DIR)/$(call arc_lanes_value,$(pair))/$(call arc_lanes_test,$(pair)).log)

# The workload run with the lane counters, which attribute every decode cycle
# short of four arcs to one cause. They reach inside the lanes, so the
# sign-off's bench is built without them.
.PHONY: bench-counters
COUNTERS_DIR := build/bench-counters

$(COUNTERS_DIR)/bench.f: $(BENCH_RTL) $(BENCH_TB) tb/wfst_lane_counters.sv
	@mkdir -p $(@D)
	printf '%s\n' $(BENCH_CELLS) $(BENCH_MODELS) $(BENCH_RTL) tb/wfst_lane_counters.sv $(BENCH_TB) > $@

bench-counters: $(COUNTERS_DIR)/bench.f
	$(call simulate,$<,wfst_tb,+define+LANE_COUNTERS +test=workload +period_ns=0.909) > $(COUNTERS_DIR)/workload.log 2>&1 \
	  || { tail -n 20 $(COUNTERS_DIR)/workload.log; exit 1; }
	@grep -E '^(counters|FIGURE|ERROR|BENCH)' $(COUNTERS_DIR)/workload.log
	@[ "$$(grep -E '^BENCH (PASS|FAIL)' $(COUNTERS_DIR)/workload.log | tail -n 1)" = "BENCH PASS" ]
