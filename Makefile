# Uddevalla-NCS implementation

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := $(CURDIR)/build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
PYTHON_EXE ?= python3

# Cells kept out of the netlist
# DFFHQx4 has no scan twin. Synthesis maps to LVT alone, and timing repair
# brings in SLVT where a path needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

orfs = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
after_synth = $(foreach file,1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc,-o $(call results,$(1))/$(file))
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
logs = $(BUILD)/$(1)/logs/asap7/$(1)/base
openroad = env NCS_FLOW=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit -threads $(NUM_CORES)

# Hand-off views of the routed partitions for the top
SLICE_VIEWS := $(BUILD)/slice/handoff
FEED_VIEWS := $(BUILD)/feed/handoff
extra_libs_slice := $(RAM_LIB)
extra_libs_feed := $(RAM_LIB)
extra_libs_top := $(RAM_LIB) $(SLICE_VIEWS)/ncs_slice_slow.lib $(FEED_VIEWS)/ncs_feed_slow.lib

.PHONY: all help signoff ci-place check-floorplan check-floorplan-selftest images

all: top-place

help:
	@echo "Levels: slice feed top. Targets per level: LEVEL-synth LEVEL-floorplan LEVEL-place LEVEL-report LEVEL-image."
	@echo "After placement: LEVEL-cts LEVEL-grt LEVEL-route LEVEL-final LEVEL-routed-image, each from the stage before."
	@echo "Clock gating checks and insertion delays of a level: LEVEL-gating [GATING_STAGE=4_1_cts GATING_SPEF=<parasitics dir>]."
	@echo "Hand-off views of a routed level: slice-views feed-views (for the top) and top-views."
	@echo "CI: ci-place ci-early ci-floorplan (check-floorplan check-floorplan-selftest). Early sign-off: LEVEL-early."
	@echo "Clock gates against the same RTL with every gate open: lockstep [LOCKSTEP_JOBS=2]."
	@echo "Sign-off: signoff. Hold margins against a signed-off build: hold-margin HOLD_BUILD=<build>."
	@echo "Top clock latency, estimate against extraction: clock-latency LATENCY_BUILD=<build>."
	@echo "Late ECO: eco-source slice-eco-synth slice-eco (slice-eco-gds slice-eco-views), slice-eco-image, eco-bench-check, top-eco. Hand-off: handoff."
	@echo "ECO endpoint slack against the closed slice: eco-endpoints [ENDPOINTS_CLOSED=<so dir> ENDPOINTS_ECO=<so dir>], eco-endpoints-selftest."
	@echo "Busy share of every macro and gated unit over the workload run: activity."

# Synthesis, then the scan flop swap on the synthesised database
# Later steps take the swapped database as final, so that a changed source
# never brings synthesis back with their cell lists.
define synth_rule
.PHONY: $(1)-synth
$(1)-synth: $(2)
	$$(call orfs,$(1)) DONT_USE_CELLS='$$(SYNTH_DONT_USE)' synth
	env RESULTS_DIR=$$(call results,$(1)) $$(openroad) $$(CURDIR)/flow/lib/scan_swap.tcl
endef

# Floorplan, macros, taps and power grid
define floorplan_rule
.PHONY: $(1)-floorplan
$(1)-floorplan: $(1)-synth
	$$(call orfs,$(1)) $$(call after_synth,$(1)) DONT_USE_CELLS='$$(DONT_USE)' floorplan
endef

# Placement with scan stitching, then the timing report
define place_rule
.PHONY: $(1)-place $(1)-report $(1)-image $(1)-clean
$(1)-clean:
	rm -rf $(BUILD)/$(1)

$(1)-place: $(1)-floorplan
	$$(call orfs,$(1)) $$(call after_synth,$(1)) DONT_USE_CELLS='$$(DONT_USE)' place
	$$(MAKE) --no-print-directory $(1)-report

$(1)-report:
	env NCS_DATABASE=$$(call results,$(1))/3_place.odb NCS_SDC=$$(CURDIR)/constraints/ncs_$(1)_func.sdc \
	  NCS_EXTRA_LIBS='$$(extra_libs_$(1))' NCS_REPORT=$$(call reports,$(1))/place_summary.txt \
	  $$(openroad) $$(CURDIR)/flow/lib/report_place.tcl | tee $$(call logs,$(1))/place_report.log

$(1)-image:
	env NCS_DATABASE=$$(call results,$(1))/3_place.odb NCS_SHAPES=$$(call reports,$(1))/place_shapes.txt \
	  $$(openroad) $$(CURDIR)/flow/lib/layout_shapes.tcl
	$$(PYTHON_EXE) $$(CURDIR)/flow/lib/layout_image.py $$(call reports,$(1))/place_shapes.txt $$(CURDIR)/runs/$(1)_place.png
