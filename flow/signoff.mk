# the project's own checks on the final databases, beside the sign-off command
OWN ?= build/own_checks
OWN_BAD = $(OWN)/bad
OWN_ENGINE = build/slice_engine
OWN_CHIP = build/similaun_tr
OWN_SIGNOFF = build/signoff
OWN_ENGINE_RUN = slice_engine
OWN_CHIP_RUN = similaun_tr
OWN_STA = sta -no_init -no_splash -exit
OWN_OPENROAD = openroad -no_init -no_splash -threads 3 -exit

# a check writes its log, and its result is the log's last PASS or FAIL line; one that ends without a result, or
# with an exit status that disagrees with it, fails
define own_check
	@mkdir -p $(OWN)
	@if $(2) > $(OWN)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	result=$$(grep -E '^(PASS|FAIL) ' $(OWN)/$(1).log | tail -1 || true); \
	echo "$${result:-FAIL $(1) - no result line in $(OWN)/$(1).log}"; \
	[ $$status -eq 0 ] && [ "$${result%% *}" = PASS ]
	@touch $(OWN)/$(1).pass
endef

# a bad input has to give a FAIL line and a non-zero status
define own_check_bad
	@mkdir -p $(OWN_BAD)
	@if $(2) > $(OWN_BAD)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	result=$$(grep -E '^(PASS|FAIL) ' $(OWN_BAD)/$(1).log | tail -1 || true); \
	if [ $$status -ne 0 ] && [ "$${result%% *}" = FAIL ]; then echo "$$result"; \
	else echo "$(1): the bad input was not caught: $${result:-no result line}"; exit 1; fi
endef

OWN_CHECKS = ir_sum antenna.similaun_tr $(foreach level,slice_engine similaun_tr,scan_shift.$(level) four_state.$(level) \
  utilization.$(level) current_density.$(level) $(foreach corner,slow fast,flat_timing.$(level).$(corner) \
  clock_tree.$(level).$(corner)))
OWN_CHECKS_BAD = flat_timing clock_tree scan_shift four_state utilization ir_sum current_density antenna

# every check runs even when another one fails, and the target fails at the end
.PHONY: own-checks own-checks-eco own-checks-bad $(addprefix own-check-bad-,$(OWN_CHECKS_BAD)) own-check-falling_edges
own-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(foreach check,$(OWN_CHECKS),$(OWN)/$(check).pass)
# the same checks on the ECO's databases, but for utilization: the ECO keeps each level's outline and the
# frozen placement's figures
OWN_CHECKS_ECO = $(filter-out utilization.%,$(OWN_CHECKS))
own-checks-eco:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k OWN=build/own_checks_eco OWN_ENGINE=build/slice_engine_eco \
	  OWN_CHIP=build/similaun_tr_eco OWN_ENGINE_RUN=slice_engine_eco OWN_CHIP_RUN=similaun_tr_eco \
	  $(foreach check,$(OWN_CHECKS_ECO),build/own_checks_eco/$(check).pass)
own-checks-bad:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix own-check-bad-,$(OWN_CHECKS_BAD)) own-check-falling_edges

# timing across both levels, and the clock tree down to the engines' registers, one corner a session
OWN_ENGINE_ENV = LEVEL=slice_engine BUILD=$(OWN_ENGINE) OUT=$(OWN)
OWN_CHIP_ENV = LEVEL=similaun_tr BUILD=$(OWN_CHIP) ENGINE_BUILD=$(OWN_ENGINE) OUT=$(OWN)

$(OWN)/flat_timing.slice_engine.%.pass: $(OWN_ENGINE)/6_final.odb scripts/flat_timing.tcl
	$(call own_check,flat_timing.slice_engine.$*,$(OWN_ENGINE_ENV) CORNER=$* $(OWN_STA) scripts/flat_timing.tcl)
