# Helicon-GRF physical flow stages

FLOW_BUILD   := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/helicon_grf/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
FLOW_TECH    := $(FLOW_BUILD)/tech/tech.tcl
FLOW_FINAL   := $(FLOW_BUILD)/final
FLOW_CELL_GDS = $(foreach flavour,$(FLOW_FLAVOURS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(flavour))_220121a.gds)
FLOW_FLAVOURS ?= RVT LVT

OPENROAD := openroad -threads 4 -no_init -exit
TIMED     = /usr/bin/time -f '$(1): %e s, peak %M KB' -a -o $(FLOW_LOGS)/runtime.txt

# Synthesis reads only the file list of the design description, whose names and contents the synth stamp
# holds, so a change to its bench or sign-off fields does not synthesize again.
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SESSION_FILES := flow/scripts/session.tcl flow/constraints/func.sdc $(FLOW_TECH) flow/tech/layer_rc.tcl

.PHONY: tech synth floorplan place cts groute route eco eco-vt final check-floorplan signoff-early flow-clean FORCE

tech: $(FLOW_TECH)
synth: $(FLOW_NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
groute: $(FLOW_BUILD)/4_groute.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
eco-vt: $(FLOW_BUILD)/5_eco_vt.odb
final: $(FLOW_FINAL)/helicon_grf.gds

# Write a stamp with the hash of a stage's inputs, touching it only when the hash changes,
# so that a stage reruns when the content of its inputs changes and never for a new date alone.
define content_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@(sha256sum $(2); echo '$(3)') | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

$(eval $(call content_stamp,tech,flow/tech/make_tech.py flow/tech/layer_rc.tcl flow/config.mk,$(FLOW_FLAVOURS)))
$(eval $(call content_stamp,synth,$(RTL_FILES) flow/config.mk flow/constraints/func.sdc $(FLOW_BUILD)/tech/dont_use.txt,$(VERILOG_TOP_PARAMS)))
$(eval $(call content_stamp,floorplan,$(FLOW_NETLIST) $(SESSION_FILES) flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/grid.tcl))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/2_floorplan.odb $(SESSION_FILES) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/clock_gates.tcl flow/tables/guard_bands.tcl))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/3_place.odb $(SESSION_FILES) flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/hold_guard.tcl flow/scripts/scan_reorder.tcl flow/scripts/useful_skew.tcl flow/tables/guard_bands.tcl))
$(eval $(call content_stamp,groute,$(FLOW_BUILD)/4_cts.odb $(SESSION_FILES) flow/scripts/groute.tcl flow/scripts/hold_guard.tcl flow/tables/guard_bands.tcl))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/4_groute.odb $(SESSION_FILES) flow/scripts/route.tcl))
$(eval $(call content_stamp,eco,$(FLOW_BUILD)/5_route.odb $(SESSION_FILES) flow/scripts/extract.tcl flow/scripts/eco.tcl))
$(eval $(call content_stamp,eco_vt,$(FLOW_BUILD)/5_eco.odb $(SESSION_FILES) flow/scripts/eco_vt.tcl))
$(eval $(call content_stamp,final,$(FLOW_BUILD)/5_eco_vt.odb $(SESSION_FILES) flow/scripts/final.tcl flow/scripts/stream_gds.py))

# Fail a stage whose constraints name an object that does not exist
define stage_log_check
	@! grep -E '\[(WARNING|ERROR) STA-[0-9]+\].* not found' $(FLOW_LOGS)/$(1).log
endef

# Technology set-up from the installed kit
$(FLOW_TECH) $(FLOW_BUILD)/tech/dont_use.txt &: $(FLOW_STAMPS)/tech.sha
	python3 flow/tech/make_tech.py --flavours '$(FLOW_FLAVOURS)' --out $(FLOW_BUILD)/tech | tee $(FLOW_LOGS)/tech.log

# Synthesis at the slow corner through ORFS
# The technology set-up is an order-only prerequisite: the synth stamp holds the content that synthesis reads
# from it (the don't-use list), so a newer tech.tcl of the same content does not synthesize again.
$(FLOW_NETLIST): $(FLOW_STAMPS)/synth.sha | $(FLOW_TECH)
	rm -f $(FLOW_RESULTS)/1_*
	$(call TIMED,synth) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_BUILD) \
		NUM_CORES=4 ASAP7_USE_VT='$(FLOW_FLAVOURS)' \
		DONT_USE_CELLS='$(shell cat $(FLOW_BUILD)/tech/dont_use.txt 2>/dev/null)' synth \
		> $(FLOW_LOGS)/synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/synth.log; false)
	@mkdir -p $(FLOW_BUILD)/reports
	python3 flow/scripts/synth_cells.py $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/tech/stdcells_SS.lib | tee $(FLOW_BUILD)/reports/1_synth_cells.txt

# Floorplan, scan swap and power grid
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_BUILD)/reports
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) \
		$(call TIMED,floorplan) $(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan.log
	$(call stage_log_check,floorplan)
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) \
		$(call TIMED,scan_swap) $(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(FLOW_LOGS)/scan_swap.log
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) \
		$(call TIMED,grid) $(OPENROAD) flow/scripts/grid.tcl 2>&1 | tee $(FLOW_LOGS)/grid.log

