PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macro_masters = $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/$(1)/settings.tcl)

# clock tree, global route, detailed route and the final database, each from the one before
define backend
$(eval $(call stage,$(1),6_1_cts,cts,6_detail,flow/backend_settings.tcl flow/routing.tcl flow/clock_trunk.tcl \
  flow/clock_sinks.tcl))
$(eval $(call stage,$(1),6_2_grt,global_route,6_1_cts,flow/backend_settings.tcl flow/routing.tcl flow/macro_diodes.tcl))
$(eval $(call stage,$(1),6_3_route,route,6_2_grt,flow/backend_settings.tcl flow/routing.tcl))
$(eval $(call stage,$(1),6_final,finish,$(FINAL_FROM_$(1)),flow/backend_settings.tcl flow/parasitics.tcl))

# stream from the DEF, with the kit's cells and memories
build/$(1)/$(STREAM_$(1)): build/$(1)/6_final.odb scripts/gds.py $(CELLS_$(1))
	klayout -zz -r scripts/gds.py -rd def_file=build/$(1)/6_final.def -rd gds_file=$$@ -rd top=$(1) \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(call macro_masters,$(1)),$(SRAM_DIR)/lef/$(m).lef) $(LEFS_$(1))" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(call macro_masters,$(1)),$(SRAM_DIR)/gds/$(m).gds) $(CELLS_$(1))" \
	  > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }
endef

# The engine's clock gates whose registers come early on the routed wires get delay buffers first (flow/skew.tcl).
# Each level's final database has delay cells wherever hold misses on the routed wires in either mode at any corner
# (flow/hold.tcl). The chip's has its long clock leaves cut by place (flow/leaf_split.tcl) and its clocks to the
# engines balanced on the routed wires first, against the latency that the engine's views give (flow/balance.tcl).
FINAL_FROM_slice_engine = 6_5_hold
FINAL_FROM_similaun_tr = 6_5_hold
$(eval $(call stage,similaun_tr,6_3_split,leaf_split,6_3_route,flow/backend_settings.tcl flow/routing.tcl \
  flow/extract.tcl flow/parasitics.tcl flow/eco_steps.tcl flow/macro_diodes.tcl flow/clock_parts.tcl))
$(eval $(call stage,similaun_tr,6_4_balance,balance,6_3_split,flow/backend_settings.tcl flow/routing.tcl \
  flow/extract.tcl flow/parasitics.tcl flow/eco_steps.tcl flow/macro_diodes.tcl flow/clock_sinks.tcl flow/resize.tcl))
$(eval $(call stage,slice_engine,6_4_skew,skew,6_3_route,flow/backend_settings.tcl flow/routing.tcl \
  flow/extract.tcl flow/parasitics.tcl flow/eco_steps.tcl flow/macro_diodes.tcl flow/clock_sinks.tcl))