$(OWN)/flat_timing.similaun_tr.%.pass: $(OWN_CHIP)/6_final.odb $(OWN_ENGINE)/6_final.odb scripts/flat_timing.tcl
	$(call own_check,flat_timing.similaun_tr.$*,$(OWN_CHIP_ENV) CORNER=$* $(OWN_STA) scripts/flat_timing.tcl)
$(OWN)/clock_tree.slice_engine.%.pass: $(OWN_ENGINE)/6_final.odb scripts/clock_tree.tcl scripts/flat_timing.tcl
	$(call own_check,clock_tree.slice_engine.$*,$(OWN_ENGINE_ENV) CORNER=$* $(OWN_STA) scripts/clock_tree.tcl)
$(OWN)/clock_tree.similaun_tr.%.pass: $(OWN_CHIP)/6_final.odb $(OWN_ENGINE)/6_final.odb scripts/clock_tree.tcl \
  scripts/flat_timing.tcl
	$(call own_check,clock_tree.similaun_tr.$*,$(OWN_CHIP_ENV) CORNER=$* $(OWN_STA) scripts/clock_tree.tcl)

# scan shift and the state after reset, on the final netlists
$(OWN)/scan_shift.slice_engine.pass: $(OWN_ENGINE)/6_final.odb scripts/scan_shift.py scripts/scan_shift_tb.sv
	$(call own_check,scan_shift.slice_engine,python3 scripts/scan_shift.py --level slice_engine \
	  --netlist $(OWN_ENGINE)/6_final.v --chains $(OWN_ENGINE)/scan_chains.rpt --work $(OWN))
$(OWN)/scan_shift.similaun_tr.pass: $(OWN_CHIP)/6_final.odb $(OWN_ENGINE)/6_final.odb scripts/scan_shift.py \
  scripts/scan_shift_tb.sv
	$(call own_check,scan_shift.similaun_tr,python3 scripts/scan_shift.py --level similaun_tr \
	  --netlist $(OWN_CHIP)/6_final.v --chains $(OWN_CHIP)/scan_chains.rpt \
	  --engine-netlist $(OWN_ENGINE)/6_final.v --engine-chains $(OWN_ENGINE)/scan_chains.rpt --work $(OWN))
$(OWN)/four_state.slice_engine.pass: $(OWN_ENGINE)/6_final.odb scripts/four_state.py scripts/four_state_tb.sv
	$(call own_check,four_state.slice_engine,python3 scripts/four_state.py --level slice_engine \
	  --netlist $(OWN_ENGINE)/6_final.v --work $(OWN))
$(OWN)/four_state.similaun_tr.pass: $(OWN_CHIP)/6_final.odb $(OWN_ENGINE)/6_final.odb scripts/four_state.py \
  scripts/four_state_tb.sv
	$(call own_check,four_state.similaun_tr,python3 scripts/four_state.py --level similaun_tr \
	  --netlist $(OWN_CHIP)/6_final.v --engine-netlist $(OWN_ENGINE)/6_final.v --work $(OWN))

# the outline's utilization at the start of placement, after it and at the end
$(OWN)/utilization.slice_engine.pass: $(OWN_ENGINE)/6_final.odb scripts/utilization.tcl
	$(call own_check,utilization.slice_engine,LEVEL=slice_engine BUILD=$(OWN_ENGINE) \
	  $(OWN_OPENROAD) scripts/utilization.tcl)
$(OWN)/utilization.similaun_tr.pass: $(OWN_CHIP)/6_final.odb $(OWN_ENGINE)/6_final.odb scripts/utilization.tcl
	$(call own_check,utilization.similaun_tr,LEVEL=similaun_tr BUILD=$(OWN_CHIP) ENGINE_BUILD=$(OWN_ENGINE) \
	  $(OWN_OPENROAD) scripts/utilization.tcl)

# the grid, from the sign-off command's static drop and currents
$(OWN)/ir_sum.pass: $(OWN_SIGNOFF)/$(OWN_ENGINE_RUN)/report.json $(OWN_SIGNOFF)/$(OWN_CHIP_RUN)/report.json scripts/ir_sum.py
	$(call own_check,ir_sum,python3 scripts/ir_sum.py --top $(OWN_SIGNOFF)/$(OWN_CHIP_RUN) \
	  --engine $(OWN_SIGNOFF)/$(OWN_ENGINE_RUN))
