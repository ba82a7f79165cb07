# the dead zone ECO: the frozen sources with the patches of eco/ in build/eco/src, its cases and its sign-off
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_LEVELS := slice_engine similaun_tr
.PHONY: eco-src eco-cases eco-bench $(addprefix eco-bench-,$(ECO_LEVELS))

# patch applies each hunk at its own context only, so a base that moved under a hunk stops the copy here
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for file in $(ECO_PATCHES); do patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$file; done
	touch $@
eco-src: $(ECO_SRC)/.patched

# every case again from the patched model, into the copy's own tests/cases
$(ECO_SRC)/.cases: $(ECO_SRC)/.patched
	python3 $(ECO_SRC)/model/make_cases.py > $(ECO_SRC)/cases.log
	tail -1 $(ECO_SRC)/cases.log
	touch $@
eco-cases: $(ECO_SRC)/.cases

# the functional sign-off of the patched copy at each level
eco-bench: $(addprefix eco-bench-,$(ECO_LEVELS))
$(addprefix eco-bench-,$(ECO_LEVELS)): eco-bench-%: $(ECO_SRC)/.cases
	signoff run signoff/$*_eco.toml -j 3 --only design,bench,mutants,coverage

# the ECO's layout: the patched RTL synthesized as the frozen one was, its functional patch against the frozen
# netlists, the patch laid into the frozen routed engine (flow/eco_dead_zone.tcl), then the frozen engine's own
# last stages on that database
ECO_ENGINE := build/slice_engine_eco
ECO_CHANGED := 'u_encoder\.merge_zero\$$.*/D' 'u_requantizer\.value_token\[(39|4[0-4])\]\$$.*/D' \
  'u_input_buffer\.u_macro/A_DIN\[(2[6-9]|3[01])\]'
.PHONY: eco-layout eco-final

$(ECO_ENGINE)/1_synth.v: $(ECO_SRC)/.patched flow/synth.tcl flow/settings.tcl flow/slice_engine/settings.tcl
	mkdir -p $(ECO_ENGINE)
	LEVEL=slice_engine BUILD=$(ECO_ENGINE) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("designs/slice_engine_eco.json"))["files"]))')" \
	  yosys -q -l $(ECO_ENGINE)/synth.log -c flow/synth.tcl
	grep -E "cells$$|Chip area" $(ECO_ENGINE)/1_synth_stat.rpt | tail -2

# the pins that the RTL change reaches but random values seldom tell apart (a level of one, a parameters mark)
$(ECO_ENGINE)/eco_patch.tcl: $(ECO_ENGINE)/1_synth.v build/slice_engine/1_synth.v build/slice_engine/6_final.odb \
  eco/dead_zone_patch.py
	python3 eco/dead_zone_patch.py $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib build/slice_engine/1_synth.v \
	  $< build/slice_engine/6_final.v --tcl $@ --changed $(ECO_CHANGED) > $(ECO_ENGINE)/eco_patch.log
	grep "cells copied" $(ECO_ENGINE)/eco_patch.log

$(ECO_ENGINE)/6_6_dead_zone.odb: $(ECO_ENGINE)/eco_patch.tcl flow/eco_dead_zone.tcl flow/eco_clock_leaves.tcl \
  flow/eco_steps.tcl flow/macro_diodes.tcl flow/eco_diodes.tcl flow/backend_settings.tcl flow/routing.tcl
	LEVEL=slice_engine BUILD=$(ECO_ENGINE) FROZEN=build/slice_engine/6_final.odb PATCH=$< THREADS=4 \
	  openroad -no_init -exit flow/eco_dead_zone.tcl > $(ECO_ENGINE)/6_6_dead_zone.log 2>&1 \
	  || { tail -40 $(ECO_ENGINE)/6_6_dead_zone.log; exit 1; }
eco-layout: $(ECO_ENGINE)/6_6_dead_zone.odb

# The frozen hold stage takes the database of the skew stage by name, so the ECO's routed database stands in for
# it. Its router would take eight threads, and the ECO holds every stage to four. Its antenna rounds place diodes
# by flow/eco_diodes.tcl.
$(ECO_ENGINE)/6_4_skew.odb: $(ECO_ENGINE)/6_6_dead_zone.odb
	ln -sf $(<F) $@