# Global and detailed placement
$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/place.sha
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) \
		$(call TIMED,place) $(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_LOGS)/place.log
	$(call stage_log_check,place)

# Clock trees of clk and hclk, and timing repair with propagated clocks
$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) \
		$(call TIMED,cts) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_LOGS)/cts.log
	$(call stage_log_check,cts)

# Global route, with the congestion map drawn off screen
$(FLOW_BUILD)/4_groute.odb: $(FLOW_STAMPS)/groute.sha
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) QT_QPA_PLATFORM=offscreen \
		$(call TIMED,groute) openroad -threads 4 -no_init -no_splash -gui -exit flow/scripts/groute.tcl 2>&1 \
		| tee $(FLOW_LOGS)/groute.log
	$(call stage_log_check,groute)
	klayout -zz -r flow/scripts/congestion_image.py -rd heatmap=$(FLOW_BUILD)/reports/4_groute_congestion.csv \
		-rd macros=$(FLOW_BUILD)/reports/4_groute_macros.csv -rd out=$(FLOW_BUILD)/reports/4_groute_congestion.png

# Detailed route, antenna check and fill
$(FLOW_BUILD)/5_route.odb: $(FLOW_STAMPS)/route.sha
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) \
		$(call TIMED,route) openroad -threads 8 -no_init -exit flow/scripts/route.tcl 2>&1 | tee $(FLOW_LOGS)/route.log

# Timing ECO on the extracted wires of the routed database
$(FLOW_BUILD)/5_eco.odb: $(FLOW_STAMPS)/eco.sha
	@mkdir -p $(FLOW_BUILD)/eco
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) EXTRACT_ODB=$(FLOW_BUILD)/5_route.odb EXTRACT_SPEF=$(FLOW_BUILD)/eco/routed.spef \
		$(call TIMED,eco_extract) $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(FLOW_LOGS)/eco_extract.log
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) ECO_ROUND=1 \
		$(call TIMED,eco_1) openroad -threads 8 -no_init -exit flow/scripts/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco_1.log
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) ECO_ROUND=2 \
		$(call TIMED,eco) openroad -threads 8 -no_init -exit flow/scripts/eco.tcl 2>&1 | tee $(FLOW_LOGS)/eco.log
	$(call stage_log_check,eco_1)
	$(call stage_log_check,eco)

# Threshold-voltage closure on the repaired database, with no wire touched
$(FLOW_BUILD)/5_eco_vt.odb: $(FLOW_STAMPS)/eco_vt.sha
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) \
		$(call TIMED,eco_vt) openroad -threads 8 -no_init -exit flow/scripts/eco_vt.tcl 2>&1 | tee $(FLOW_LOGS)/eco_vt.log
	$(call stage_log_check,eco_vt)

# Final database, DEF, netlist, extraction and GDS
$(FLOW_FINAL)/helicon_grf.gds: $(FLOW_STAMPS)/final.sha
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) \
		$(call TIMED,final) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(FLOW_LOGS)/final.log
	$(call stage_log_check,final)
	set -o pipefail; $(call TIMED,gds) klayout -zz -r flow/scripts/stream_gds.py \
		-rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd def_file=$(FLOW_FINAL)/helicon_grf.def \
		-rd lefs="$$(sed -n 's/^set tech(lefs) {\(.*\)}$$/\1/p' $(FLOW_TECH))" \
		-rd gds="$(FLOW_CELL_GDS)" \
		-rd top=helicon_grf -rd empty='fakeram.*' -rd out=$(FLOW_FINAL)/helicon_grf.tmp.gds 2>&1 | tee $(FLOW_LOGS)/gds.log
	mv $(FLOW_FINAL)/helicon_grf.tmp.gds $@

# Picture of the final layout
.PHONY: layout-image
layout-image: $(FLOW_FINAL)/helicon_grf.gds
	klayout -zz -r flow/scripts/layout_image.py -rd gds=$< \
		-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$(FLOW_BUILD)/reports/6_final_layout.png