$(OWN)/current_density.slice_engine.pass: $(OWN_ENGINE)/6_final.odb $(OWN_SIGNOFF)/$(OWN_ENGINE_RUN)/report.json \
  scripts/current_density.py
	$(call own_check,current_density.slice_engine,python3 scripts/current_density.py \
	  --database $(OWN_ENGINE)/6_final.odb --ir $(OWN_SIGNOFF)/$(OWN_ENGINE_RUN)/ir --work $(OWN)/slice_engine \
	  --name current_density.slice_engine)
$(OWN)/current_density.similaun_tr.pass: $(OWN_CHIP)/6_final.odb $(OWN_SIGNOFF)/$(OWN_CHIP_RUN)/report.json \
  scripts/current_density.py
	$(call own_check,current_density.similaun_tr,python3 scripts/current_density.py \
	  --database $(OWN_CHIP)/6_final.odb --ir $(OWN_SIGNOFF)/$(OWN_CHIP_RUN)/ir --work $(OWN)/similaun_tr \
	  --name current_density.similaun_tr)

# antenna ratios of the chip's final GDS, the engines' cells and memories included (scripts/antenna_strict.py)
$(OWN)/antenna.similaun_tr.pass: $(OWN_CHIP)/6_final.gds scripts/antenna_strict.py
	$(call own_check,antenna.similaun_tr,python3 scripts/antenna_strict.py --gds $(OWN_CHIP)/6_final.gds \
	  --top similaun_tr --work $(OWN)/antenna --name antenna.similaun_tr --threads 4)

# each check on a damaged copy of the engine's final views, or on written figures
OWN_DAMAGE = python3 tests/cases/own_checks_bad/damage.py

own-check-bad-flat_timing: $(OWN_ENGINE)/6_final.odb
	@mkdir -p $(OWN_BAD)/dropped_net
	@ln -sf $(abspath $(OWN_ENGINE)/6_final.v) $(OWN_BAD)/dropped_net/6_final.v
	@$(OWN_DAMAGE) drop_net $(OWN_ENGINE)/6_final_slow.spef $(OWN_BAD)/dropped_net/6_final_slow.spef
	$(call own_check_bad,flat_timing,LEVEL=slice_engine CORNER=slow BUILD=$(OWN_BAD)/dropped_net OUT=$(OWN_BAD) \
	  $(OWN_STA) scripts/flat_timing.tcl)

own-check-bad-clock_tree: $(OWN_ENGINE)/6_final.odb
	@mkdir -p $(OWN_BAD)/slow_clock
	@ln -sf $(abspath $(OWN_ENGINE)/6_final.v) $(OWN_BAD)/slow_clock/6_final.v
	@$(OWN_DAMAGE) slow_clock $(OWN_ENGINE)/6_final_slow.spef $(OWN_BAD)/slow_clock/6_final_slow.spef
	$(call own_check_bad,clock_tree,LEVEL=slice_engine CORNER=slow BUILD=$(OWN_BAD)/slow_clock OUT=$(OWN_BAD) \
	  $(OWN_STA) scripts/clock_tree.tcl)

own-check-bad-scan_shift: $(OWN_ENGINE)/6_final.odb
	@mkdir -p $(OWN_BAD)/broken_chain $(OWN_BAD)/shift_rule
	@$(OWN_DAMAGE) break_chain $(OWN_ENGINE)/6_final.v $(OWN_BAD)/broken_chain.v
	$(call own_check_bad,scan_shift,python3 scripts/scan_shift.py --level slice_engine \
	  --netlist $(OWN_BAD)/broken_chain.v --chains $(OWN_ENGINE)/scan_chains.rpt --work $(OWN_BAD)/broken_chain)
	@$(OWN_DAMAGE) shift_rule $(OWN_ENGINE)/6_final.v $(OWN_BAD)/shift_rule.v --chains $(OWN_ENGINE)/scan_chains.rpt
	$(call own_check_bad,scan_shift_rule,python3 scripts/scan_shift.py --level slice_engine \
	  --netlist $(OWN_BAD)/shift_rule.v --chains $(OWN_ENGINE)/scan_chains.rpt --work $(OWN_BAD)/shift_rule)

