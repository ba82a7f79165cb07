SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

# yosys-abc stalls under a long TMPDIR
export TMPDIR := /tmp

LEVELS := slice_engine similaun_tr
.PHONY: all ci clean cases check check-bad bench early pictures FORCE $(LEVELS)
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

all: similaun_tr

# a key holds the hash of a stage's inputs and changes only with their content, so a stage reruns only when an input changed
define key
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define openroad
	LEVEL=$(1) BUILD=build/$(1) openroad -no_init -exit flow/$(2).tcl > build/$(1)/$(2).log 2>&1 \
	  || { tail -40 build/$(1)/$(2).log; exit 1; }
endef

# stage LEVEL, N_NAME, SCRIPT, PREVIOUS, INPUT: each OpenROAD stage reads the previous database
define stage
build/$(1)/$(2).key: build/$(1)/$(4).key flow/common.tcl flow/$(3).tcl $(5) FORCE
	$$(key)
build/$(1)/$(2).odb: build/$(1)/$(2).key build/$(1)/$(4).$(if $(findstring synth,$(4)),v,odb)
	$$(call openroad,$(1),$(3))
endef

define flow
RTL_$(1) ?= $$(call design_files,$(1))

build/$(1)/1_synth.key: $$(RTL_$(1)) flow/synth.tcl flow/settings.tcl flow/$(1)/settings.tcl FORCE
	$$(key)
build/$(1)/1_synth.v: build/$(1)/1_synth.key
	LEVEL=$(1) BUILD=build/$(1) RTL_FILES="$$(RTL_$(1))" yosys -q -l build/$(1)/synth.log -c flow/synth.tcl
	grep -E "cells$$$$|Chip area" build/$(1)/1_synth_stat.rpt | tail -2

$(1): build/$(1)/6_detail.odb
endef

# the routed engine's views, for the top's layout (flow/backend.mk)
BLOCKS_similaun_tr := build/slice_engine/7_views.key