$(ECO_ENGINE)/6_5_hold.odb: $(ECO_ENGINE)/6_4_skew.odb flow/hold.tcl flow/hold_paths.tcl flow/extract.tcl \
  flow/parasitics.tcl flow/eco_steps.tcl flow/macro_diodes.tcl flow/eco_diodes.tcl flow/resize.tcl $(wildcard constraints/slice_engine/*.sdc)
	LEVEL=slice_engine BUILD=$(ECO_ENGINE) openroad -no_init -exit <(echo 'rename set_thread_count flow_thread_count; \
	  proc set_thread_count {count} {flow_thread_count [expr {min($$count, 4)}]}; source flow/eco_diodes.tcl; \
	  source flow/hold.tcl') \
	  > $(ECO_ENGINE)/hold.log 2>&1 || { tail -40 $(ECO_ENGINE)/hold.log; exit 1; }

$(ECO_ENGINE)/6_final.odb: $(ECO_ENGINE)/6_5_hold.odb flow/finish.tcl flow/parasitics.tcl
	LEVEL=slice_engine BUILD=$(ECO_ENGINE) openroad -no_init -exit flow/finish.tcl > $(ECO_ENGINE)/finish.log 2>&1 \
	  || { tail -40 $(ECO_ENGINE)/finish.log; exit 1; }

# streamed and filled as the frozen engine is (flow/backend.mk)
$(ECO_ENGINE)/6_streamed.gds: $(ECO_ENGINE)/6_final.odb scripts/gds.py
	klayout -zz -r scripts/gds.py -rd def_file=$(ECO_ENGINE)/6_final.def -rd gds_file=$@ -rd top=slice_engine \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(call macro_masters,slice_engine),$(SRAM_DIR)/lef/$(m).lef)" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(call macro_masters,slice_engine),$(SRAM_DIR)/gds/$(m).gds)" \
	  > $(ECO_ENGINE)/gds.log 2>&1 || { tail -20 $(ECO_ENGINE)/gds.log; exit 1; }
$(ECO_ENGINE)/6_final.gds: $(ECO_ENGINE)/6_streamed.gds scripts/fill.py
	klayout -zz -r scripts/fill.py -rd input=$< -rd output=$@ -rd top=slice_engine -rd layers=$(ENGINE_FILL_LAYERS) \
	  > $(ECO_ENGINE)/fill_final.log 2>&1 || { tail -20 $(ECO_ENGINE)/fill_final.log; exit 1; }

$(ECO_ENGINE)/7_views.stamp: $(ECO_ENGINE)/6_final.odb flow/views.tcl flow/open_pins.tcl flow/pin_antennas.tcl
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE=6_final LEVEL=slice_engine BUILD=$(ECO_ENGINE) openroad -no_init -exit flow/views.tcl \
	    > $(ECO_ENGINE)/views_$$corner.log 2>&1 || { tail -40 $(ECO_ENGINE)/views_$$corner.log; exit 1; }; \
	done
	MODE=shift CORNER=slow STAGE=6_final LEVEL=slice_engine BUILD=$(ECO_ENGINE) openroad -no_init -exit flow/views.tcl \
	  > $(ECO_ENGINE)/views_shift.log 2>&1 || { tail -40 $(ECO_ENGINE)/views_shift.log; exit 1; }
	touch $@
eco-final: $(ECO_ENGINE)/6_final.gds $(ECO_ENGINE)/7_views.stamp $(ECO_ENGINE)/scan_chains.rpt

# the frozen chains with each new register where the ECO stage linked it (scripts/eco_chains.py); the frozen
# chains are written by the engine's placement stage beside 5_place.odb, which is the rule's prerequisite, since
# the report itself has no rule and a clean build would find no way to make it
$(ECO_ENGINE)/scan_chains.rpt: build/slice_engine/5_place.odb $(ECO_ENGINE)/6_6_dead_zone.odb scripts/eco_chains.py
	python3 scripts/eco_chains.py build/slice_engine/scan_chains.rpt $(ECO_ENGINE)/6_6_dead_zone.log $@

# The chip's ECO. Its own logic already carries bits 14:0 of each program's configuration word into every chunk
# header (the chunk header word of the specification), so the dead zone changes no cell of the top: the top is
# synthesized again from the patched copy and must give the frozen netlist, the ECO engine's abstract must equal
# the frozen one, and the chip's database is then the frozen one, with the ECO engine's views and GDS in the
# engines' places. A difference in either check stops here, since the chip would then need a layout stage of its
# own at the engines' edges.
ECO_CHIP := build/similaun_tr_eco
.PHONY: eco-chip

$(ECO_CHIP)/1_synth.v: $(ECO_SRC)/.patched build/similaun_tr/1_synth.v flow/synth.tcl flow/settings.tcl \
  flow/similaun_tr/settings.tcl
	mkdir -p $(ECO_CHIP)
	LEVEL=similaun_tr BUILD=$(ECO_CHIP) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("designs/similaun_tr_eco.json"))["files"]))')" \
	  yosys -q -l $(ECO_CHIP)/synth.log -c flow/synth.tcl
	grep -E "cells$$|Chip area" $(ECO_CHIP)/1_synth_stat.rpt | tail -2
	cmp build/similaun_tr/1_synth.v $@ || { echo "the patched sources change the top's netlist"; rm $@; exit 1; }

$(ECO_CHIP)/6_final.odb: build/similaun_tr/6_final.odb $(ECO_ENGINE)/7_views.stamp $(ECO_CHIP)/1_synth.v
	cmp build/slice_engine/slice_engine.lef $(ECO_ENGINE)/slice_engine.lef \
	  || { echo "the ECO engine's abstract differs from the frozen engine's"; exit 1; }
	cp build/similaun_tr/6_final.def build/similaun_tr/6_final.v build/similaun_tr/scan_chains.rpt \
	  $(foreach corner,slow typ fast,build/similaun_tr/6_final_$(corner).spef) $(ECO_CHIP)/
	cp build/similaun_tr/6_final.odb $@

# streamed, sealed and filled as the frozen chip is (flow/backend.mk), with the ECO engine's GDS
$(ECO_CHIP)/6_streamed.gds: $(ECO_CHIP)/6_final.odb scripts/gds.py $(ECO_ENGINE)/6_final.gds
	klayout -zz -r scripts/gds.py -rd def_file=$(ECO_CHIP)/6_final.def -rd gds_file=$@ -rd top=similaun_tr \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(call macro_masters,similaun_tr),$(SRAM_DIR)/lef/$(m).lef) $(LEFS_similaun_tr)" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(call macro_masters,similaun_tr),$(SRAM_DIR)/gds/$(m).gds) $(subst build/slice_engine/,$(ECO_ENGINE)/,$(CELLS_similaun_tr))" \
	  > $(ECO_CHIP)/gds.log 2>&1 || { tail -20 $(ECO_CHIP)/gds.log; exit 1; }
$(ECO_CHIP)/6_sealed.gds: $(ECO_CHIP)/6_streamed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(die_size) -rd height=$(die_size) -rd input=$< -rd output=$@ > $(ECO_CHIP)/sealring.log 2>&1 \
	  || { tail -20 $(ECO_CHIP)/sealring.log; exit 1; }
$(ECO_CHIP)/6_metal_fill.gds: $(ECO_CHIP)/6_sealed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$@ -rd no_activ $< > $(ECO_CHIP)/fill.log 2>&1 || { tail -20 $(ECO_CHIP)/fill.log; exit 1; }
$(ECO_CHIP)/6_final.gds: $(ECO_CHIP)/6_metal_fill.gds scripts/fill.py
	klayout -zz -r scripts/fill.py -rd input=$< -rd output=$@ -rd top=similaun_tr -rd layers=$(CHIP_FILL_LAYERS) \
	  -rd macros='$(CHIP_FILL_MACROS)' \
	  > $(ECO_CHIP)/fill_final.log 2>&1 || { tail -20 $(ECO_CHIP)/fill_final.log; exit 1; }
eco-chip: $(ECO_CHIP)/6_final.gds
