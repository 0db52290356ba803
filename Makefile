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
	@echo "Hand-off views of a routed level: slice-views feed-views (for the top) and top-views."
	@echo "CI: ci-place ci-early ci-floorplan (check-floorplan check-floorplan-selftest). Early sign-off: LEVEL-early."
	@echo "Sign-off: signoff."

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
$(eval $(call synth_rule,top,$(SLICE_VIEWS)/ncs_slice_slow.lib $(FEED_VIEWS)/ncs_feed_slow.lib $(BUILD)/top/ports/ncs_slice.sv $(BUILD)/top/ports/ncs_feed.sv))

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
define route_rule
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-routed-image
$(1)-cts:
	$$(call orfs,$(1)) DONT_USE_CELLS='$$(DONT_USE)' do-cts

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

# Hand-off views of a routed partition, one session a corner
# The Liberty views are timed on the extracted wires of the final database.
define views_rule
.PHONY: $(1)-views
$(1)-views: $(BUILD)/$(1)/handoff/ncs_$(1)_slow.lib

$(BUILD)/$(1)/handoff/ncs_$(1)_slow.lib: $(call results,$(1))/6_final.odb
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

# Every level from a clean build to GDS, then sign-off at each level and
# the project's own sign-off scripts (scripts/signoff/run_all.sh)
# The partitions come first, because the top takes their hand-off views and
# its levels check reads their sign-off reports. Every sign-off run and the
# scripts run even after one fails; the target fails if any did.
# This takes hours, so it stays out of CI.
SIGNOFF_OUT := $(CURDIR)/build/so
signoff:
	$(MAKE) --no-print-directory slice-clean feed-clean top-clean
	$(MAKE) --no-print-directory slice-place slice-cts slice-grt slice-route slice-final slice-views
	$(MAKE) --no-print-directory feed-place feed-cts feed-grt feed-route feed-final feed-views
	$(MAKE) --no-print-directory top-place top-cts top-grt top-route top-final top-views
	status=0; \
	signoff run signoff/ncs_slice.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/slice_full || status=1; \
	signoff run signoff/ncs_feed.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/feed_full || status=1; \
	signoff run signoff/ncs_top.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/top_full || status=1; \
	bash scripts/signoff/run_all.sh || status=1; \
	exit $$status