# the same falling-edge flops without the damage, which the edge rule has to pass
own-check-falling_edges: $(OWN_ENGINE)/6_final.odb
	@mkdir -p $(OWN_BAD)/falling_edges
	@$(OWN_DAMAGE) falling_edges $(OWN_ENGINE)/6_final.v $(OWN_BAD)/falling_edges.v \
	  --chains $(OWN_ENGINE)/scan_chains.rpt
	$(call own_check,falling_edges,python3 scripts/scan_shift.py --level slice_engine \
	  --netlist $(OWN_BAD)/falling_edges.v --chains $(OWN_ENGINE)/scan_chains.rpt --work $(OWN_BAD)/falling_edges)

own-check-bad-four_state: $(OWN_ENGINE)/6_final.odb
	@mkdir -p $(OWN_BAD)
	@$(OWN_DAMAGE) cut_output $(OWN_ENGINE)/6_final.v $(OWN_BAD)/cut_output.v
	$(call own_check_bad,four_state,python3 scripts/four_state.py --level slice_engine \
	  --netlist $(OWN_BAD)/cut_output.v --work $(OWN_BAD))

own-check-bad-utilization: $(OWN_ENGINE)/6_final.odb
	@mkdir -p $(OWN_BAD)/extra_memory
	@ln -sf $(abspath $(OWN_ENGINE)/4_pdn.odb) $(abspath $(OWN_ENGINE)/5_place.odb) $(OWN_BAD)/extra_memory/
	@DATABASE=$(OWN_ENGINE)/6_final.odb DAMAGED=$(OWN_BAD)/extra_memory/6_final.odb \
	  $(OWN_OPENROAD) tests/cases/own_checks_bad/extra_memory.tcl > $(OWN_BAD)/extra_memory.log 2>&1
	$(call own_check_bad,utilization,LEVEL=slice_engine BUILD=$(OWN_BAD)/extra_memory \
	  $(OWN_OPENROAD) scripts/utilization.tcl)

own-check-bad-antenna:
	@mkdir -p $(OWN_BAD)/antenna
	klayout -zz -r tests/cases/own_checks_bad/antenna_wire.py -rd cells=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  -rd output=$(OWN_BAD)/antenna/antenna_wire.gds
	$(call own_check_bad,antenna,python3 scripts/antenna_strict.py --gds $(OWN_BAD)/antenna/antenna_wire.gds \
	  --top antenna_wire --work $(OWN_BAD)/antenna --name antenna.bad)
	@grep -q "^antenna: 4 gates at or over 200, 4 over 220," $(OWN_BAD)/antenna.log \
	  || { echo "antenna: the bad input's two gates of each failing inverter, and no other, were expected"; exit 1; }

own-check-bad-ir_sum:
	$(call own_check_bad,ir_sum,python3 scripts/ir_sum.py --top tests/cases/own_checks_bad/ir_sum/top \
	  --engine tests/cases/own_checks_bad/ir_sum/engine)

own-check-bad-current_density: $(OWN_ENGINE)/6_final.odb $(OWN_SIGNOFF)/$(OWN_ENGINE_RUN)/report.json
	@$(OWN_DAMAGE) scale_currents $(OWN_SIGNOFF)/$(OWN_ENGINE_RUN)/ir $(OWN_BAD)/overloaded_grid
	$(call own_check_bad,current_density,python3 scripts/current_density.py --database $(OWN_ENGINE)/6_final.odb \
	  --ir $(OWN_BAD)/overloaded_grid --work $(OWN_BAD) --name current_density.slice_engine)
