# Conflict detection unit: flow from RTL to placed partition and top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q
STAMP := $(PYTHON) flow/stamp.py

.PHONY: all flow kit synth floorplan place abstract ci-flow ci-early check-flow check-slvt check-handoff vt-mix check-floorplan early clean-flow FORCE
all: flow

# ---------------------------------------------------------------- kit
KIT := $(BUILD)/flow/kit/kit.tcl
KIT_INPUTS := flow/setup.py

$(BUILD)/flow/kit.sha: FORCE
	@$(STAMP) $@ $(KIT_INPUTS)

$(KIT): $(BUILD)/flow/kit.sha
	$(PYTHON) flow/setup.py

kit: $(KIT)

# ---------------------------------------------------------------- stages of one level
# $(1) level, $(2) design JSON, $(3) extra floorplan inputs, $(4) extra global placement inputs,
# $(5) layouts of the hardened blocks
CELL_LISTS := $(wildcard flow/cells/*.txt)
COMMON := flow/common.tcl $(KIT) $(CELL_LISTS)

define level_rules
$(1)_OUT := $(BUILD)/$(1)
$(1)_TOP := $(1)
$(1)_RTL = $$(shell $(PYTHON) flow/rtl_files.py $(2))
$(1)_CONFIG := flow/$(1)/config.tcl
$(1)_SDC := flow/$(1)/func.sdc flow/$(1)/shift.sdc

$$($(1)_OUT)/synth.sha: FORCE $(KIT)
	@$(STAMP) $$@ $$($(1)_RTL) $(2) flow/synth.tcl flow/abc_speed.script $$($(1)_CONFIG) $(CELL_LISTS) $(KIT)

$$($(1)_OUT)/1_synth.v: $$($(1)_OUT)/synth.sha
	LEVEL=$(1) OUT=$$($(1)_OUT) RTL_FILES="$$($(1)_RTL)" $(YOSYS) -l $$($(1)_OUT)/1_synth.log -c flow/synth.tcl
	$(PYTHON) flow/count_cells.py $$@ | tee $$($(1)_OUT)/1_synth_cells.txt

$$($(1)_OUT)/floorplan.sha: FORCE $$($(1)_OUT)/1_synth.v $(3)
	@$(STAMP) $$@ $$($(1)_OUT)/1_synth.v flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/scan_swap.tcl $$($(1)_CONFIG) $(COMMON) $(3)

$$($(1)_OUT)/2_floorplan.odb: $$($(1)_OUT)/floorplan.sha $$($(1)_OUT)/1_synth.v
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/$(1)/floorplan.tcl 2>&1 | tee $$($(1)_OUT)/2_floorplan.log

$$($(1)_OUT)/global.sha: FORCE $$($(1)_OUT)/2_floorplan.odb $(4)
	@$(STAMP) $$@ $$($(1)_OUT)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/$(1)/pins.tcl $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON) $(4)

$$($(1)_OUT)/3_1_global.odb: $$($(1)_OUT)/global.sha $$($(1)_OUT)/2_floorplan.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $$($(1)_OUT)/3_1_global.log

$$($(1)_OUT)/place.sha: FORCE $$($(1)_OUT)/3_1_global.odb
	@$(STAMP) $$@ $$($(1)_OUT)/3_1_global.odb flow/place.tcl flow/report.tcl flow/image.py $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/3_place.odb: $$($(1)_OUT)/place.sha $$($(1)_OUT)/3_1_global.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/place.tcl 2>&1 | tee $$($(1)_OUT)/3_place.log
	$(PYTHON_EXE) flow/image.py $$($(1)_OUT)/reports/3_place_boxes.txt $$($(1)_OUT)/3_place.png

$$($(1)_OUT)/cts.sha: FORCE $$($(1)_OUT)/3_place.odb
	@$(STAMP) $$@ $$($(1)_OUT)/3_place.odb flow/cts.tcl flow/stage_report.tcl $$(wildcard flow/$(1)/cts_top.tcl) $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/4_cts.odb: $$($(1)_OUT)/cts.sha $$($(1)_OUT)/3_place.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/cts.tcl 2>&1 | tee $$($(1)_OUT)/4_cts.log

$$($(1)_OUT)/grt.sha: FORCE $$($(1)_OUT)/4_cts.odb
	@$(STAMP) $$@ $$($(1)_OUT)/4_cts.odb flow/global_route.tcl $$(wildcard flow/$(1)/layer_rc.tcl) flow/stage_report.tcl $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/5_1_grt.odb: $$($(1)_OUT)/grt.sha $$($(1)_OUT)/4_cts.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $$($(1)_OUT)/5_1_grt.log

$$($(1)_OUT)/route.sha: FORCE $$($(1)_OUT)/5_1_grt.odb
	@$(STAMP) $$@ $$($(1)_OUT)/5_1_grt.odb flow/route.tcl $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/5_route.odb: $$($(1)_OUT)/route.sha $$($(1)_OUT)/5_1_grt.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/route.tcl 2>&1 | tee $$($(1)_OUT)/5_route.log

$$($(1)_OUT)/eco.sha: FORCE $$($(1)_OUT)/5_route.odb
	@$(STAMP) $$@ $$($(1)_OUT)/5_route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_buffers.tcl flow/eco_clock_balance.tcl flow/eco_clock_slew.tcl flow/stage_report.tcl $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/5_2_eco.odb: $$($(1)_OUT)/eco.sha $$($(1)_OUT)/5_route.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/eco.tcl 2>&1 | tee $$($(1)_OUT)/5_2_eco.log

$$($(1)_OUT)/final.sha: FORCE $$($(1)_OUT)/5_2_eco.odb
	@$(STAMP) $$@ $$($(1)_OUT)/5_2_eco.odb flow/final.tcl flow/final_timing.tcl flow/stage_report.tcl $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/6_final.odb: $$($(1)_OUT)/final.sha $$($(1)_OUT)/5_2_eco.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/final.tcl 2>&1 | tee $$($(1)_OUT)/6_final.log
	for mode in func shift; do for corner in ss tt ff; do \
	  LEVEL=$(1) OUT=$$($(1)_OUT) MODE=$$$$mode CORNER=$$$$corner $(OPENROAD) flow/final_timing.tcl \
	    > $$($(1)_OUT)/6_final_timing_$$$${mode}_$$$$corner.log 2>&1 || { tail -20 $$($(1)_OUT)/6_final_timing_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done
	cat $$($(1)_OUT)/reports/6_final_*_summary.txt
	$(PYTHON_EXE) flow/image.py $$($(1)_OUT)/reports/6_final_boxes.txt $$($(1)_OUT)/6_final.png

$$($(1)_OUT)/gds.sha: FORCE $$($(1)_OUT)/6_final.odb $(5)
	@$(STAMP) $$@ $$($(1)_OUT)/6_final.def flow/gds.py $(KIT) $(5)

$$($(1)_OUT)/6_final.gds: $$($(1)_OUT)/gds.sha $$($(1)_OUT)/6_final.odb $(5)
	$(PYTHON_EXE) flow/gds.py --def $$($(1)_OUT)/6_final.def --top $$($(1)_TOP) --out $$@ $(foreach gds,$(5),--block $(gds) --lef $(gds:.gds=.lef)) \
	  2>&1 | tee $$($(1)_OUT)/6_final_gds.log

$(1)-synth: $$($(1)_OUT)/1_synth.v
$(1)-floorplan: $$($(1)_OUT)/2_floorplan.odb
$(1)-global: $$($(1)_OUT)/3_1_global.odb
$(1)-place: $$($(1)_OUT)/3_place.odb
$(1)-cts: $$($(1)_OUT)/4_cts.odb
$(1)-grt: $$($(1)_OUT)/5_1_grt.odb
$(1)-route: $$($(1)_OUT)/5_route.odb
$(1)-eco: $$($(1)_OUT)/5_2_eco.odb
$(1)-final: $$($(1)_OUT)/6_final.odb
$(1)-gds: $$($(1)_OUT)/6_final.gds
.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds
endef

# ---------------------------------------------------------------- partition
$(eval $(call level_rules,cdu_bank,designs/cdu_bank.json,))

# Hand-off views of a routed level: abstract, timing model of each corner, GDS, netlist,
# parasitics, constraints of each mode and corner that read without the sign-off installation,
# and a set-up script with the flow's cell lists. The top reads the partition's.
# $(1) level, $(2) its SRAM macros, $(3) its partitions
define view_rules
$(1)_VIEWS := $(BUILD)/$(1)/views
$$($(1)_OUT)/views.sha: FORCE $$($(1)_OUT)/6_final.odb $$($(1)_OUT)/6_final.gds
	@$(STAMP) $$@ $$($(1)_OUT)/6_final.odb $$($(1)_OUT)/6_final.gds flow/abstract.tcl flow/handoff_sdc.tcl flow/views_setup.tcl \
	  $$($(1)_SDC) $(COMMON)

$$($(1)_VIEWS)/$(1).lef: $$($(1)_OUT)/views.sha $$($(1)_OUT)/6_final.odb $$($(1)_OUT)/6_final.gds
	rm -rf $$($(1)_VIEWS)
	mkdir -p $$($(1)_VIEWS)
	for corner in ss tt ff; do \
	  LEVEL=$(1) OUT=$$($(1)_OUT) CORNER=$$$$corner $(OPENROAD) flow/abstract.tcl > $$($(1)_VIEWS)/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $$($(1)_VIEWS)/abstract_$$$$corner.log; exit 1; }; \
	  cp $$($(1)_OUT)/6_final_$$$$corner.spef $$($(1)_VIEWS)/$(1)_$$$$corner.spef; \
	  for mode in func shift; do \
	    LEVEL=$(1) OUT=$$($(1)_OUT) CORNER=$$$$corner MODE=$$$$mode SDC_OUT=$$($(1)_VIEWS)/$(1)_$$$${mode}_$$$$corner.sdc \
	      $(OPENROAD) flow/handoff_sdc.tcl > $$($(1)_VIEWS)/sdc_$$$${mode}_$$$$corner.log 2>&1 \
	      || { tail -20 $$($(1)_VIEWS)/sdc_$$$${mode}_$$$$corner.log; exit 1; }; \
	  done; \
	done
	cp $$($(1)_OUT)/6_final.gds $$($(1)_VIEWS)/$(1).gds
	cp $$($(1)_OUT)/6_final.v $$($(1)_VIEWS)/$(1).v
	for list in dont_use clock_buffers hold_buffers fill; do cp flow/cells/$$$$list.txt $$($(1)_VIEWS)/$(1)_$$$$list.txt; done
	{ echo "# $(1) hand-off views, set-up script for OpenSTA and OpenROAD"; \
	  echo "# Generated by make $(1)-views from flow/views_setup.tcl; do not edit."; \
	  echo "set design $(1)"; \
	  echo "set macros {$(2)}"; \
	  echo "set partitions {$(3)}"; \
	  cat flow/views_setup.tcl; } > $$($(1)_VIEWS)/$(1)_setup.tcl
	test -s $$@

$$($(1)_VIEWS)/$(1).gds: $$($(1)_VIEWS)/$(1).lef ;

$(1)-views: $$($(1)_VIEWS)/$(1).lef
.PHONY: $(1)-views
endef

$(eval $(call view_rules,cdu_bank,fakeram7_256x34 fakeram_256x128,))
BANK_VIEWS := $(cdu_bank_VIEWS)

# The partition's chain list comes from its global placement. Without this rule a parallel make
# gives up the top at the start of a clean build, before the list exists.
$(BUILD)/cdu_bank/reports/scan_chains.txt: $(BUILD)/cdu_bank/3_1_global.odb
	test -s $@
abstract: cdu_bank-views

# ---------------------------------------------------------------- top
$(eval $(call level_rules,cdu,design.json,$(BANK_VIEWS)/cdu_bank.lef,$(BUILD)/cdu_bank/reports/scan_chains.txt,$(BANK_VIEWS)/cdu_bank.gds))
$(eval $(call view_rules,cdu,fakeram_256x64 fakeram7_2048x39,cdu_bank))

synth: cdu_bank-synth cdu-synth
floorplan: cdu_bank-floorplan cdu-floorplan
place: cdu_bank-place cdu-place
cts: cdu_bank-cts cdu-cts
route: cdu_bank-route cdu-route
final: cdu_bank-final cdu-final
gds: cdu_bank-gds cdu-gds
views: cdu_bank-views cdu-views
flow: views
.PHONY: cts route final gds views

# ---------------------------------------------------------------- checks
# CI: the partition through global placement, with its constraints and supplies checked, then
# legalized for the floorplan check
ci-flow: $(BUILD)/cdu_bank/3_1_global.odb $(BUILD)/cdu_bank/3_place.odb
	$(PYTHON) scripts/check_flow.py --level cdu_bank --odb $(BUILD)/cdu_bank/3_1_global.odb

# both levels as placed
check-flow:
	$(PYTHON) scripts/check_flow.py --level cdu_bank --odb $(BUILD)/cdu_bank/3_place.odb
	$(PYTHON) scripts/check_flow.py --level cdu --odb $(BUILD)/cdu/3_place.odb --allow '^\s*scan_out\[[0-7]\]$$'

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(BUILD)/flow/kit $(BUILD)/cdu_bank $(BUILD)/cdu

# cells, area and leakage by threshold voltage, from each level's sign-off power report
vt-mix:
	for level in cdu_bank cdu; do echo "== $$level"; \
	  $(PYTHON) scripts/vt_mix.py --power $(BUILD)/signoff/$$level/power/instances.tsv --kit $(BUILD)/flow/kit/lib || exit 1; done

# the hand-off views of both levels read alone in plain OpenSTA, against sign-off's worst slack
check-handoff:
	sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

# CI places only the partition
CHECK_LEVELS ?= $(if $(CI),cdu_bank,cdu_bank cdu)
check-floorplan:
	status=0; for level in $(CHECK_LEVELS); do \
	  $(PYTHON) scripts/check_floorplan.py --level $$level --odb $(BUILD)/$$level/3_place.odb || status=1; \
	done; exit $$status

early: $(BUILD)/cdu_bank/3_place.odb $(BUILD)/cdu/3_place.odb
	signoff run signoff/cdu_bank.toml --early $(BUILD)/cdu_bank/3_place.odb --out $(BUILD)/flow/signoff-early-bank
	signoff run signoff/cdu.toml --early $(BUILD)/cdu/3_place.odb --out $(BUILD)/flow/signoff-early-top

# CI: the partition as placed globally, the top as synthesized
ci-early: $(BUILD)/cdu_bank/3_1_global.odb $(BUILD)/cdu/1_synth.v
	signoff run signoff/cdu_bank.toml --early $(BUILD)/cdu_bank/3_1_global.odb --out $(BUILD)/flow/signoff-early-bank
	signoff run signoff/cdu.toml --early $(BUILD)/cdu/1_synth.v --out $(BUILD)/flow/signoff-early-top

clean-flow:
	rm -rf $(BUILD)/cdu_bank $(BUILD)/cdu $(BUILD)/flow/kit

# ---------------------------------------------------------------- sign-off
# Every level from a clean build to GDS and views, then the sign-off command at each level and
# the project's own checks. Every step runs, and the target fails if any of them failed.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS ?= scan-sim flat-timing check-layout ir-flat four-state four-state-resets bench-extra check-slvt check-handoff vt-mix

own-checks:
	@if [ -z "$(strip $(OWN_CHECKS))" ]; then echo "own-checks: no checks listed in OWN_CHECKS"; exit 1; fi
	status=0; for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; exit $$status

# The clean step is written out rather than called through $(MAKE), which make -n would run. The
# partition's sign-off runs beside the top's flow, once the partition's views are written.
signoff-cdu_bank: $(cdu_bank_VIEWS)/cdu_bank.lef
	signoff run signoff/cdu_bank.toml --out $(SIGNOFF_OUT)/cdu_bank

signoff-cdu: $(cdu_VIEWS)/cdu.lef $(BUILD)/cdu/power_sources.toml
	signoff run signoff/cdu.toml --out $(SIGNOFF_OUT)/cdu

signoff:
	rm -rf $(BUILD)/cdu_bank $(BUILD)/cdu $(BUILD)/flow/kit
	status=0; \
	$(MAKE) -k -j2 signoff-cdu_bank signoff-cdu || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

.PHONY: own-checks signoff signoff-cdu_bank signoff-cdu

# ---------------------------------------------------------------- verification
# Murphi protocol models, outside CI (about seven minutes on one thread)
model:
	model/murphi/run.sh -o $(BUILD)/murphi

model-test:
	$(PYTHON) -m pytest -q model

# bench vectors, generated by the reference model
cases:
	$(PYTHON) model/make_cases.py

bench:
	signoff run signoff/cdu.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# CI: the function checks of the top, and of the partition where it stands in the top's bench
CI_FUNCTION ?= lock,design,bench,coverage,mutants
ci-bench:
	signoff run signoff/cdu.toml --only $(CI_FUNCTION) --out $(BUILD)/ci/signoff-cdu
	signoff run signoff/cdu_bank.toml --only $(CI_FUNCTION) --out $(BUILD)/ci/signoff-cdu_bank

.PHONY: model model-test cases bench ci-bench

FORCE:

# four-state simulation
four-state:
	$(PYTHON) scripts/four_state_sim.py --bench power_up --out $(BUILD)/four_state

# both resets, alone and together, in mid-traffic, with the units' state checked too
four-state-resets:
	$(PYTHON) scripts/four_state_sim.py --bench resets --out $(BUILD)/four_state_resets

.PHONY: four-state four-state-resets

# Bench tests outside the sign-off run list, which holds twelve runs at most
BENCH_EXTRA := begin_burst walker_begins wraps append_wait reg_resets overflow_own_bank overflow_twice_bank overflow_eighth_lines
bench-extra:
	status=0; for test in $(BENCH_EXTRA); do \
	  $(PYTHON) scripts/bench_run.py --test $$test --out $(BUILD)/bench_extra/$$test || status=1; \
	done; exit $$status

.PHONY: bench-extra

# Own sign-off scripts on the finished levels: scan shift through every chain, flat timing
# across the hierarchy, and the layout targets that the sign-off command does not measure
scan-sim: $(BUILD)/cdu_bank/6_final.odb $(BUILD)/cdu/6_final.odb
	$(PYTHON) scripts/scan_shift_sim.py --level cdu_bank
	$(PYTHON) scripts/scan_shift_sim.py --level cdu

flat-timing: $(BUILD)/cdu_bank/6_final.odb $(BUILD)/cdu/6_final.odb
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-layout: $(BUILD)/cdu_bank/6_final.odb $(BUILD)/cdu/6_final.odb
	openroad -no_init -no_splash -threads 2 -exit scripts/check_layout.tcl

# Static IR drop of the top with the partitions' grids, cells and SRAMs placed in
ir-flat: $(BUILD)/cdu_bank/6_final.odb $(BUILD)/cdu/6_final.odb
	IR_TOP=$(BUILD)/cdu/6_final.odb IR_PARTITION=$(BUILD)/cdu_bank/6_final.odb IR_OUT=$(BUILD)/own_checks/ir_flat \
	  openroad -no_init -no_splash -exit scripts/ir_flat.tcl

.PHONY: scan-sim flat-timing check-layout ir-flat

# Bump sources of the top for the sign-off IR check, generated from its floorplan. The committed
# copy in signoff/ is held equal to this one by the sign-off check 'rebuilt'.
$(BUILD)/cdu/power_sources.toml: $(BUILD)/cdu/2_floorplan.odb flow/cdu/power.tcl flow/cdu/power_sources.tcl
	OUT=$(BUILD)/cdu $(OPENROAD) flow/cdu/power_sources.tcl > $(BUILD)/cdu/power_sources.log 2>&1 \
	  || { tail -20 $(BUILD)/cdu/power_sources.log; exit 1; }

power-sources: $(BUILD)/cdu/power_sources.toml
	cp $< signoff/cdu_power_sources.toml

.PHONY: power-sources

# Layer capacitance for the global route, fitted to a routed level's extraction. It is written
# beside the build, to be compared with the level's committed flow/LEVEL/layer_rc.tcl.
LEVEL ?= cdu
layer-rc:
	$(PYTHON) scripts/fit_layer_rc.py --def $(BUILD)/$(LEVEL)/6_final.def --spef $(BUILD)/$(LEVEL)/6_final_ss.spef \
	  $(if $(RUN),--run $(RUN)) --out $(BUILD)/$(LEVEL)/layer_rc.tcl

.PHONY: layer-rc
