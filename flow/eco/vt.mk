# Vt recovery of both levels, as an ECO on their closed databases

VT_TILE := build/ewu_tile_vt
VT_TOP := build/ewu_vt
VT_TILE_FROM ?= $(TILE)
VT_TOP_FROM ?= $(TOP)
VT_KIT := $(VT_TILE)/kit
VT_SCRIPTS := flow/eco/vt_session.tcl flow/eco/vt_recovery.tcl flow/eco/vt_guard.tcl
VT_TILE_VIEWS := $(VT_TILE)/ewu_tile.lef $(VT_TILE)/ewu_tile_ss.lib $(VT_TILE)/ewu_tile_ff.lib $(VT_TILE)/ewu_tile_tt.lib
VT_TOP_VIEWS := $(VT_TOP)/ewu.lef $(VT_TOP)/ewu_ss.lib $(VT_TOP)/ewu_ff.lib $(VT_TOP)/ewu_tt.lib

.PHONY: vt-tile vt-top signoff-vt-tile signoff-vt-top
vt-tile: $(VT_TILE)/final.gds $(VT_TILE_VIEWS) $(call MODE_SDC,$(VT_TILE),ewu_tile) $(VT_TILE)/vt_record.txt
vt-top: $(VT_TOP)/final.gds $(VT_TOP)/vt_record.txt $(VT_TOP_VIEWS) $(call MODE_SDC,$(VT_TOP),ewu)