$(eval $(call stage,slice_engine,6_5_hold,hold,6_4_skew,flow/backend_settings.tcl flow/routing.tcl \
  flow/extract.tcl flow/parasitics.tcl flow/eco_steps.tcl flow/macro_diodes.tcl flow/hold_paths.tcl flow/resize.tcl $(wildcard constraints/slice_engine/*.sdc)))
$(eval $(call stage,similaun_tr,6_5_hold,hold,6_4_balance,flow/backend_settings.tcl flow/routing.tcl \
  flow/extract.tcl flow/parasitics.tcl flow/eco_steps.tcl flow/macro_diodes.tcl flow/hold_paths.tcl flow/resize.tcl $(wildcard constraints/similaun_tr/*.sdc)))

# the chip's pads, bond pads and engines come from their own views
LEFS_similaun_tr = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef build/slice_engine/slice_engine.lef
CELLS_similaun_tr = $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds build/slice_engine/6_final.gds

STREAM_slice_engine = 6_streamed.gds
STREAM_similaun_tr = 6_streamed.gds

$(eval $(call backend,slice_engine))
$(eval $(call backend,similaun_tr))

# the engine's own fill inside its outline, 2 um in from its edge where the chip's wires reach its pins. It has no
# seal ring of its own: the chip's power straps on TopMetal2 and its wires on the lower metals cross the engine's
# edge, and a ring there would join them; the chip's ring on the die's edge serves both levels.
ENGINE_FILL_LAYERS = Activ,GatPoly,Metal2,Metal3,Metal4,Metal5
build/slice_engine/6_final.gds: build/slice_engine/6_streamed.gds scripts/fill.py
	klayout -zz -r scripts/fill.py -rd input=$< -rd output=$@ -rd top=slice_engine -rd layers=$(ENGINE_FILL_LAYERS) \
	  > build/slice_engine/fill_final.log 2>&1 || { tail -20 build/slice_engine/fill_final.log; exit 1; }

# the chip's seal ring on the die's edge and metal fill from the kit's scripts, then Activ and GatPoly fill from
# scripts/fill.py, since the kit's own step for them does not end in reasonable time on a die of this size
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
die_size = $(shell sed -n 's/^set die_area {0 0 \([0-9.]*\) .*/\1/p' flow/similaun_tr/settings.tcl)

build/similaun_tr/6_sealed.gds: build/similaun_tr/6_streamed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(die_size) -rd height=$(die_size) -rd input=$< -rd output=$@ > build/similaun_tr/sealring.log 2>&1 \
	  || { tail -20 build/similaun_tr/sealring.log; exit 1; }

build/similaun_tr/6_metal_fill.gds: build/similaun_tr/6_sealed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py \
	  -rd output_file=$@ -rd no_activ $< > build/similaun_tr/fill.log 2>&1 || { tail -20 build/similaun_tr/fill.log; exit 1; }

# Metal2 to Metal5 also get finer fill than the kit's, because some windows stay under 25% with the kit's fill
# alone (Metal4 in four windows of the routed chip, run top_routed). The engines get no fill from the top, since
# they carry their own and are signed off with it.
CHIP_FILL_LAYERS = Activ,GatPoly,Metal2,Metal3,Metal4,Metal5
CHIP_FILL_MACROS = RM_IHPSG13_\w+|sg13g2_(IOPad|Filler|Corner)\w*|bondpad\w*|slice_engine
build/similaun_tr/6_final.gds: build/similaun_tr/6_metal_fill.gds scripts/fill.py
	klayout -zz -r scripts/fill.py -rd input=$< -rd output=$@ -rd top=similaun_tr -rd layers=$(CHIP_FILL_LAYERS) \
	  -rd macros='$(CHIP_FILL_MACROS)' \
	  > build/similaun_tr/fill_final.log 2>&1 || { tail -20 build/similaun_tr/fill_final.log; exit 1; }

# each level's views, one corner a session, from the final database; the engine's views come from its placed
# database where the chip is laid out only through placement (make ci), since routing the engine takes an hour
ENGINE_VIEWS_FROM ?= 6_final
VIEWS_FROM_slice_engine = $(ENGINE_VIEWS_FROM)
VIEWS_FROM_similaun_tr = 6_final
define views
build/$(1)/7_views.key: build/$(1)/$(VIEWS_FROM_$(1)).key flow/common.tcl flow/views.tcl flow/open_pins.tcl flow/pin_antennas.tcl FORCE
	$$(key)
build/$(1)/7_views.stamp: build/$(1)/7_views.key build/$(1)/$(VIEWS_FROM_$(1)).odb
	for corner in slow typ fast; do \
	  CORNER=$$$$corner STAGE=$(VIEWS_FROM_$(1)) LEVEL=$(1) BUILD=build/$(1) openroad -no_init -exit flow/views.tcl \
	    > build/$(1)/views_$$$$corner.log 2>&1 || { tail -40 build/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	MODE=shift CORNER=slow STAGE=$(VIEWS_FROM_$(1)) LEVEL=$(1) BUILD=build/$(1) openroad -no_init -exit flow/views.tcl \
	  > build/$(1)/views_shift.log 2>&1 || { tail -40 build/$(1)/views_shift.log; exit 1; }
	touch $$@
endef
$(eval $(call views,slice_engine))
$(eval $(call views,similaun_tr))

engine_layout: build/slice_engine/6_final.gds build/slice_engine/7_views.stamp
.PHONY: engine_layout
