# Metal-only change of the recovered unit: the patch in eco/ applied to a
# copy of the sources, and that copy synthesized
#
# Release 1.2, which this change builds, is deferred, so these targets are
# outside make signoff, make handoff and CI, and are run only by name. They
# last ran whole at commit 6b32d0a, on run 32's recovered unit (run 34).

ECO := build/ewu_eco
ECO_SOURCE := $(ECO)/source
ECO_PATCH := eco/force_saturated.patch
ECO_SOURCES := $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv) tests/cases/generate.py doc/interface.rst \
	doc/specification.rst design.json

.PHONY: eco-source eco-synth
eco-source: $(ECO)/design.json
eco-synth: $(ECO)/synth.v

# Patched copy, with its own test cases, and its design description with
# paths from the project's root
$(ECO)/source.stamp: $(ECO_SOURCES) $(ECO_PATCH) eco/design.py FORCE
	@$(stamp)
$(ECO)/design.json: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases $(ECO_SOURCE)/doc
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	cp doc/interface.rst doc/specification.rst $(ECO_SOURCE)/doc/
	cp tests/cases/generate.py $(ECO_SOURCE)/tests/cases/
	patch -s -p1 -d $(ECO_SOURCE) < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 tests/cases/generate.py > ../cases.log
	python3 eco/design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@

# Synthesis of the patched RTL by the flow's own script, run in the copy
$(ECO)/synth.stamp: $(ECO)/design.json flow/lib/synth.tcl flow/lib/platform.tcl flow/ewu/setup.tcl FORCE
	@$(stamp)
$(ECO)/synth.v: $(ECO)/synth.stamp $(KIT)/copied
	mkdir -p $(ECO_SOURCE)/build/ewu
	ln -sfn $(CURDIR)/flow $(ECO_SOURCE)/flow
	ln -sfn $(CURDIR)/$(KIT) $(ECO_SOURCE)/build/kit
	cd $(ECO_SOURCE) && LEVEL=ewu $(YOSYS) -q -l build/ewu/synth.log -c flow/lib/synth.tcl
	@grep -E "cells$$|Chip area" $(ECO_SOURCE)/build/ewu/synth_stat.txt
	cp $(ECO_SOURCE)/build/ewu/synth.v $@

# The change built on the recovered unit with spare cells and wires alone
# (specification, Metal-only changes)
ECO_FROM := $(VT_TOP)
ECO_THREADS := 8
ECO_NEW := u_control.u_regs.offered_saturated_reg,u_control.u_regs.force_saturated_reg,u_jobs.command_started_reg
ECO_CHANGED := u_control.response_rdata[5]_reg,u_control.response_rdata[8]_reg,u_control.response_rdata[9]_reg
ECO_SHARES := --share force='offered_saturated' --share control='u_control|u_jobs'
ECO_PLACES := --flop offered_saturated=force --flop 'u_control|u_jobs=control' \
	--place force=force --place control=control,ahb,spine_0
ECO_SCRIPTS := eco/cone.py eco/assign.py flow/eco/change_points.tcl flow/eco/change_clocks.tcl \
	flow/eco/change_apply.tcl flow/eco/change_timing.tcl flow/eco/vt_session.tcl
ECO_SESSION = LEVEL=ewu THREADS=$(ECO_THREADS) VT_KIT=$(VT_KIT) VT_VIEWS=$(VT_TILE)
ECO_VIEWS := $(ECO)/ewu.lef $(ECO)/ewu_ss.lib $(ECO)/ewu_ff.lib $(ECO)/ewu_tt.lib

.PHONY: eco-change signoff-eco
eco-change: $(ECO)/final.gds $(ECO_VIEWS) $(call MODE_SDC,$(ECO),ewu)

# Cone and cut points, the spares' assignment, the edits, a comparison of
# the changed netlist with the patched synthesis on random states, and
# timing through the changed nets on the base's wires
$(ECO)/change.stamp: $(ECO)/synth.v $(ECO_FROM)/final.odb $(ECO_FROM)/final.v $(ECO_FROM)/final.spef $(VT_TILE_VIEWS) \
	  $(ECO_SCRIPTS) $(SHARED) $(TOP_SDC) constraints/ewu_func.sdc constraints/ewu_shift.sdc FORCE
	@$(stamp)