# The kit's Liberty as sign-off reads it, with no when condition on the
# clock gates' output arcs
$(VT_KIT)/copied: $(KIT)/copied
	mkdir -p $(VT_KIT)
	for file in $(KIT)/*.lib; do \
	  case $$file in \
	    *_SEQ_*) sed '/when : "(ENA) + (!ENA \* SE)";/d' $$file > $(VT_KIT)/$$(basename $$file) ;; \
	    *) ln -sf $(CURDIR)/$$file $(VT_KIT)/ ;; \
	  esac; done
	touch $@

# Swap session, then the guard in each mode at SS and FF, and at TT for the
# clock pins' edges (level, folder, closed folder)
define vt_recover
mkdir -p $(2)
	cp $(3)/final.spef $(2)/final.spef
	LEVEL=$(1) VT_FROM=$(3) VT_OUT=$(2) VT_KIT=$(VT_KIT) VT_VIEWS=$(VT_TILE) \
	  $(OPENROAD) -log $(2)/vt_recovery.log flow/eco/vt_recovery.tcl
	$(call vt_guard,$(1),$(2),func,SS,revert,$(2)/final.odb)
	$(call vt_guard,$(1),$(2),shift,SS,revert,$(2)/final.odb)
	$(call vt_guard,$(1),$(2),func,FF,revert,$(2)/final.odb)
	$(call vt_guard,$(1),$(2),shift,FF,revert,$(2)/final.odb)
	$(call vt_guard,$(1),$(2),func,TT,revert,$(2)/final.odb)
endef

# One guard session (level, folder, mode, corner, action, database)
define vt_guard
LEVEL=$(1) MODE=$(3) CORNER=$(4) VT_ACTION=$(5) VT_DB=$(6) VT_SPEF=$(2)/final.spef \
	  VT_SWAPS=$(2)/vt_swaps.txt VT_OUT=$(2) VT_KIT=$(VT_KIT) VT_VIEWS=$(VT_TILE) \
	  $(OPENROAD) -log $(2)/vt_$(5)_$(3)_$(4).log flow/eco/vt_guard.tcl > /dev/null; status=$$?; \
	  grep "WNS\|^CHECK\|^guard" $(2)/vt_$(5)_$(3)_$(4).log; [ $$status -eq 0 ]
endef

# Before and after: Vt classes and TT leakage, then timing in both modes at
# SS and FF and in func at TT. The check sessions fail on a swapped cell
# below its guard.
define vt_record
ODB=$(3)/final.odb $(OPENROAD) checks/vt_mix.tcl | grep "standard cells\|^CHECK" > $(2)/vt_record.tmp
	for session in func:SS shift:SS func:FF shift:FF func:TT; do \
	  $(call vt_guard,$(1),$(2),$${session%:*},$${session#*:},report,$(3)/final.odb); done >> $(2)/vt_record.tmp
	ODB=$(2)/final.odb $(OPENROAD) checks/vt_mix.tcl | grep "standard cells\|^CHECK" >> $(2)/vt_record.tmp
	for session in func:SS shift:SS func:FF shift:FF func:TT; do \
	  $(call vt_guard,$(1),$(2),$${session%:*},$${session#*:},check,$(2)/final.odb) || exit 1; done >> $(2)/vt_record.tmp
	mv $(2)/vt_record.tmp $(2)/vt_record.txt
	cat $(2)/vt_record.txt
endef

# Tile
$(VT_TILE)/eco.stamp: $(VT_TILE_FROM)/final.odb $(VT_TILE_FROM)/final.spef $(VT_SCRIPTS) $(SHARED) $(TILE_SDC) \
	  constraints/ewu_tile_func.sdc constraints/ewu_tile_shift.sdc FORCE
	@$(stamp)
$(VT_TILE)/final.odb: $(VT_TILE)/eco.stamp $(VT_KIT)/copied
	$(call vt_recover,ewu_tile,$(VT_TILE),$(VT_TILE_FROM))
$(VT_TILE)/final.def $(VT_TILE)/final.v $(VT_TILE)/final.spef $(VT_TILE)/vt_swaps.txt: $(VT_TILE)/final.odb ;

$(VT_TILE)/vt_record.txt: $(VT_TILE)/final.odb checks/vt_mix.tcl
	$(call vt_record,ewu_tile,$(VT_TILE),$(VT_TILE_FROM))

$(VT_TILE)/gds.stamp: $(VT_TILE)/final.odb FORCE
	@$(stamp)
$(VT_TILE)/final.gds: $(VT_TILE)/gds.stamp
	$(call stream,$(VT_TILE),ewu_tile,$(CELL_LEFS),$(CELL_GDS),)

# flow/lib/abstract.tcl reads and writes build/LEVEL, so it runs in a folder
# of links whose build/ewu_tile is the recovered tile.
$(VT_TILE)/abstract.stamp: $(VT_TILE)/final.odb $(SHARED) $(VIEW_SCRIPTS) $(TILE_SDC) constraints/ewu_tile_func.sdc \
	  constraints/ewu_tile_shift.sdc FORCE
	@$(stamp)
$(VT_TILE)/ewu_tile_ss.lib: $(VT_TILE)/abstract.stamp
	rm -rf $(VT_TILE)/views
	mkdir -p $(VT_TILE)/views/build
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/rtl $(VT_TILE)/views/
	ln -s $(CURDIR)/$(KIT) $(VT_TILE)/views/build/kit
	ln -s $(CURDIR)/$(VT_TILE) $(VT_TILE)/views/build/ewu_tile
	cd $(VT_TILE)/views && $(call abstract,ewu_tile)
$(VT_TILE)/ewu_tile_ff.lib $(VT_TILE)/ewu_tile_tt.lib $(VT_TILE)/ewu_tile.lef $(call MODE_SDC,$(VT_TILE),ewu_tile): $(VT_TILE)/ewu_tile_ss.lib ;

# Unit, with the recovered tile's views
$(VT_TOP)/eco.stamp: $(VT_TOP_FROM)/final.odb $(VT_TOP_FROM)/final.spef $(VT_TILE_VIEWS) $(VT_SCRIPTS) $(SHARED) $(TOP_SDC) \
	  constraints/ewu_func.sdc constraints/ewu_shift.sdc FORCE
	@$(stamp)
$(VT_TOP)/final.odb: $(VT_TOP)/eco.stamp $(VT_KIT)/copied
	$(call vt_recover,ewu,$(VT_TOP),$(VT_TOP_FROM))
$(VT_TOP)/final.def $(VT_TOP)/final.v $(VT_TOP)/final.spef $(VT_TOP)/vt_swaps.txt: $(VT_TOP)/final.odb ;

$(VT_TOP)/vt_record.txt: $(VT_TOP)/final.odb checks/vt_mix.tcl
	$(call vt_record,ewu,$(VT_TOP),$(VT_TOP_FROM))

$(VT_TOP)/gds.stamp: $(VT_TOP)/final.odb $(VT_TILE)/final.gds FORCE
	@$(stamp)
$(VT_TOP)/final.gds: $(VT_TOP)/gds.stamp
	$(call stream,$(VT_TOP),ewu,$(CELL_LEFS) $(MACRO_LEFS) $(VT_TILE)/ewu_tile.lef,$(CELL_GDS) $(VT_TILE)/final.gds,GDS_ALLOW_EMPTY='fake.*')

# The unit's own views for the chip, in a folder of links like the tile's,
# whose build/ewu_tile holds the recovered tile's views
$(VT_TOP)/abstract.stamp: $(VT_TOP)/final.odb $(VT_TILE_VIEWS) $(SHARED) $(VIEW_SCRIPTS) $(TOP_SDC) constraints/ewu_func.sdc \
	  constraints/ewu_shift.sdc FORCE
	@$(stamp)
$(VT_TOP)/ewu_ss.lib: $(VT_TOP)/abstract.stamp
	rm -rf $(VT_TOP)/views
	mkdir -p $(VT_TOP)/views/build
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/rtl $(VT_TOP)/views/
	ln -s $(CURDIR)/$(KIT) $(VT_TOP)/views/build/kit
	ln -s $(CURDIR)/$(VT_TILE) $(VT_TOP)/views/build/ewu_tile
	ln -s $(CURDIR)/$(VT_TOP) $(VT_TOP)/views/build/ewu
	cd $(VT_TOP)/views && $(call abstract,ewu)
$(VT_TOP)/ewu_ff.lib $(VT_TOP)/ewu_tt.lib $(VT_TOP)/ewu.lef $(call MODE_SDC,$(VT_TOP),ewu): $(VT_TOP)/ewu_ss.lib ;

# Sign-off of the recovered levels
signoff-vt-tile: vt-tile
	$(SIGNOFF) run signoff/ewu_tile_vt.toml -j $(THREADS) $(RECORD) --out build/signoff/ewu_tile_vt

signoff-vt-top: signoff-vt-tile vt-top
	$(SIGNOFF) run signoff/ewu_vt.toml -j $(THREADS) $(RECORD) --out build/signoff/ewu_vt

# Hand-off views of both recovered levels. The chip's timing and abstract
# views (LEF, Liberty at each corner, and the SDC of each mode written flat)
# go to views/, which is committed and which sign-off compares with each
# build. The GDS, netlist and SPEF stay in build/handoff, with every view and
# a manifest of the commit, the run and a checksum of each file. The kit has
# one set of extraction rules, so the SPEF of every corner is the same
# extraction. RUN names the run that built them.
HANDOFF := build/handoff
RUN ?= unrecorded
.PHONY: handoff
handoff: vt-tile vt-top flow/lib/manifest.py
	rm -rf $(HANDOFF)
	for entry in ewu_tile:$(VT_TILE):ewu_tile ewu:$(VT_TOP):ewu; do \
	  level=$${entry%%:*}; folder=$${entry#*:}; folder=$${folder%:*}; design=$${entry##*:}; \
	  mkdir -p $(HANDOFF)/$$level views/$$level; \
	  for view in $$design.lef $${design}_ss.lib $${design}_ff.lib $${design}_tt.lib $${design}_func.sdc $${design}_shift.sdc; do \
	    cp $$folder/$$view views/$$level/; cp $$folder/$$view $(HANDOFF)/$$level/; done; \
	  cp $$folder/final.gds $(HANDOFF)/$$level/$$design.gds; \
	  cp $$folder/final.v $(HANDOFF)/$$level/$$design.v; \
	  for corner in ss ff tt; do cp $$folder/final.spef $(HANDOFF)/$$level/$${design}_$$corner.spef; done; \
	done
	python3 flow/lib/manifest.py $(HANDOFF) --run "$(RUN)" \
	  --source ewu_tile=$(VT_TILE)/final.odb --source ewu=$(VT_TOP)/final.odb