endef

$(eval $(call synth_rule,slice))
$(eval $(call synth_rule,feed))
$(eval $(call synth_rule,top,$(SLICE_VIEWS)/ncs_slice_slow.lib $(FEED_VIEWS)/ncs_feed_slow.lib \
  $(SLICE_VIEWS)/ncs_slice_clock.txt $(FEED_VIEWS)/ncs_feed_clock.txt $(BUILD)/top/ports/ncs_slice.sv $(BUILD)/top/ports/ncs_feed.sv))

# Cut a partition's port list from its source for the top's synthesis
$(BUILD)/top/ports/%.sv: rtl/*/%.sv
	mkdir -p $(dir $@)
	awk '{ print } /^\);/ { print ""; print "endmodule"; exit }' $< > $@

$(foreach level,slice feed top,$(eval $(call floorplan_rule,$(level))))
$(foreach level,slice feed top,$(eval $(call place_rule,$(level))))

images: slice-image feed-image top-image

# Clock tree, routing and GDS, one stage at a time
# Each stage starts from the database that the stage before it saved, so a
# changed stage is run again from there.

# Build the top's clock tree on one thread
# With 8 threads the stage numbers the nets of its repair buffers in another
# order from run to run. The netlist and placement stay the same, but global
# routing follows the net order, so the routed top did not repeat.
CTS_CORES_top := 1

# Rebuild the top's clock tree database from its DEF
# On one thread the repair's new nets and cells still take table slots in an
# order that follows the process's memory, which changes with the length of
# the checkout's path, and the routers take the nets in table order. The
# stage writes the same DEF in every checkout, and a database read back from
# it holds every cell and net in name order.
CTS_ORDER_top := 1
cts_order = env NCS_DATABASE=$(call results,$(1))/4_1_cts.odb NCS_DEF=$(call results,$(1))/4_1_cts.def \
  $(openroad) -log $(call logs,$(1))/4_1_cts_order.log $(CURDIR)/flow/lib/order_db.tcl && $(call orfs,$(1)) do-4_cts

define route_rule
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-routed-image
$(1)-cts:
	$$(call orfs,$(1)) NUM_CORES=$$(or $$(CTS_CORES_$(1)),$$(NUM_CORES)) DONT_USE_CELLS='$$(DONT_USE)' do-cts
	$$(if $$(CTS_ORDER_$(1)),$$(call cts_order,$(1)))

$(1)-grt:
	$$(call orfs,$(1)) DONT_USE_CELLS='$$(DONT_USE)' do-grt

$(1)-route:
	$$(call orfs,$(1)) DONT_USE_CELLS='$$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-final:
	$$(call orfs,$(1)) DONT_USE_CELLS='$$(DONT_USE)' do-finish do-gds

$(1)-routed-image:
	env NCS_DATABASE=$$(call results,$(1))/6_final.odb NCS_SHAPES=$$(call reports,$(1))/final_shapes.txt \
	  $$(openroad) $$(CURDIR)/flow/lib/layout_shapes.tcl
	$$(PYTHON_EXE) $$(CURDIR)/flow/lib/layout_image.py $$(call reports,$(1))/final_shapes.txt $$(CURDIR)/runs/$(1)_routed.png
endef

$(foreach level,slice feed top,$(eval $(call route_rule,$(level))))

# Clock gating report of a level
# Gating checks at SS and FF in both modes, the insertion delay behind each
# gate against the free-running registers, and the SRAM clock pins against
# the register mean. GATING_STAGE names the database (4_1_cts, 5_1_grt or
# 6_final). GATING_SPEF names a folder with SS.spef and FF.spef, such as a
# sign-off run's parasitics; without it the wires are estimated.
GATING_STAGE ?= 4_1_cts
GATING_SPEF ?=

define gating_rule
.PHONY: $(1)-gating
$(1)-gating:
	env NCS_DATABASE=$$(call results,$(1))/$$(GATING_STAGE).odb NCS_LEVEL=$(1) NCS_CONSTRAINTS=$$(CURDIR)/constraints \
	  NCS_EXTRA_LIBS='$$(extra_libs_$(1))' NCS_SPEF_DIR='$$(GATING_SPEF)' NCS_OUT=$$(call reports,$(1))/gating_$$(GATING_STAGE) \
	  $$(openroad) $$(CURDIR)/scripts/clock_gating.tcl
endef

$(foreach level,slice feed top,$(eval $(call gating_rule,$(level))))

# Hand-off views of a routed partition, one session a corner
# The Liberty views are timed on the extracted wires of the final database.
# The slow corner's session also records the level's register clock arrival
# for the top's clock tree.
define views_rule
.PHONY: $(1)-views
$(1)-views: $(BUILD)/$(1)/handoff/ncs_$(1)_slow.lib $(BUILD)/$(1)/handoff/ncs_$(1)_clock.txt

$(BUILD)/$(1)/handoff/ncs_$(1)_slow.lib $(BUILD)/$(1)/handoff/ncs_$(1)_clock.txt &: $(call results,$(1))/6_final.odb
	mkdir -p $(BUILD)/$(1)/handoff
	env NCS_DATABASE=$$< NCS_SPEF=$(BUILD)/$(1)/handoff/ncs_$(1).spef $$(openroad) $$(CURDIR)/flow/lib/extract.tcl
	for corner in slow typical fast; do \
	  env NCS_DATABASE=$$< NCS_SDC=$$(CURDIR)/constraints/ncs_$(1)_func.sdc NCS_SPEF=$(BUILD)/$(1)/handoff/ncs_$(1).spef \
	    NCS_CORNER=$$$$corner NCS_VIEWS=$(BUILD)/$(1)/handoff NCS_EXTRA_LIBS='$$(extra_libs_$(1))' \
	    $$(openroad) $$(CURDIR)/flow/lib/abstract.tcl || exit 1; \
	done
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/handoff/ncs_$(1).v
	cp $(call results,$(1))/6_final.sdc $(BUILD)/$(1)/handoff/ncs_$(1).sdc
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/handoff/ncs_$(1).gds

$(call results,$(1))/6_final.odb:
	$$(MAKE) --no-print-directory $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final
endef

$(eval $(call views_rule,slice))
$(eval $(call views_rule,feed))
$(eval $(call views_rule,top))
$(BUILD)/top/results/asap7/top/base/3_place.odb:
	$(MAKE) --no-print-directory top-place

$(BUILD)/slice/results/asap7/slice/base/3_place.odb:
	$(MAKE) --no-print-directory slice-place

$(BUILD)/feed/results/asap7/feed/base/3_place.odb:
	$(MAKE) --no-print-directory feed-place

# Score saturation ECO: a patched copy of the checkout
# The frozen RTL, tests and scripts stay as they are. The patches in eco/ are
# applied in name order to a copy under build/eco/src, and the cases that
# depend on the score are written again there with the patched model.
ECO := $(CURDIR)/build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-cases eco-bench-check

.PHONY: eco-clean
eco-clean:
	rm -rf $(ECO)

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --batch < $$patch || exit 1; \
	done
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) eco-cases

# Cases whose expected results follow the saturated score
# This runs in the patched copy alone. The frozen generator skips a case
# name that it does not know and would write full_scale into the frozen
# checkout, so the rule stops there.
eco-cases:
	grep -q "def case_strong_neighbour" model/gen_cases.py || { echo "eco-cases: FAIL, not a patched copy, run make -C build/eco/src eco-cases"; exit 1; }
	$(PYTHON_EXE) model/gen_cases.py full_scale strong_neighbour

# Patched testbench on the frozen and on the patched RTL
# The saturation run must fail on the frozen RTL, with mismatches in both of
# its cases, and pass on the patched RTL, so that the run is known to see
# the change.
ECO_BENCH := $(ECO)/bench
ECO_FROZEN_RTL ?= $(CURDIR)/rtl
ECO_PATCHED_RTL ?= $(ECO_SOURCE)/rtl
ECO_RUN := +test=saturation +cases=$(ECO_SOURCE)/tests/cases +period_ns=1
eco_verilate = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(NUM_CORES) \
  --top-module ncs_tb -o bench --Mdir $(ECO_BENCH)/$(1) \
  $(2)/pkg/ncs_pkg.sv $(2)/common/*.sv $(2)/slice/*.sv $(2)/feed/*.sv $(2)/top/*.sv \
  $(CURDIR)/rtl/model/fakeram_256x64.v $(CURDIR)/tests/models/icg_cell.v $(ECO_SOURCE)/tb/ncs_tb.sv > $(ECO_BENCH)/$(1).build.log 2>&1 \
  || { tail -n 20 $(ECO_BENCH)/$(1).build.log; exit 1; }
bench_verdict = grep -v '^- ' $(ECO_BENCH)/$(1).log | tail -n 1

eco-bench-check: eco-source
	rm -rf $(ECO_BENCH)
	mkdir -p $(ECO_BENCH)
	$(call eco_verilate,frozen,$(ECO_FROZEN_RTL))
	$(call eco_verilate,patched,$(ECO_PATCHED_RTL))

	# Run the frozen RTL, which must fail in both cases
	$(ECO_BENCH)/frozen/bench $(ECO_RUN) > $(ECO_BENCH)/frozen.log 2>&1; echo "exit status $$?"
	grep -E -A2 "ERROR|all results match" $(ECO_BENCH)/frozen.log | head -n 40
	$(call bench_verdict,frozen)
	$(call bench_verdict,frozen) | grep -q '^BENCH FAIL' || { echo "eco-bench-check: FAIL, the frozen RTL did not fail"; exit 1; }
	grep -q 'mismatch at beat [0-9]* of tag 12$$' $(ECO_BENCH)/frozen.log || { echo "eco-bench-check: FAIL, full_scale passed on the frozen RTL"; exit 1; }
	grep -q 'mismatch at beat [0-9]* of tag 21$$' $(ECO_BENCH)/frozen.log || { echo "eco-bench-check: FAIL, strong_neighbour passed on the frozen RTL"; exit 1; }

	# Run the patched RTL, which must pass
	$(ECO_BENCH)/patched/bench $(ECO_RUN) > $(ECO_BENCH)/patched.log 2>&1; echo "exit status $$?"
	grep -E "ERROR|all results match|BENCH" $(ECO_BENCH)/patched.log || true
	$(call bench_verdict,patched) | grep -qx 'BENCH PASS' || { echo "eco-bench-check: FAIL, the patched RTL did not pass"; exit 1; }
	! grep -q 'ERROR' $(ECO_BENCH)/patched.log || { echo "eco-bench-check: FAIL, the patched RTL printed errors"; exit 1; }
	@echo "eco-bench-check: PASS, the frozen RTL fails the saturation run and the patched RTL passes it"

# Synthesis of the patched slice, with the frozen flow's settings and scan swap
# The ECO script edits the closed slice database, and this netlist is what
# equivalence holds it to.
ECO_SLICE := $(ECO)/slice
ECO_SLICE_VIEWS := $(ECO_SLICE)/handoff
eco_orfs = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_SOURCE)/flow/$(1)/config.mk WORK_HOME=$(ECO)/flow/$(1) NUM_CORES=$(NUM_CORES)
eco_results = $(ECO)/flow/$(1)/results/asap7/$(1)/base

.PHONY: slice-eco-synth slice-eco slice-eco-gds slice-eco-views
slice-eco-synth: eco-source
	$(call eco_orfs,slice) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	env RESULTS_DIR=$(call eco_results,slice) $(openroad) $(CURDIR)/flow/lib/scan_swap.tcl

# ECO on the closed slice database, then its GDS and views
ECO_STREAM := $(ECO)/flow/slice/results/asap7/slice/eco
slice-eco: $(call results,slice)/6_final.odb
	mkdir -p $(ECO_SLICE)
	env NCS_DATABASE=$< NCS_SDC=$(CURDIR)/constraints/ncs_slice_func.sdc NCS_EXTRA_LIBS='$(extra_libs_slice)' \
	  NCS_DONT_USE='$(DONT_USE)' NCS_ECO=$(ECO_SLICE) \
	  $(openroad) $(CURDIR)/eco/slice_score_saturation.tcl
	$(MAKE) --no-print-directory slice-eco-gds slice-eco-views

# Stream the ECO'd DEF with the flow's own GDS step
# It runs in a variant folder beside the patched synthesis, so that the
# layer map, cell GDS and KLayout technology are the flow's.
slice-eco-gds:
	mkdir -p $(ECO_STREAM) $(ECO)/flow/slice/logs/asap7/slice/eco
	cp $(ECO_SLICE)/6_eco.def $(ECO_STREAM)/6_final.def
	$(call eco_orfs,slice) FLOW_VARIANT=eco do-gds
	cp $(ECO_STREAM)/6_final.gds $(ECO_SLICE)/6_eco.gds

# Hand-off views of the ECO'd slice, one session a corner
slice-eco-views:
	mkdir -p $(ECO_SLICE_VIEWS)
	env NCS_DATABASE=$(ECO_SLICE)/6_eco.odb NCS_SPEF=$(ECO_SLICE_VIEWS)/ncs_slice.spef $(openroad) $(CURDIR)/flow/lib/extract.tcl
	for corner in slow typical fast; do \
	  env NCS_DATABASE=$(ECO_SLICE)/6_eco.odb NCS_SDC=$(CURDIR)/constraints/ncs_slice_func.sdc \
	    NCS_SPEF=$(ECO_SLICE_VIEWS)/ncs_slice.spef NCS_CORNER=$$corner NCS_VIEWS=$(ECO_SLICE_VIEWS) \
	    NCS_EXTRA_LIBS='$(extra_libs_slice)' $(openroad) $(CURDIR)/flow/lib/abstract.tcl || exit 1; \
	done
	cp $(ECO_SLICE)/6_eco.v $(ECO_SLICE_VIEWS)/ncs_slice.v
	cp $(ECO_SLICE)/6_eco.sdc $(ECO_SLICE_VIEWS)/ncs_slice.sdc
	cp $(ECO_SLICE)/6_eco.gds $(ECO_SLICE_VIEWS)/ncs_slice.gds

# Picture of the ECO's area: the new cells, and the changed nets' wires by layer
.PHONY: slice-eco-image
slice-eco-image:
	env NCS_DATABASE=$(ECO_SLICE)/6_eco.odb NCS_SHAPES=$(ECO_SLICE)/eco_shapes.txt $(openroad) $(CURDIR)/eco/eco_shapes.tcl
	$(PYTHON_EXE) $(CURDIR)/eco/eco_image.py $(ECO_SLICE)/eco_shapes.txt $(CURDIR)/runs/slice_eco_route.png

$(ECO_SLICE_VIEWS)/ncs_slice_slow.lib $(ECO_SLICE_VIEWS)/ncs_slice.gds:
	$(MAKE) --no-print-directory eco-source slice-eco-synth slice-eco

# Top reassembled with the ECO'd slice
# The top's database stays as it was closed. Only its GDS is streamed again,
# with the ECO'd slice in place of the frozen one.
TOP_ECO := $(BUILD)/top/results/asap7/top/eco
.PHONY: top-eco
top-eco: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/6_final.gds: $(call results,top)/6_final.odb $(ECO)/slice/handoff/ncs_slice.gds
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO) $(BUILD)/top/logs/asap7/top/eco
	cp $(call results,top)/6_final.def $(call results,top)/6_final.odb $(TOP_ECO)/
	$(call orfs,top) FLOW_VARIANT=eco NCS_SLICE_VIEWS=$(ECO)/slice/handoff do-gds

# Hand-off views of the design as signed off
# The slice is the ECO'd one, and the top's GDS holds it. Each mode's
# constraints are written from the routed database with the figures that
# the built tree gives, so that they stand alone.
HANDOFF := $(CURDIR)/build/handoff
handoff_sdc = for mode in func shift; do \
  env NCS_DATABASE=$(2) NCS_SPEF=$(3) NCS_SDC=$(CURDIR)/constraints/ncs_$(1)_$$mode.sdc \
    NCS_OUT=$(HANDOFF)/ncs_$(1)/ncs_$(1)_$$mode.sdc NCS_EXTRA_LIBS='$(4)' \
    $(openroad) $(CURDIR)/flow/lib/write_mode_sdc.tcl || exit 1; \
done

.PHONY: handoff
handoff: $(ECO)/slice/handoff/ncs_slice_slow.lib $(FEED_VIEWS)/ncs_feed_slow.lib $(BUILD)/top/handoff/ncs_top_slow.lib $(TOP_ECO)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ncs_slice $(HANDOFF)/ncs_feed $(HANDOFF)/ncs_top
	cp $(ECO)/slice/handoff/ncs_slice.gds $(ECO)/slice/handoff/ncs_slice.lef $(ECO)/slice/handoff/ncs_slice_*.lib \
	  $(ECO)/slice/handoff/ncs_slice.v $(ECO)/slice/handoff/ncs_slice.spef $(HANDOFF)/ncs_slice/
	cp $(FEED_VIEWS)/ncs_feed.gds $(FEED_VIEWS)/ncs_feed.lef $(FEED_VIEWS)/ncs_feed_*.lib \
	  $(FEED_VIEWS)/ncs_feed.v $(FEED_VIEWS)/ncs_feed.spef $(HANDOFF)/ncs_feed/
	cp $(BUILD)/top/handoff/ncs_top.lef $(BUILD)/top/handoff/ncs_top_*.lib $(BUILD)/top/handoff/ncs_top.v \
	  $(BUILD)/top/handoff/ncs_top.spef $(HANDOFF)/ncs_top/
	cp $(TOP_ECO)/6_final.gds $(HANDOFF)/ncs_top/ncs_top.gds
	$(call handoff_sdc,slice,$(ECO)/slice/6_eco.odb,$(HANDOFF)/ncs_slice/ncs_slice.spef,$(RAM_LIB))
	$(call handoff_sdc,feed,$(call results,feed)/6_final.odb,$(HANDOFF)/ncs_feed/ncs_feed.spef,$(RAM_LIB))
	$(call handoff_sdc,top,$(call results,top)/6_final.odb,$(HANDOFF)/ncs_top/ncs_top.spef,$(RAM_LIB) $(HANDOFF)/ncs_slice/ncs_slice_slow.lib $(HANDOFF)/ncs_feed/ncs_feed_slow.lib)
	ls -l $(HANDOFF)/*

# Slice through global placement, with the CI checks
ci-place: slice-floorplan
	$(call orfs,slice) $(call after_synth,slice) DONT_USE_CELLS='$(DONT_USE)' 3_3_place_gp
	! grep -E "\[(ERROR|CRITICAL)|STA-0349|STA-0350|STA-0351" $(call logs,slice)/[123]_*.log
	env NCS_DATABASE=$(call results,slice)/3_3_place_gp.odb NCS_SDC=$(CURDIR)/constraints/ncs_slice_func.sdc \
	  NCS_EXTRA_LIBS='$(extra_libs_slice)' $(openroad) $(CURDIR)/flow/lib/ci_checks.tcl

# Floorplan and scan targets on the placed slice
# Global placement still leaves cells inside the SRAM keep-outs, so these
# read the legalised database.
check-floorplan: $(call results,slice)/3_place.odb
	env NCS_DATABASE=$(call results,slice)/3_place.odb NCS_CONFIG=$(CURDIR)/flow/slice/config.mk \
	  $(openroad) $(CURDIR)/scripts/check_floorplan.tcl

check-floorplan-selftest: $(call results,slice)/3_place.odb
	env NCS_DATABASE=$(call results,slice)/3_place.odb NCS_CONFIG=$(CURDIR)/flow/slice/config.mk NCS_SELFTEST=1 \
	  $(openroad) $(CURDIR)/scripts/check_floorplan.tcl

# CI: early sign-off of every level's constraints, on the slice CI placed,
# the floorplanned feed and the top's netlist with the partitions as black
# boxes, then the floorplan and scan targets on the legalised slice
TOP_NETLIST := $(BUILD)/top/results/asap7/top/blackbox/1_2_yosys.v

.PHONY: ci-early ci-floorplan top-netlist
top-netlist: $(BUILD)/top/ports/ncs_slice.sv $(BUILD)/top/ports/ncs_feed.sv
	$(call orfs,top) FLOW_VARIANT=blackbox NCS_BLACKBOXES=1 DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(TOP_NETLIST)

ci-early: ci-place feed-floorplan top-netlist
	signoff run signoff/ncs_slice.toml --early $(call results,slice)/3_3_place_gp.odb
	signoff run signoff/ncs_feed.toml --early $(call results,feed)/2_floorplan.odb
	signoff run signoff/ncs_top.toml --early $(TOP_NETLIST)

ci-floorplan: check-floorplan check-floorplan-selftest

# Early sign-off of each level's constraints on its placed database
define early_rule
.PHONY: $(1)-early
$(1)-early: $(call results,$(1))/3_place.odb
	signoff run signoff/ncs_$(1).toml --early $$<
endef

$(foreach level,slice feed top,$(eval $(call early_rule,$(level))))

# Every check that CI runs
.PHONY: test
test:
	bash scripts/ci.sh

# Gated design against the same RTL with every gate open, with its self-tests
LOCKSTEP_JOBS ?= 2
.PHONY: lockstep
lockstep:
	LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) bash scripts/lockstep.sh

# Every level from a clean build to GDS, the late ECO and the reassembled top,
# then sign-off on every configuration and the project's own scripts
# The slice and the feed build side by side, each at its own pinned thread
# count, and each sign-off run starts once what it reads is built. A stage
# runs its own make with -j1, since the flow's steps must not overlap. Every
# sign-off run and script goes on after another fails, and the target fails
# if any did. This takes hours, so it stays out of CI.
SIGNOFF_OUT := $(CURDIR)/build/so
SLICE_CORES ?= 6
FEED_CORES ?= 8
TOP_CORES ?= 8
SIGNOFF_JOBS ?= 4
stage_make = $(MAKE) -j1 --no-print-directory

.PHONY: signoff signoff-all signoff-handoff build-slice build-feed build-top build-eco build-top-eco
.PHONY: so-slice so-feed so-top so-slice-eco so-top-eco own own-eco
signoff:
	$(MAKE) --no-print-directory slice-clean feed-clean top-clean eco-clean
	rm -rf $(SIGNOFF_OUT) build/own
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory -j8 signoff-all || true
	bash scripts/signoff/verdicts.sh $(SIGNOFF_OUT)

signoff-all: so-slice so-feed so-top so-slice-eco so-top-eco own own-eco signoff-handoff

build-slice:
	$(stage_make) NUM_CORES=$(SLICE_CORES) slice-place slice-cts slice-grt slice-route slice-final slice-views

build-feed:
	$(stage_make) NUM_CORES=$(FEED_CORES) feed-place feed-cts feed-grt feed-route feed-final feed-views

build-top: build-slice build-feed
	$(stage_make) NUM_CORES=$(TOP_CORES) top-place top-cts top-grt top-route top-final top-views

build-eco: build-slice
	$(stage_make) NUM_CORES=$(SLICE_CORES) eco-source slice-eco-synth slice-eco

build-top-eco: build-top build-eco
	$(stage_make) NUM_CORES=$(TOP_CORES) top-eco

signoff-handoff: build-top-eco
	$(stage_make) NUM_CORES=$(TOP_CORES) handoff

# Run one sign-off configuration and keep its exit status and verdict
# RELEASE=1 applies the release bars to the final configurations: the feed,
# the ECO'd slice and the reassembled top.
release_flag = $(if $(RELEASE),--release)
signoff_run = signoff run signoff/$(1).toml $(3) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(2) > $(SIGNOFF_OUT)/$(2).log 2>&1; \
  echo "$$? $(1) $$(tail -n 1 $(SIGNOFF_OUT)/$(2).log)" > $(SIGNOFF_OUT)/$(2).status

so-slice: build-slice
	$(call signoff_run,ncs_slice,slice_full)

so-feed: build-feed
	$(call signoff_run,ncs_feed,feed_full,$(release_flag))

so-top: build-top so-slice so-feed
	$(call signoff_run,ncs_top,top_full)

so-slice-eco: build-eco
	$(call signoff_run,ncs_slice_eco,slice_eco,$(release_flag))

so-top-eco: build-top-eco so-slice-eco so-feed
	$(call signoff_run,ncs_top_eco,top_eco,$(release_flag))

own: so-top
	bash scripts/signoff/run_all.sh > $(SIGNOFF_OUT)/own.log 2>&1; \
	  echo "$$? own $$(tail -n 1 $(SIGNOFF_OUT)/own.log)" > $(SIGNOFF_OUT)/own.status

own-eco: so-top-eco own
	env NCS_VARIANT=eco bash scripts/signoff/run_all.sh > $(SIGNOFF_OUT)/own_eco.log 2>&1; \
	  echo "$$? own-eco $$(tail -n 1 $(SIGNOFF_OUT)/own_eco.log)" > $(SIGNOFF_OUT)/own_eco.status

# Hold slack as repair estimates it, against sign-off and flat timing
# HOLD_BUILD names a build with routed levels, their sign-off runs under
# so/ and flat timing under own/flat_timing. The margins in each level's
# config.mk are derived from these figures (doc/budgets.rst).
HOLD_BUILD ?= $(CURDIR)/build
HOLD_TOP_SIGNOFF ?= top_full
HOLD_OUT := $(CURDIR)/build/own/hold_margin
hold_flat = NCS_FLAT=$(HOLD_BUILD)/own/flat_timing/final NCS_SLICE_NETLIST=$(HOLD_BUILD)/so/slice_full/layout/final.v \
  NCS_FEED_NETLIST=$(HOLD_BUILD)/so/feed_full/layout/final.v NCS_TOP_NETLIST=$(HOLD_BUILD)/so/top_full/layout/final.v

.PHONY: hold-margin
hold-margin:
	mkdir -p $(HOLD_OUT)
	@for level in slice feed top; do \
	  signoff=$${level}_full; views=; \
	  if [ $$level = top ]; then \
	    signoff=$(HOLD_TOP_SIGNOFF); \
	    views="$(HOLD_BUILD)/flow/slice/handoff/ncs_slice_fast.lib $(HOLD_BUILD)/flow/feed/handoff/ncs_feed_fast.lib"; \
	  fi; \
	  for mode in func shift; do \
	    echo "=== $$level: estimate against sign-off, $$mode mode"; \
	    env NCS_DATABASE=$(HOLD_BUILD)/flow/$$level/results/asap7/$$level/base/6_final.odb \
	      NCS_SDC=$(CURDIR)/constraints/ncs_$${level}_func.sdc NCS_EXTRA_LIBS="$$views" \
	      NCS_FACTS=$(HOLD_BUILD)/so/$$signoff/timing/$$mode/FF/sta.tsv NCS_OUT=$(HOLD_OUT)/$${level}_$$mode \
	      $(openroad) $(CURDIR)/scripts/hold_margin.tcl > $(HOLD_OUT)/$${level}_$$mode.log 2>&1; \
	    status=$$?; grep "^hold_margin" $(HOLD_OUT)/$${level}_$$mode.log; [ $$status = 0 ] || exit 1; \
	  done; \
	done
	@for level in slice feed top; do \
	  signoff=$${level}_full; instances=; \
	  case $$level in \
	    slice) instances="u_slice0 u_slice1 u_slice2 u_slice3" ;; \
	    feed) instances=u_feed ;; \
	    top) signoff=$(HOLD_TOP_SIGNOFF) ;; \
	  esac; \
	  echo "=== $$level: flat timing against the level alone"; \
	  env $(hold_flat) NCS_FACTS=$(HOLD_BUILD)/so/$$signoff/timing/func/FF/sta.tsv NCS_OUT=$(HOLD_OUT)/$${level}_flat \
	    NCS_INSTANCES="$$instances" sta -no_init -exit $(CURDIR)/scripts/hold_margin.tcl > $(HOLD_OUT)/$${level}_flat.log 2>&1; \
	  status=$$?; grep "^hold_margin" $(HOLD_OUT)/$${level}_flat.log; [ $$status = 0 ] || exit 1; \
	done

# Endpoint slack of the ECO'd slice against the closed slice
# Both folders are sign-off outputs. Outside the ECO's cone no endpoint may
# lose more than 2 ps of setup (SS) or hold (SS and FF) slack in either mode.
ENDPOINTS_CLOSED ?= $(SIGNOFF_OUT)/slice_full
ENDPOINTS_ECO ?= $(SIGNOFF_OUT)/slice_eco
ENDPOINTS_OUT ?= $(CURDIR)/build/own/eco_endpoints

.PHONY: eco-endpoints eco-endpoints-selftest
eco-endpoints:
	env FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/eco_endpoints.py --closed $(ENDPOINTS_CLOSED) --eco $(ENDPOINTS_ECO) \
	  --out $(ENDPOINTS_OUT)

eco-endpoints-selftest:
	$(PYTHON_EXE) scripts/eco_endpoints.py --selftest

# Clock latency of the top at SS, the clock step's estimate against extraction
# LATENCY_BUILD names a build with a routed top and the top's sign-off run
# under so/. The estimate uses the trunk layers of the top's config.mk.
LATENCY_BUILD ?= $(CURDIR)/build
LATENCY_TOP ?= $(LATENCY_BUILD)/flow/top/results/asap7/top/base
LATENCY_ESTIMATE_DB ?= $(LATENCY_TOP)/4_1_cts.odb
LATENCY_ROUTED_DB ?= $(LATENCY_TOP)/6_final.odb
LATENCY_CTS_LOG ?= $(LATENCY_BUILD)/flow/top/logs/asap7/top/base/4_1_cts.log
LATENCY_SPEF ?= $(LATENCY_BUILD)/so/top_full/parasitics/SS.spef
LATENCY_LIBS ?= $(LATENCY_BUILD)/flow/slice/handoff/ncs_slice_slow.lib $(LATENCY_BUILD)/flow/feed/handoff/ncs_feed_slow.lib
LATENCY_TRUNK_LAYERS ?= $(shell sed -n 's/^export NCS_CLOCK_TRUNK_LAYERS *= *//p' flow/top/config.mk)
LATENCY_OUT ?= $(CURDIR)/build/own/clock_latency

.PHONY: clock-latency
clock-latency:
	env NCS_ESTIMATE_DB=$(LATENCY_ESTIMATE_DB) NCS_ROUTED_DB=$(LATENCY_ROUTED_DB) NCS_SPEF=$(LATENCY_SPEF) \
	  NCS_CTS_LOG=$(LATENCY_CTS_LOG) NCS_PARTITION_LIBS="$(LATENCY_LIBS)" NCS_SDC=$(CURDIR)/constraints/ncs_top_func.sdc \
	  NCS_CLOCK_TRUNK_LAYERS="$(LATENCY_TRUNK_LAYERS)" NCS_OUT=$(LATENCY_OUT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 2 $(CURDIR)/scripts/clock_latency.tcl

# Busy share of the macros and the gated units over the workload run
.PHONY: activity
activity:
	env NUM_CORES=$(NUM_CORES) bash scripts/activity.sh
