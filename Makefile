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

.PHONY: all flow kit synth floorplan place abstract ci-flow ci-early check-flow check-slvt check-floorplan early clean-flow FORCE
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
# $(1) level, $(2) design JSON, $(3) extra floorplan inputs
CELL_LISTS := $(wildcard flow/cells/*.txt)
COMMON := flow/common.tcl $(KIT) $(CELL_LISTS)

define level_rules
$(1)_OUT := $(BUILD)/$(1)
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

$$($(1)_OUT)/global.sha: FORCE $$($(1)_OUT)/2_floorplan.odb
	@$(STAMP) $$@ $$($(1)_OUT)/2_floorplan.odb flow/global_place.tcl flow/$(1)/pins.tcl $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/3_1_global.odb: $$($(1)_OUT)/global.sha $$($(1)_OUT)/2_floorplan.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $$($(1)_OUT)/3_1_global.log

$$($(1)_OUT)/place.sha: FORCE $$($(1)_OUT)/3_1_global.odb
	@$(STAMP) $$@ $$($(1)_OUT)/3_1_global.odb flow/place.tcl flow/report.tcl flow/image.py $$($(1)_SDC) $$($(1)_CONFIG) $(COMMON)

$$($(1)_OUT)/3_place.odb: $$($(1)_OUT)/place.sha $$($(1)_OUT)/3_1_global.odb
	LEVEL=$(1) OUT=$$($(1)_OUT) $(OPENROAD) flow/place.tcl 2>&1 | tee $$($(1)_OUT)/3_place.log
	$(PYTHON_EXE) flow/image.py $$($(1)_OUT)/reports/3_place_boxes.txt $$($(1)_OUT)/3_place.png

$(1)-synth: $$($(1)_OUT)/1_synth.v
$(1)-floorplan: $$($(1)_OUT)/2_floorplan.odb
$(1)-global: $$($(1)_OUT)/3_1_global.odb
$(1)-place: $$($(1)_OUT)/3_place.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place
endef

# ---------------------------------------------------------------- partition
$(eval $(call level_rules,cdu_bank,designs/cdu_bank.json,))

# The top reads the partition as an abstract and a timing model of each corner.
BANK_VIEWS := $(BUILD)/cdu_bank/views
$(BUILD)/cdu_bank/views.sha: FORCE $(BUILD)/cdu_bank/3_place.odb
	@$(STAMP) $@ $(BUILD)/cdu_bank/3_place.odb flow/abstract.tcl flow/cdu_bank/func.sdc $(COMMON)

$(BANK_VIEWS)/cdu_bank.lef: $(BUILD)/cdu_bank/views.sha $(BUILD)/cdu_bank/3_place.odb
	mkdir -p $(BANK_VIEWS)
	for corner in ss tt ff; do \
	  LEVEL=cdu_bank OUT=$(BUILD)/cdu_bank CORNER=$$corner $(OPENROAD) flow/abstract.tcl > $(BANK_VIEWS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(BANK_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done

abstract: $(BANK_VIEWS)/cdu_bank.lef

# ---------------------------------------------------------------- top
$(eval $(call level_rules,cdu,design.json,$(BANK_VIEWS)/cdu_bank.lef))

synth: cdu_bank-synth cdu-synth
floorplan: cdu_bank-floorplan cdu-floorplan
place: cdu_bank-place cdu-place
flow: place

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
	$(PYTHON) scripts/check_slvt.py $(BUILD)/cdu_bank $(BUILD)/cdu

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
CI_FUNCTION ?= lock,design,bench,mutants
ci-bench:
	signoff run signoff/cdu.toml --only $(CI_FUNCTION) --out $(BUILD)/ci/signoff-cdu
	signoff run signoff/cdu_bank.toml --only $(CI_FUNCTION) --out $(BUILD)/ci/signoff-cdu_bank

.PHONY: model model-test cases bench ci-bench

FORCE:
