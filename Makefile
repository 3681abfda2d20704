# Flow for the tile (ewu_tile) and the unit (ewu)

THREADS ?= 4
export THREADS

# Placement, the tree and routing give other results at another thread count,
# so each layout stage runs at a pinned count: those that built the closed
# databases (tile run 14, unit runs 17 and 18). THREADS sets the rest
# (synthesis, views, sign-off, checks), whose results do not depend on it.
TILE_FLOORPLAN_THREADS := 8
TILE_SCAN_THREADS := 6
TILE_PNR_THREADS := 4
TOP_FLOORPLAN_THREADS := 8
TOP_PNR_THREADS := 10

PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT := build/kit
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit

TILE := build/ewu_tile
TOP := build/ewu
RTL := $(sort $(wildcard rtl/*.sv))
SHARED := flow/lib/common.tcl flow/lib/platform.tcl
TILE_SDC := constraints/ewu_tile.sdc constraints/ewu_tile_clocks.sdc constraints/ewu_tile_ports.sdc
TOP_SDC := constraints/ewu.sdc constraints/ewu_clocks.sdc constraints/ewu_ports.sdc
TILE_VIEWS := $(TILE)/ewu_tile.lef $(TILE)/ewu_tile_ss.lib $(TILE)/ewu_tile_ff.lib $(TILE)/ewu_tile_tt.lib
TOP_VIEWS := $(TOP)/ewu.lef $(TOP)/ewu_ss.lib $(TOP)/ewu_ff.lib $(TOP)/ewu_tt.lib
MODE_SDC = $(1)/$(2)_func.sdc $(1)/$(2)_shift.sdc
VIEW_SCRIPTS := flow/lib/abstract.tcl flow/lib/view_liberty.py flow/lib/handoff_sdc.tcl

.PHONY: synth-tile floorplan-tile scan-tile place-tile cts-tile grt-tile route-tile final-tile abstract-tile check-tile
.PHONY: synth-top floorplan-top scan-top place-top cts-top grt-top route-top eco-top hold-top final-top check-top kit clean-tile clean-top FORCE
.DELETE_ON_ERROR:

synth-tile: $(TILE)/synth.v
floorplan-tile: $(TILE)/floorplan.odb
scan-tile: $(TILE)/scan.odb
place-tile: $(TILE)/place.odb check-tile
cts-tile: $(TILE)/cts.odb
grt-tile: $(TILE)/grt.odb
route-tile: $(TILE)/route.odb
final-tile: $(TILE)/final.gds $(TILE_VIEWS) $(call MODE_SDC,$(TILE),ewu_tile)
abstract-tile: $(TILE_VIEWS)
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
place-top: $(TOP)/place.odb check-top
cts-top: $(TOP)/cts.odb
grt-top: $(TOP)/grt.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
hold-top: $(TOP)/hold.odb
final-top: $(TOP)/final.gds $(TOP_VIEWS) $(call MODE_SDC,$(TOP),ewu)
kit: $(KIT)/copied

# Run-time copies of the kit's Liberty, unzipped for Yosys and ABC
$(KIT)/copied:
	mkdir -p $(KIT)
	for vt in R L SL; do for corner in SS FF TT; do \
	  for group in AO_$${vt}VT_$${corner}_nldm_211120 INVBUF_$${vt}VT_$${corner}_nldm_220122 \
	               OA_$${vt}VT_$${corner}_nldm_211120 SIMPLE_$${vt}VT_$${corner}_nldm_211120; do \
	    gunzip -c $(PLATFORM)/lib/NLDM/asap7sc7p5t_$$group.lib.gz > $(KIT)/asap7sc7p5t_$$group.lib; done; \
	  cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib $(KIT)/; done; done
	touch $@

# Each stage's inputs are hashed into a stamp that is rewritten only when the
# hash changes, so a stage runs again on changed content and never on a date.
stamp = flow/lib/stamp.sh $@ $^

# Stream of a level (folder, design, LEFs, GDS to merge) through the
# platform's KLayout technology, whose LEF/DEF layer map sets the GDS layers.
# The LEF paths in the technology file count from the DEF's folder.
VT_TAGS := R L SL
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
define stream
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(1)
	$(5) klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def -rd in_files="$(4)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(1)/final_stream.gds -rd tech_file=$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/stream.log 2>&1 || { tail -20 $(1)/stream.log; exit 1; }
	mv $(1)/final_stream.gds $(1)/final.gds
endef

# Views of a level (LEF, Liberty at each corner, and the SDC of each mode
# written flat), one session a corner and a mode, from a folder whose
# build/LEVEL is the level
define abstract
for corner in SS FF TT; do \
	  LEVEL=$(1) CORNER=$$corner $(OPENROAD) -log build/$(1)/abstract_$$corner.log flow/lib/abstract.tcl || exit 1; \
	done; \
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$mode DATABASE=build/$(1)/final.odb SPEF=build/$(1)/final.spef SDC_OUT=build/$(1)/$(1)_$$mode.sdc \
	    $(OPENROAD) -log build/$(1)/sdc_$$mode.log flow/lib/handoff_sdc.tcl > /dev/null || exit 1; \
	done
endef

# Tile
$(TILE)/synth.stamp: $(RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/ewu_tile/setup.tcl FORCE
	@$(stamp)
$(TILE)/synth.v: $(TILE)/synth.stamp $(KIT)/copied
	LEVEL=ewu_tile $(YOSYS) -q -l $(TILE)/synth.log -c flow/lib/synth.tcl
	@grep -E "cells$$|Chip area" $(TILE)/synth_stat.txt

$(TILE)/floorplan.stamp: $(TILE)/synth.v $(SHARED) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/ewu_tile/setup.tcl flow/ewu_tile/floorplan.tcl FORCE
	@$(stamp)
$(TILE)/floorplan.odb: $(TILE)/floorplan.stamp
	THREADS=$(TILE_FLOORPLAN_THREADS) LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/floorplan.log flow/lib/floorplan.tcl

$(TILE)/scan.stamp: $(TILE)/floorplan.odb $(SHARED) flow/lib/scan.tcl FORCE
	@$(stamp)
$(TILE)/scan.odb: $(TILE)/scan.stamp
	THREADS=$(TILE_SCAN_THREADS) LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/scan.log flow/lib/scan.tcl

$(TILE)/place.stamp: $(TILE)/scan.odb $(SHARED) flow/lib/place.tcl flow/lib/stitch.tcl flow/lib/spares.tcl flow/lib/spare_group.tcl $(TILE_SDC) flow/ewu_tile/setup.tcl flow/ewu_tile/spares.tcl flow/ewu_tile/eco.tcl FORCE
	@$(stamp)
$(TILE)/place.odb: $(TILE)/place.stamp
	THREADS=$(TILE_PNR_THREADS) LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/place.log flow/lib/place.tcl

$(TILE)/cts.stamp: $(TILE)/place.odb $(SHARED) flow/lib/cts.tcl flow/lib/balance.tcl flow/lib/clock_edit.tcl $(TILE_SDC) flow/ewu_tile/clock.tcl flow/ewu_tile/eco.tcl FORCE
	@$(stamp)
$(TILE)/cts.odb: $(TILE)/cts.stamp
	THREADS=$(TILE_PNR_THREADS) LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/cts.log flow/lib/cts.tcl

$(TILE)/grt.stamp: $(TILE)/cts.odb $(SHARED) flow/lib/grt.tcl $(TILE_SDC) flow/ewu_tile/eco.tcl FORCE
	@$(stamp)
$(TILE)/grt.odb: $(TILE)/grt.stamp
	THREADS=$(TILE_PNR_THREADS) LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/grt.log flow/lib/grt.tcl

$(TILE)/route.stamp: $(TILE)/grt.odb $(SHARED) flow/lib/route.tcl flow/lib/reroute.tcl FORCE
	@$(stamp)
$(TILE)/route.odb: $(TILE)/route.stamp
	THREADS=$(TILE_PNR_THREADS) LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/route.log flow/lib/route.tcl

$(TILE)/final.stamp: $(TILE)/route.odb $(SHARED) flow/lib/final.tcl $(TILE_SDC) FORCE
	@$(stamp)
$(TILE)/final.odb: $(TILE)/final.stamp
	THREADS=$(TILE_PNR_THREADS) LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/final.log flow/lib/final.tcl
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb ;

$(TILE)/gds.stamp: $(TILE)/final.odb FORCE
	@$(stamp)
$(TILE)/final.gds: $(TILE)/gds.stamp
	$(call stream,$(TILE),ewu_tile,$(CELL_LEFS),$(CELL_GDS),)

$(TILE)/abstract.stamp: $(TILE)/final.odb $(SHARED) $(VIEW_SCRIPTS) $(TILE_SDC) constraints/ewu_tile_func.sdc \
	  constraints/ewu_tile_shift.sdc FORCE
	@$(stamp)
$(TILE)/ewu_tile_ss.lib: $(TILE)/abstract.stamp
	$(call abstract,ewu_tile)

$(TILE)/ewu_tile_ff.lib $(TILE)/ewu_tile_tt.lib $(TILE)/ewu_tile.lef $(call MODE_SDC,$(TILE),ewu_tile): $(TILE)/ewu_tile_ss.lib ;

check-tile: $(TILE)/place.odb
	LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/check_flow.log flow/lib/check_flow.tcl
	LEVEL=ewu_tile $(OPENROAD) -log $(TILE)/check_placed.log flow/lib/check_placed.tcl

# Unit
$(TOP)/synth.stamp: $(RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/ewu/setup.tcl FORCE
	@$(stamp)
$(TOP)/synth.v: $(TOP)/synth.stamp $(KIT)/copied
	LEVEL=ewu $(YOSYS) -q -l $(TOP)/synth.log -c flow/lib/synth.tcl
	@grep -E "cells$$|Chip area" $(TOP)/synth_stat.txt

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TILE)/ewu_tile.lef $(SHARED) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/ewu/setup.tcl flow/ewu/floorplan.tcl flow/ewu/grid.tcl FORCE
	@$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	THREADS=$(TOP_FLOORPLAN_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/floorplan.log flow/lib/floorplan.tcl

$(TOP)/scan.stamp: $(TOP)/floorplan.odb $(SHARED) flow/lib/scan.tcl FORCE
	@$(stamp)
$(TOP)/scan.odb: $(TOP)/scan.stamp
	THREADS=$(TOP_FLOORPLAN_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/scan.log flow/lib/scan.tcl

$(TOP)/place.stamp: $(TOP)/scan.odb $(TILE_VIEWS) $(SHARED) flow/lib/place.tcl flow/lib/stitch.tcl flow/lib/spares.tcl flow/lib/spare_group.tcl $(TOP_SDC) flow/ewu/setup.tcl flow/ewu/spares.tcl flow/ewu/eco.tcl FORCE
	@$(stamp)
$(TOP)/place.odb: $(TOP)/place.stamp
	THREADS=$(TOP_PNR_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/place.log flow/lib/place.tcl

$(TOP)/cts.stamp: $(TOP)/place.odb $(TILE_VIEWS) $(SHARED) flow/lib/cts.tcl flow/lib/balance.tcl flow/lib/clock_edit.tcl $(TOP_SDC) flow/ewu/clock.tcl flow/ewu/ports.tcl flow/ewu/eco.tcl FORCE
	@$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	THREADS=$(TOP_PNR_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/cts.log flow/lib/cts.tcl

$(TOP)/grt.stamp: $(TOP)/cts.odb $(TILE_VIEWS) $(SHARED) flow/lib/grt.tcl $(TOP_SDC) flow/ewu/eco.tcl FORCE
	@$(stamp)
$(TOP)/grt.odb: $(TOP)/grt.stamp
	THREADS=$(TOP_PNR_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/grt.log flow/lib/grt.tcl

$(TOP)/route.stamp: $(TOP)/grt.odb $(SHARED) flow/lib/route.tcl flow/lib/reroute.tcl FORCE
	@$(stamp)
$(TOP)/route.odb: $(TOP)/route.stamp
	THREADS=$(TOP_PNR_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/route.log flow/lib/route.tcl

# ECO on the routed database: the last setup and hold misses on extracted
# parasitics, then routed again
$(TOP)/eco.stamp: $(TOP)/route.odb $(TILE_VIEWS) $(SHARED) flow/ewu/eco_load.tcl flow/ewu/eco_route.tcl flow/ewu/eco_pins.tcl flow/ewu/ports.tcl flow/lib/reroute.tcl $(TOP_SDC) FORCE
	@$(stamp)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	THREADS=$(TOP_PNR_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/eco.log flow/ewu/eco_route.tcl

# Hold ECO on that routed database: the last hold misses between registers,
# routed again along the kept global routes
$(TOP)/hold.stamp: $(TOP)/eco.odb $(TILE_VIEWS) $(SHARED) flow/ewu/eco_load.tcl flow/ewu/eco_hold.tcl flow/lib/reroute.tcl $(TOP_SDC) FORCE
	@$(stamp)
$(TOP)/hold.odb: $(TOP)/hold.stamp
	THREADS=$(TOP_PNR_THREADS) LEVEL=ewu $(OPENROAD) -log $(TOP)/hold.log flow/ewu/eco_hold.tcl

$(TOP)/final.stamp: $(TOP)/hold.odb $(TILE_VIEWS) $(SHARED) flow/lib/final.tcl $(TOP_SDC) FORCE
	@$(stamp)
$(TOP)/final.odb: $(TOP)/final.stamp
	THREADS=$(TOP_PNR_THREADS) LEVEL=ewu FINAL_FROM=hold $(OPENROAD) -log $(TOP)/final.log flow/lib/final.tcl
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# The SRAM macros have no layout in the kit, so their cells stay empty in the
# stream and signoff takes them as black boxes.
$(TOP)/gds.stamp: $(TOP)/final.odb $(TILE)/final.gds FORCE
	@$(stamp)
$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call stream,$(TOP),ewu,$(CELL_LEFS) $(MACRO_LEFS) $(TILE)/ewu_tile.lef,$(CELL_GDS) $(TILE)/final.gds,GDS_ALLOW_EMPTY='fake.*')

# The unit's own views for the chip, one session a corner as for the tile
$(TOP)/abstract.stamp: $(TOP)/final.odb $(TILE_VIEWS) $(SHARED) $(VIEW_SCRIPTS) $(TOP_SDC) constraints/ewu_func.sdc \
	  constraints/ewu_shift.sdc FORCE
	@$(stamp)
$(TOP)/ewu_ss.lib: $(TOP)/abstract.stamp
	$(call abstract,ewu)
$(TOP)/ewu_ff.lib $(TOP)/ewu_tt.lib $(TOP)/ewu.lef $(call MODE_SDC,$(TOP),ewu): $(TOP)/ewu_ss.lib ;

check-top: $(TOP)/place.odb
	LEVEL=ewu $(OPENROAD) -log $(TOP)/check_flow.log flow/lib/check_flow.tcl
	LEVEL=ewu $(OPENROAD) -log $(TOP)/check_placed.log flow/lib/check_placed.tcl

clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

# Layout pictures for the README, from each level's latest database, and
# the unit's IR map from its latest sign-off run
latest_level_db = $(firstword $(wildcard build/$(1)/final.odb build/$(1)/route.odb build/$(1)/cts.odb build/$(1)/place.odb))
.PHONY: pictures
pictures:
	mkdir -p doc/images
	ODB=$(call latest_level_db,ewu) BOXES=$(TOP)/picture.boxes $(OPENROAD) -log $(TOP)/picture.log flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py $(TOP)/picture.boxes doc/images/ewu_layout.png 880
	ODB=$(call latest_level_db,ewu_tile) BOXES=$(TILE)/picture.boxes $(OPENROAD) -log $(TILE)/picture.log flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py $(TILE)/picture.boxes doc/images/ewu_tile_layout.png 440
	$(PYTHON_EXE) flow/lib/ir_map.py build/signoff/ewu/ir/VDD.voltage.csv 0.7 doc/images/ewu_ir_map.png --title VDD

# Continuous integration
# Function at both levels, the tile through placement with its floorplan and
# scan check, and the early constraint check of each level.
CI := build/ci
SIGNOFF ?= signoff
.PHONY: ci ci-function ci-flow

ci: ci-function ci-flow
	@echo "ci: 9 passed, 0 failed"

ci-function:
	mkdir -p $(CI)
	python3 model/test_model.py
	python3 tests/cases/generate.py > $(CI)/cases.log
	git diff --exit-code --stat -- tests/cases
	python3 signoff/bumps.py | diff -q - signoff/ewu_power.toml
	checks/cycles
	$(SIGNOFF) run signoff/ewu_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/ewu_tile
	$(SIGNOFF) run signoff/ewu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/ewu

ci-flow: place-tile synth-top
	$(SIGNOFF) run signoff/ewu_tile.toml --early $(TILE)/place.odb -j $(THREADS) --out $(CI)/ewu_tile.early
	$(SIGNOFF) run signoff/ewu.toml --early $(TOP)/synth.v -j $(THREADS) --out $(CI)/ewu.early

# Sign-off of both levels from a clean checkout: the tile first, since the
# unit takes its views and its own sign-off run; then the Vt recovery of
# both, which the product ships, their sign-off, and the project's checks on
# them. The metal-only change (flow/eco/change.mk) is outside this build.
.PHONY: signoff signoff-tile signoff-top
# The checks come after every sign-off run, also under make -j, with the
# floorplan checks of both levels.
signoff: signoff-tile signoff-top signoff-vt-tile signoff-vt-top
	$(MAKE) checks check-tile check-top

# RECORD=--record writes the run's figures to runs/signoff.csv.
signoff-tile: final-tile
	$(SIGNOFF) run signoff/ewu_tile.toml -j $(THREADS) $(RECORD) --out build/signoff/ewu_tile

signoff-top: signoff-tile final-top
	$(SIGNOFF) run signoff/ewu.toml -j $(THREADS) $(RECORD) --out build/signoff/ewu

# Project checks beyond sign-off
# The floorplan targets (utilization, outlines, channels) are held by
# flow/lib/check_placed.tcl in check-tile and check-top, so they are not here.
# They judge the Vt-recovered level where it has been built, else the
# latest stage of the closed one.
CHECKS := build/checks
latest_db = $(firstword $(wildcard build/$(1)_vt/final.odb build/$(1)/final.odb build/$(1)/route.odb \
	build/$(1)/cts.odb build/$(1)/place.odb))
TILE_DB = $(call latest_db,ewu_tile)
TOP_DB = $(call latest_db,ewu)
latest_view = $(firstword $(wildcard build/$(1)_vt/final.v build/$(1)/final.v) $(call latest_db,$(1)))
TILE_VIEW = $(call latest_view,ewu_tile)
TOP_VIEW = $(call latest_view,ewu)
level_folder = $(if $(wildcard build/$(1)_vt/final.odb),build/$(1)_vt,build/$(1))
TIMING_VIEWS = FLAT_TILE_NETLIST=$(call level_folder,ewu_tile)/final.v FLAT_TOP_NETLIST=$(call level_folder,ewu)/final.v \
	FLAT_TILE_SPEF=$(call level_folder,ewu_tile)/final.spef FLAT_TOP_SPEF=$(call level_folder,ewu)/final.spef \
	CLOCK_TOP_NETLIST=$(call level_folder,ewu)/final.v CLOCK_TOP_SPEF=$(call level_folder,ewu)/final.spef \
	CLOCK_TILE_VIEWS=$(call level_folder,ewu_tile) FLAT_TILE_VIEWS=$(call level_folder,ewu_tile) \
	VIEW_TILE_NETLIST=$(call level_folder,ewu_tile)/final.v VIEW_TOP_NETLIST=$(call level_folder,ewu)/final.v \
	VIEW_TILE_SPEF=$(call level_folder,ewu_tile)/final.spef VIEW_TOP_SPEF=$(call level_folder,ewu)/final.spef \
	VIEW_TILE_VIEWS=$(call level_folder,ewu_tile) VIEW_UNIT_VIEWS=$(call level_folder,ewu)
STA ?= sta -no_init -no_splash -exit

# Flat timing is held on both levels, closed and recovered.
flat_views = FLAT_TILE_NETLIST=build/$(1)/final.v FLAT_TOP_NETLIST=build/$(2)/final.v \
	FLAT_TILE_SPEF=build/$(1)/final.spef FLAT_TOP_SPEF=build/$(2)/final.spef FLAT_TILE_VIEWS=build/$(1)

.PHONY: checks checks-selftest

checks: $(KIT)/copied build/ewu_tile_vt/kit/copied
	@mkdir -p $(CHECKS); status=0; \
	checks/latency || status=1; \
	checks/slot_counts || status=1; \
	checks/four_state || status=1; \
	checks/cycles || status=1; \
	checks/reset_copies $(TOP)/synth.v || status=1; \
	if [ -f $(TILE)/synth.v ] && [ -f $(TOP)/synth.v ]; then checks/four_state --netlist || status=1; \
	else echo "CHECK four_state_netlist FAIL not run: no synthesized netlists"; status=1; fi; \
	if [ -n "$(TILE_DB)" ]; then ODB=$(TILE_DB) $(OPENROAD) checks/vt_mix.tcl > $(CHECKS)/vt_mix_ewu_tile.log || status=1; \
	  grep -h "^CHECK\|standard cells" $(CHECKS)/vt_mix_ewu_tile.log; \
	else echo "CHECK vt_mix_ewu_tile FAIL not run: no placed database"; status=1; fi; \
	if [ -n "$(TOP_DB)" ]; then ODB=$(TOP_DB) $(OPENROAD) checks/vt_mix.tcl > $(CHECKS)/vt_mix_ewu.log || status=1; \
	  grep -h "^CHECK\|standard cells" $(CHECKS)/vt_mix_ewu.log; \
	else echo "CHECK vt_mix_ewu FAIL not run: no placed database"; status=1; fi; \
	if [ -n "$(TILE_VIEW)" ]; then checks/scan_shift $(TILE_VIEW) || status=1; \
	else echo "CHECK scan_shift_ewu_tile FAIL not run: no netlist or database of the tile"; status=1; fi; \
	if [ -n "$(TOP_VIEW)" ] && [ -n "$(TILE_VIEW)" ]; then checks/scan_shift $(TOP_VIEW) --tile $(TILE_VIEW) || status=1; \
	else echo "CHECK scan_shift_ewu FAIL not run: no netlist or database of the unit"; status=1; fi; \
	$(call flat_views,ewu_tile,ewu) FLAT_LABEL=closed $(STA) checks/flat_timing.tcl || status=1; \
	$(call flat_views,ewu_tile_vt,ewu_vt) FLAT_LABEL=recovered $(STA) checks/flat_timing.tcl || status=1; \
	$(TIMING_VIEWS) $(STA) checks/clock_tree.tcl || status=1; \
	$(foreach level,ewu ewu_vt,ROUTE_DB=$(TOP)/route.odb FINAL_DB=build/$(level)/final.odb LABEL=$(level) \
	  $(OPENROAD) checks/clock_frozen.tcl || status=1; ) \
	$(TIMING_VIEWS) $(STA) checks/view_timing.tcl || status=1; \
	$(call scan_enable,ewu_tile,closed,$(TILE),) \
	$(call scan_enable,ewu_tile,recovered,build/ewu_tile_vt,) \
	$(call scan_enable,ewu,closed,$(TOP),$(TILE)) \
	$(call scan_enable,ewu,recovered,build/ewu_vt,build/ewu_tile_vt) \
	exit $$status

# scan_en's paths in shift at each corner (level, label, folder, tile views)
define scan_enable
for corner in SS FF TT; do \
	  LEVEL=$(1) LABEL=$(1)_$(2) CORNER=$$corner DATABASE=$(3)/final.odb SPEF=$(3)/final.spef TILE_VIEWS=$(4) \
	    $(OPENROAD) checks/scan_enable.tcl > $(CHECKS)/scan_enable_$(1)_$(2)_$$corner.log || status=1; \
	  grep -h "^scan_en\|^CHECK" $(CHECKS)/scan_enable_$(1)_$(2)_$$corner.log; \
	done;
endef

# Each check on a broken copy, which must fail
checks-selftest: $(KIT)/copied build/ewu_tile_vt/kit/copied
	@mkdir -p $(CHECKS); status=0; \
	checks/latency --selftest || status=1; \
	checks/slot_counts --slots 12 --selftest || status=1; \
	checks/four_state --selftest || status=1; \
	checks/cycles --selftest || status=1; \
	checks/reset_copies --selftest $(TOP)/synth.v || status=1; \
	if ODB=$(or $(TILE_DB),$(TILE)/place.odb) VT_FAULT=slvt $(OPENROAD) checks/vt_mix.tcl > $(CHECKS)/vt_mix_selftest.log; \
	then result=FAIL; \
	elif grep -q "^CHECK vt_mix_.* FAIL vt_" $(CHECKS)/vt_mix_selftest.log; then result=PASS; \
	else result=FAIL; fi; \
	grep -h "^fault\|^CHECK" $(CHECKS)/vt_mix_selftest.log; \
	echo "SELFTEST vt_mix $$result"; [ $$result = PASS ] || status=1; \
	checks/scan_shift --selftest $(or $(TILE_VIEW),$(TILE)/place.odb) || status=1; \
	if PLACED_FAULT=spares LEVEL=ewu_tile $(OPENROAD) flow/lib/check_placed.tcl > $(CHECKS)/check_placed_selftest.log; \
	then result=FAIL; \
	elif grep -q "^FAIL: spare .* is missing" $(CHECKS)/check_placed_selftest.log \
	  && grep -q "^FAIL: spare .*, not a " $(CHECKS)/check_placed_selftest.log \
	  && grep -q "^FAIL: spare .* is not on spare_" $(CHECKS)/check_placed_selftest.log \
	  && grep -q "^FAIL: spare group .* spreads over" $(CHECKS)/check_placed_selftest.log; then result=PASS; \
	else result=FAIL; fi; \
	grep -h "^fault\|^FAIL\|^check_placed" $(CHECKS)/check_placed_selftest.log; \
	echo "SELFTEST check_placed $$result"; [ $$result = PASS ] || status=1; \
	FLAT_SELFTEST=1 $(TIMING_VIEWS) $(STA) checks/flat_timing.tcl || status=1; \
	CLOCK_SELFTEST=1 $(TIMING_VIEWS) $(STA) checks/clock_tree.tcl || status=1; \
	if FROZEN_SELFTEST=1 ROUTE_DB=$(TOP)/route.odb FINAL_DB=$(TOP)/final.odb LABEL=ewu_selftest \
	  $(OPENROAD) checks/clock_frozen.tcl > $(CHECKS)/clock_frozen_selftest.log; then result=FAIL; \
	elif grep -q "^CHECK clock_frozen_ewu_selftest FAIL .* differ" $(CHECKS)/clock_frozen_selftest.log; then result=PASS; \
	else result=FAIL; fi; \
	grep -h "^fault\|^CHECK" $(CHECKS)/clock_frozen_selftest.log; \
	echo "SELFTEST clock_frozen $$result"; [ $$result = PASS ] || status=1; \
	VIEW_SELFTEST=1 $(TIMING_VIEWS) $(STA) checks/view_timing.tcl || status=1; \
	if SCAN_EN_SELFTEST=1 LEVEL=ewu_tile LABEL=selftest CORNER=SS DATABASE=$(TILE)/final.odb SPEF=$(TILE)/final.spef \
	  $(OPENROAD) checks/scan_enable.tcl > $(CHECKS)/scan_enable_selftest.log; then result=FAIL; \
	elif grep -q "^CHECK scan_enable_selftest_ss FAIL$$" $(CHECKS)/scan_enable_selftest.log; then result=PASS; \
	else result=FAIL; fi; \
	grep -h "^fault\|^scan_en\|^CHECK" $(CHECKS)/scan_enable_selftest.log; \
	echo "SELFTEST scan_enable $$result"; [ $$result = PASS ] || status=1; \
	exit $$status
include flow/eco/vt.mk
include flow/eco/change.mk