# Checks of the placed design
check-floorplan: $(FLOW_BUILD)/3_place.odb
	FLOORPLAN_DB=$(FLOW_BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/helicon_grf.toml --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/signoff-early

flow-clean:
	rm -rf $(FLOW_BUILD)

# Placement picture, coloured by unit, from the placed database
.PHONY: placement-image
placement-image: $(FLOW_BUILD)/3_place.odb
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit flow/scripts/placement_map.tcl
	klayout -zz -rd placement_map=$(FLOW_BUILD)/reports/placement_map.csv \
		-rd out=$(FLOW_BUILD)/reports/3_place_units.png -r flow/scripts/placement_image.py

# Block picture for the README: macros, M7 corridor, cells by unit and the clk tree. The database is not a
# prerequisite, so that drawing a finished run never starts the flow again.
.PHONY: block-image
BLOCK_IMAGE_DB  ?= $(FLOW_FINAL)/helicon_grf.odb
BLOCK_IMAGE_OUT ?= $(FLOW_BUILD)/reports/6_block.png
# BLOCK_IMAGE_PATH=1 draws the worst setup path of clk too, timed on BLOCK_IMAGE_SPEF or on placement estimates
BLOCK_IMAGE_PATH ?=
BLOCK_IMAGE_SPEF ?=
block-image:
	@test -f $(BLOCK_IMAGE_DB) || { echo "block-image: $(BLOCK_IMAGE_DB) is missing"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/reports $(dir $(BLOCK_IMAGE_OUT))
	FLOW_BUILD=$(FLOW_BUILD) BLOCK_IMAGE_DB=$(BLOCK_IMAGE_DB) BLOCK_IMAGE_PATH=$(BLOCK_IMAGE_PATH) \
		BLOCK_IMAGE_SPEF=$(BLOCK_IMAGE_SPEF) openroad -no_init -exit flow/scripts/block_map.tcl
	klayout -zz -rd maps=$(FLOW_BUILD)/reports -rd out=$(BLOCK_IMAGE_OUT) -r flow/scripts/block_image.py
	@test -s $(BLOCK_IMAGE_OUT) || { echo "block-image: $(BLOCK_IMAGE_OUT) was not written"; exit 1; }

# Clock tree check by group against flow/tables/clock_tree_targets.tcl: on the clock tree stage's database with
# wires estimated from placement, and on the final database with its extracted wires. The broken run puts three
# delay buffers before one of assembly's output clock gates and passes only when the check fails.
.PHONY: clock-tree-check clock-tree-check-final clock-tree-check-broken
TREE_CHECK = $(OPENROAD) scripts/clock_tree_check.tcl
clock-tree-check:
	@test -f $(FLOW_BUILD)/4_cts.odb || { echo "clock-tree-check: $(FLOW_BUILD)/4_cts.odb is missing"; exit 1; }
	FLOW_BUILD=$(FLOW_BUILD) TREE_DB=$(FLOW_BUILD)/4_cts.odb TREE_COUNT_HOLD=1 $(TREE_CHECK)

clock-tree-check-final:
	@test -f $(FLOW_FINAL)/helicon_grf.odb || { echo "clock-tree-check-final: $(FLOW_FINAL)/helicon_grf.odb is missing"; exit 1; }
	FLOW_BUILD=$(FLOW_BUILD) TREE_DB=$(FLOW_FINAL)/helicon_grf.odb TREE_SPEF=$(FLOW_FINAL)/helicon_grf.spef $(TREE_CHECK)

clock-tree-check-broken:
	@test -f $(FLOW_BUILD)/4_cts.odb || { echo "clock-tree-check-broken: $(FLOW_BUILD)/4_cts.odb is missing"; exit 1; }
	-@FLOW_BUILD=$(FLOW_BUILD) TREE_DB=$(FLOW_BUILD)/4_cts.odb $(TREE_CHECK) > $(FLOW_LOGS)/clock_tree_intact.log 2>&1
	-@FLOW_BUILD=$(FLOW_BUILD) TREE_DB=$(FLOW_BUILD)/4_cts.odb TREE_BREAK=1 $(TREE_CHECK) > $(FLOW_LOGS)/clock_tree_broken.log 2>&1
	@grep -q "^CLOCK TREE \(PASS\|FAIL\)" $(FLOW_LOGS)/clock_tree_intact.log || { echo "clock-tree-check-broken: no verdict on the intact tree"; exit 1; }
	@grep -q "^CLOCK TREE FAIL" $(FLOW_LOGS)/clock_tree_broken.log || { echo "clock-tree-check-broken: FAIL, no CLOCK TREE FAIL on the broken tree, see $(FLOW_LOGS)/clock_tree_broken.log"; exit 1; }
	@intact=$$(sed -n 's/^MISS \([0-9]*\) port pins.* at slow.*/\1/p' $(FLOW_LOGS)/clock_tree_intact.log); \
	broken=$$(sed -n 's/^MISS \([0-9]*\) port pins.* at slow.*/\1/p' $(FLOW_LOGS)/clock_tree_broken.log); \
	echo "clock-tree-check-broken: port registers beyond the window at slow: intact $${intact:-0}, broken $${broken:-0}"; \
	test "$${broken:-0}" -gt "$${intact:-0}" || { echo "clock-tree-check-broken: FAIL, the broken tree does not miss more port registers"; exit 1; }
	@echo "clock-tree-check-broken: PASS, the check finds more port registers outside the window on the tree with delayed output clock gates"

# Integration figures from the final database and its extraction. The report is kept only when every figure was found.
.PHONY: integration-figures
integration-figures:
	@mkdir -p $(FLOW_BUILD)/reports
	set -o pipefail; FLOW_BUILD=$(FLOW_BUILD) FIGURES_DB=$(FLOW_FINAL)/helicon_grf.odb FIGURES_SPEF=$(FLOW_FINAL)/helicon_grf.spef \
		$(OPENROAD) scripts/integration_figures.tcl 2>&1 | tee $(FLOW_BUILD)/reports/integration_figures.tmp
	mv $(FLOW_BUILD)/reports/integration_figures.tmp $(FLOW_BUILD)/reports/integration_figures.txt
