# Metal-only change of the recovered unit: the patch in eco/ applied to a
# copy of the sources, and that copy synthesized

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