$(ECO)/patched.odb: $(ECO)/change.stamp $(VT_KIT)/copied
	python3 eco/cone.py $(ECO_FROM)/final.v $(ECO)/synth.v --liberty $(KIT)/*SS*.lib --json $(ECO)/cone.json \
	  --work $(CURDIR)/$(ECO)/cone --expect-new $(ECO_NEW) --expect-changed '$(ECO_CHANGED)' $(ECO_SHARES) \
	  > $(ECO)/cone.log || { tail -3 $(ECO)/cone.log; exit 1; }
	python3 eco/assign.py $(ECO)/cone.json --requests $(ECO)/requests.txt
	$(ECO_SESSION) DATABASE=$(ECO_FROM)/final.odb REQUESTS=$(ECO)/requests.txt POINTS=$(ECO)/points.txt CHAIN=8 \
	  $(OPENROAD) -log $(ECO)/points.log flow/eco/change_points.tcl > /dev/null
	$(ECO_SESSION) MODE=func CORNER=FF VT_DB=$(ECO_FROM)/final.odb VT_SPEF=$(ECO_FROM)/final.spef \
	  ECO_ARRIVALS=$(ECO)/arrivals_ff.txt $(OPENROAD) -log $(ECO)/arrivals.log flow/eco/change_clocks.tcl > /dev/null
	$(ECO_SESSION) MODE=func CORNER=SS VT_DB=$(ECO_FROM)/final.odb VT_SPEF=$(ECO_FROM)/final.spef \
	  REQUESTS=$(ECO)/requests.txt ECO_SLACKS=$(ECO)/slacks_ss.txt \
	  $(OPENROAD) -log $(ECO)/slacks.log flow/eco/change_clocks.tcl > /dev/null
	python3 eco/assign.py $(ECO)/cone.json $(ECO)/points.txt $(ECO_PLACES) --arrivals $(ECO)/arrivals_ff.txt \
	  --slacks $(ECO)/slacks_ss.txt --edits $(ECO)/edits.txt --report $(ECO)/assign.txt
	$(ECO_SESSION) ECO_OUT=$(ECO) ECO_START=$(ECO_FROM)/final.odb ECO_EDITS=$(ECO)/edits.txt \
	  $(OPENROAD) -log $(ECO)/apply.log flow/eco/change_apply.tcl | grep "^change"
	python3 eco/cone.py $(ECO)/patched.v $(ECO)/synth.v --liberty $(KIT)/*SS*.lib --json $(ECO)/equal.json \
	  --work $(CURDIR)/$(ECO)/equal --expect-equal > $(ECO)/equal.log || { tail -3 $(ECO)/equal.log; exit 1; }
	@tail -1 $(ECO)/equal.log
	for session in func:SS func:FF shift:SS shift:FF; do \
	  $(ECO_SESSION) MODE=$${session%:*} CORNER=$${session#*:} VT_DB=$(ECO)/patched.odb VT_SPEF=$(ECO_FROM)/final.spef \
	    ECO_TOUCHED=$(ECO)/touched.txt ECO_REPORT=$(ECO)/assign.txt \
	    $(OPENROAD) -log $(ECO)/estimate_$${session%:*}_$${session#*:}.log flow/eco/change_timing.tcl > /dev/null || exit 1; \
	  grep -h "^eco estimate" $(ECO)/estimate_$${session%:*}_$${session#*:}.log; done

# Routing of the touched nets alone, with every other wire held, written
# back into the changed database; then the held wires and cells are compared
# with the recovered unit's
$(ECO)/route.stamp: $(ECO)/patched.odb flow/eco/route_held.tcl flow/eco/wires.tcl flow/eco/splice_wires.tcl $(SHARED) FORCE
	@$(stamp)
$(ECO)/routed.odb: $(ECO)/route.stamp
	mkdir -p $(ECO)/route
	$(ECO_SESSION) ECO_PATCHED=$(ECO)/patched.odb ECO_NETS=$(ECO)/touched_nets.txt ECO_REPORTS=$(ECO)/route \
	  ECO_WIRES=$(ECO)/wires.tcl ECO_RELEASED=$(ECO)/released_nets.txt \
	  $(OPENROAD) -log $(ECO)/route_held.log flow/eco/route_held.tcl > /dev/null || { grep "^held routing" $(ECO)/route_held.log; exit 1; }
	@grep "^held routing" $(ECO)/route_held.log
	ECO_PATCHED=$(ECO)/patched.odb ECO_WIRES=$(ECO)/wires.tcl ECO_RELEASED=$(ECO)/released_nets.txt ECO_ROUTED=$(ECO)/routed.odb \
	  $(OPENROAD) -log $(ECO)/splice.log flow/eco/splice_wires.tcl > /dev/null
	cat $(ECO)/touched_nets.txt $(ECO)/released_nets.txt > $(ECO)/rerouted_nets.txt
	BEFORE_DB=$(ECO_FROM)/final.odb AFTER_DB=$(ECO)/routed.odb NETS=$(ECO)/rerouted_nets.txt LABEL=ewu_eco_routed \
	  $(OPENROAD) checks/held_routes.tcl > $(ECO)/held_routes.log; status=$$?; grep "^CHECK" $(ECO)/held_routes.log; \
	  [ $$status -eq 0 ]

# Database, netlist and parasitics, then timing in each mode at SS and FF
$(ECO)/final.stamp: $(ECO)/routed.odb flow/eco/change_final.tcl flow/eco/change_timing.tcl flow/eco/vt_session.tcl $(SHARED) FORCE
	@$(stamp)
$(ECO)/final.odb: $(ECO)/final.stamp
	$(ECO_SESSION) ECO_OUT=$(ECO) $(OPENROAD) -log $(ECO)/final.log flow/eco/change_final.tcl > /dev/null
	for session in func:SS func:FF shift:SS shift:FF; do \
	  $(ECO_SESSION) MODE=$${session%:*} CORNER=$${session#*:} VT_DB=$(ECO)/final.odb VT_SPEF=$(ECO)/final.spef \
	    ECO_TOUCHED=$(ECO)/touched.txt \
	    $(OPENROAD) -log $(ECO)/routed_$${session%:*}_$${session#*:}.log flow/eco/change_timing.tcl > /dev/null || exit 1; \
	  grep -h "^eco routed" $(ECO)/routed_$${session%:*}_$${session#*:}.log; done
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

$(ECO)/gds.stamp: $(ECO)/final.odb $(VT_TILE)/final.gds FORCE
	@$(stamp)
$(ECO)/final.gds: $(ECO)/gds.stamp
	$(call stream,$(ECO),ewu,$(CELL_LEFS) $(MACRO_LEFS) $(VT_TILE)/ewu_tile.lef,$(CELL_GDS) $(VT_TILE)/final.gds,GDS_ALLOW_EMPTY='fake.*')

# Views of the changed unit, in a folder of links as for the recovered unit
$(ECO)/abstract.stamp: $(ECO)/final.odb $(VT_TILE_VIEWS) $(SHARED) $(VIEW_SCRIPTS) $(TOP_SDC) constraints/ewu_func.sdc \
	  constraints/ewu_shift.sdc FORCE
	@$(stamp)
$(ECO)/ewu_ss.lib: $(ECO)/abstract.stamp
	rm -rf $(ECO)/views
	mkdir -p $(ECO)/views/build
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/rtl $(ECO)/views/
	ln -s $(CURDIR)/$(KIT) $(ECO)/views/build/kit
	ln -s $(CURDIR)/$(VT_TILE) $(ECO)/views/build/ewu_tile
	ln -s $(CURDIR)/$(ECO) $(ECO)/views/build/ewu
	cd $(ECO)/views && $(call abstract,ewu)
$(ECO)/ewu_ff.lib $(ECO)/ewu_tt.lib $(ECO)/ewu.lef $(call MODE_SDC,$(ECO),ewu): $(ECO)/ewu_ss.lib ;

# Layout picture with the used spares and the rerouted nets marked, and
# the list of the spares with the routed length of their nets
.PHONY: eco-picture
eco-picture: $(ECO)/final.odb
	grep "^gate\|^flop" $(ECO)/assign.txt | awk '{print ($$1 == "flop") ? $$3 : $$2}' > $(ECO)/used_spares.txt
	ODB=$(ECO)/final.odb BOXES=$(ECO)/picture.boxes $(OPENROAD) -log $(ECO)/picture.log flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py $(ECO)/picture.boxes doc/images/ewu_eco_layout.png 880 \
	  $(ECO)/used_spares.txt $(ECO)/rerouted_nets.txt $(ECO)/final.def
	python3 eco/spare_report.py $(ECO)/assign.txt $(ECO)/final.def $(ECO)/rerouted_nets.txt > $(ECO)/spares_used.txt

signoff-eco: signoff-vt-tile eco-change
	$(SIGNOFF) run signoff/ewu_eco.toml -j $(THREADS) $(RECORD) --out build/signoff/ewu_eco

# The project's checks on the changed unit, with the recovered tile
ECO_VIEWS_TIMING = CLOCK_LABEL=eco CLOCK_TOP_NETLIST=$(ECO)/final.v CLOCK_TOP_SPEF=$(ECO)/final.spef \
	CLOCK_TILE_VIEWS=$(VT_TILE) VIEW_LABEL=eco VIEW_TILE_NETLIST=$(VT_TILE)/final.v VIEW_TOP_NETLIST=$(ECO)/final.v \
	VIEW_TILE_SPEF=$(VT_TILE)/final.spef VIEW_TOP_SPEF=$(ECO)/final.spef VIEW_TILE_VIEWS=$(VT_TILE) VIEW_UNIT_VIEWS=$(ECO)

.PHONY: checks-eco
checks-eco: $(KIT)/copied $(VT_KIT)/copied
	@mkdir -p $(CHECKS); status=0; \
	checks/four_state --final $(ECO)/final.v $(VT_TILE)/final.v --label eco || status=1; \
	ODB=$(ECO)/final.odb VT_LABEL=eco $(OPENROAD) checks/vt_mix.tcl > $(CHECKS)/vt_mix_ewu_eco.log || status=1; \
	grep -h "^CHECK\|standard cells" $(CHECKS)/vt_mix_ewu_eco.log; \
	checks/scan_shift $(ECO)/final.v --tile $(VT_TILE)/final.v --work $(CURDIR)/$(CHECKS)/scan_shift_eco || status=1; \
	FLAT_TILE_NETLIST=$(VT_TILE)/final.v FLAT_TOP_NETLIST=$(ECO)/final.v FLAT_TILE_SPEF=$(VT_TILE)/final.spef \
	  FLAT_TOP_SPEF=$(ECO)/final.spef FLAT_TILE_VIEWS=$(VT_TILE) FLAT_LABEL=eco $(STA) checks/flat_timing.tcl || status=1; \
	$(ECO_VIEWS_TIMING) $(STA) checks/clock_tree.tcl || status=1; \
	ROUTE_DB=$(TOP)/route.odb FINAL_DB=$(ECO)/final.odb LABEL=ewu_eco $(OPENROAD) checks/clock_frozen.tcl || status=1; \
	$(ECO_VIEWS_TIMING) $(STA) checks/view_timing.tcl || status=1; \
	$(call scan_enable,ewu,eco,$(ECO),$(VT_TILE)) \
	BEFORE_DB=$(ECO_FROM)/final.odb AFTER_DB=$(ECO)/final.odb NETS=$(ECO)/rerouted_nets.txt LABEL=ewu_eco \
	  $(OPENROAD) checks/held_routes.tcl > $(CHECKS)/held_routes_ewu_eco.log || status=1; \
	grep -h "^CHECK" $(CHECKS)/held_routes_ewu_eco.log; \
	if HELD_SELFTEST=1 BEFORE_DB=$(ECO_FROM)/final.odb AFTER_DB=$(ECO)/final.odb NETS=$(ECO)/rerouted_nets.txt \
	  LABEL=ewu_eco_selftest $(OPENROAD) checks/held_routes.tcl > $(CHECKS)/held_routes_selftest.log; then result=FAIL; \
	elif grep -q "^CHECK held_routes_ewu_eco_selftest FAIL .* differences" $(CHECKS)/held_routes_selftest.log; then result=PASS; \
	else result=FAIL; fi; \
	echo "SELFTEST held_routes $$result"; [ $$result = PASS ] || status=1; \
	eco/change_selftest.sh $(ECO) $(KIT) || status=1; \
	sh eco/cone_selftest.sh $(ECO_FROM)/final.v $(ECO)/synth.v $(KIT) $(CURDIR)/$(ECO)/cone_selftest || status=1; \
	exit $$status