$(foreach level,$(LEVELS),$(eval $(call flow,$(level))) \
  $(eval $(call stage,$(level),2_floorplan,floorplan,1_synth,flow/$(level)/floorplan.tcl \
    constraints/variation.sdc $(wildcard constraints/$(level)/*.sdc) $(BLOCKS_$(level)))) \
  $(eval $(call stage,$(level),3_scan,scan,2_floorplan,)) \
  $(eval $(call stage,$(level),4_pdn,pdn,3_scan,flow/$(level)/grid.tcl)) \
  $(eval $(call stage,$(level),5_place,place,4_pdn,flow/stitch.tcl flow/routing.tcl)) \
  $(eval $(call stage,$(level),6_detail,detail,5_place,flow/routing.tcl)))

build/similaun_tr/2_floorplan.odb: build/slice_engine/7_views.stamp

# clock tree, routing, GDS and views of the engine
include flow/backend.mk

# the project's own checks beside the sign-off command
include flow/signoff.mk

# the late change as an ECO on a patched copy of the sources (eco/)
include eco/eco.mk

# floorplan and scan targets on each placed level
check: $(addprefix check-,$(LEVELS))
check-%: build/%/6_detail.odb
	LEVEL=$* DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl > build/$*/check.log 2>&1 \
	  || { grep -E "^(fail|FLOORPLAN)" build/$*/check.log; exit 1; }
	grep -E "^(utilization|late|chain|FLOORPLAN)" build/$*/check.log

# the check must fail on a damaged engine and a damaged chip
check-bad: build/slice_engine/6_detail.odb build/similaun_tr/6_detail.odb
	DATABASE=build/slice_engine/6_detail.odb DAMAGED=build/slice_engine/damaged.odb \
	  openroad -no_init -exit tests/cases/floorplan_bad/damage.tcl > build/slice_engine/damage.log 2>&1
	if LEVEL=slice_engine DATABASE=build/slice_engine/damaged.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	    > build/slice_engine/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a damaged engine"; exit 1; \
	fi
	grep -E "^(fail|FLOORPLAN)" build/slice_engine/check_bad.log
	grep -q "u_code_table.* is R90" build/slice_engine/check_bad.log
	grep -q "within the halo" build/slice_engine/check_bad.log
	grep -q "does not end at" build/slice_engine/check_bad.log
	DATABASE=build/similaun_tr/6_detail.odb DAMAGED=build/similaun_tr/damaged.odb \
	  openroad -no_init -exit tests/cases/floorplan_bad/damage_chip.tcl > build/similaun_tr/damage.log 2>&1
	if LEVEL=similaun_tr DATABASE=build/similaun_tr/damaged.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	    > build/similaun_tr/check_bad.log 2>&1; then \
	  echo "the floorplan check passed a damaged chip"; exit 1; \
	fi
	grep -E "^(fail|FLOORPLAN)" build/similaun_tr/check_bad.log
	grep -q "without a lockup latch" build/similaun_tr/check_bad.log
	grep -q "is not clocked like" build/similaun_tr/check_bad.log
	grep -q "row ROW_ACROSS_MACRO runs under" build/similaun_tr/check_bad.log
	grep -q "^fail: pin 1 (VSS): the pad there is VDD" build/similaun_tr/check_bad.log

# layout pictures of the placed levels
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png)
runs/%_placed.png: build/%/6_detail.odb scripts/layout_picture.py
	openroad -no_init -exit <(echo "read_db $<; write_def build/$*/6_detail.def") > build/$*/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/$*/6_detail.def -rd png=$@ -rd size=600 \
	  -rd blocks="$(if $(filter similaun_tr,$*),build/slice_engine/slice_engine.lef)"

# the chip's congestion after three extra iterations of global routing, drawn over its placement
runs/similaun_tr_congestion.png: build/similaun_tr/6_1_cts.odb scripts/grt_congestion.tcl scripts/layout_picture.py
	mkdir -p build/similaun_tr/congestion
	LEVEL=similaun_tr BUILD=build/similaun_tr OUT=build/similaun_tr/congestion ITERATIONS=3 \
	  openroad -no_init -exit scripts/grt_congestion.tcl > build/similaun_tr/congestion/run.log 2>&1 \
	  || { tail -20 build/similaun_tr/congestion/run.log; exit 1; }
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/similaun_tr/congestion/grt.def -rd png=$@ -rd size=600 \
	  -rd blocks=build/slice_engine/slice_engine.lef -rd congestion=build/similaun_tr/congestion/congestion.rpt

# the routed chip from its final GDS, the metal fill (datatype 22) left out
runs/similaun_tr_routed.png: build/similaun_tr/6_final.gds scripts/gds_picture.py
	klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd png=$@ -rd size=1000 \
	  -rd hide="1/22 5/22 8/22 10/22 30/22 50/22 67/22 126/22 134/22"

# test streams and expected outputs from the model
cases:
	python3 model/make_cases.py

# sign-off of the sources with mutants and coverage, and the early run on each level's constraints
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j 3 --only lock,design,bench,mutants,coverage; done

early: build/slice_engine/5_place.odb build/similaun_tr/5_place.odb
	signoff run signoff/slice_engine.toml -j 3 --early build/slice_engine/5_place.odb
	signoff run signoff/similaun_tr.toml -j 3 --early build/similaun_tr/5_place.odb

# the chip is laid out here against the placed engine's views (ENGINE_VIEWS_FROM in flow/backend.mk)
ci:
	$(MAKE) ENGINE_VIEWS_FROM=6_detail bench early check-bad check

# Every level to GDS and the sign-off command on each, the project's own checks, then the ECO of both levels on
# the frozen databases and its sign-off. make -j 3 runs the engine's sign-off and its ECO beside the chip's layout.
# Each sign-off run leaves its exit status, so a level that fails does not stop the others, and the target fails at
# the end. A chip's run reads its engine's report, so it waits for that run.
SIGNOFF_RUNS = slice_engine similaun_tr slice_engine_eco similaun_tr_eco
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# the engine's runs share the cores with the chip's layout, the chip's two runs with each other
SIGNOFF_CORES = $(if $(findstring similaun_tr,$(1)),6,4)
build/signoff_slice_engine.status: build/slice_engine/6_final.gds build/slice_engine/7_views.stamp
build/signoff_similaun_tr.status: build/similaun_tr/6_final.gds build/signoff_slice_engine.status
build/signoff_slice_engine_eco.status: build/eco/src/.cases $(ECO_ENGINE)/6_final.gds $(ECO_ENGINE)/7_views.stamp
build/signoff_similaun_tr_eco.status: $(ECO_CHIP)/6_final.gds build/signoff_slice_engine_eco.status
$(foreach run,$(SIGNOFF_RUNS),build/signoff_$(run).status): build/signoff_%.status:
	if signoff run signoff/$*.toml -j $(call SIGNOFF_CORES,$*) $(SIGNOFF_ARGS) > build/signoff_$*.log 2>&1; then status=0; else status=$$?; fi; \
	  echo $$status > $@; echo "$*: $$(tail -1 build/signoff_$*.log)"
# the checks read the sign-off runs' IR reports
build/own_checks.status: build/signoff_similaun_tr.status
	if $(MAKE) own-checks > build/own_checks.log 2>&1; then status=0; else status=$$?; fi; \
	  echo $$status > $@; grep -E "^(PASS|FAIL) " build/own_checks.log || true

build/own_checks_eco.status: $(ECO_ENGINE)/scan_chains.rpt build/signoff_similaun_tr_eco.status
	if $(MAKE) own-checks-eco > build/own_checks_eco.log 2>&1; then status=0; else status=$$?; fi; \
	  echo $$status > $@; grep -E "^(PASS|FAIL) " build/own_checks_eco.log || true

SIGNOFF_STATUS = $(foreach run,$(SIGNOFF_RUNS),build/signoff_$(run).status) build/own_checks.status \
  build/own_checks_eco.status
signoff-runs: $(SIGNOFF_STATUS)
signoff:
	rm -f $(SIGNOFF_STATUS)
	start=$$(date +%s); status=0; $(MAKE) -k -j 3 signoff-runs || status=1; \
	for file in $(SIGNOFF_STATUS); do \
	  if [ ! -f $$file ]; then echo "$$file: not reached"; status=1; \
	  elif [ "$$(cat $$file)" != 0 ]; then echo "$$file: exit status $$(cat $$file)"; status=1; fi; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes of wall time"; \
	exit $$status
.PHONY: signoff signoff-runs

clean:
	rm -rf $(addprefix build/,$(LEVELS))

FORCE:
