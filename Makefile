# Marmoset-TDU build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -ec
export TMPDIR := /tmp

THREADS ?= 4
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys

.PHONY: all synth-rx floorplan-rx pdn-rx global-place-rx place-rx picture-rx \
        check-floorplan-rx check-floorplan-rx-bad early-rx ci-flow clean-rx

all: place-rx

# receive partition
RX_BUILD := build/tdu_rx
RX_DESIGN := designs/tdu_rx.json
RX_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist
RX_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RX_DESIGN))
RX_SDC := constraints/tdu_rx.func.sdc constraints/tdu_rx.shift.sdc
RX_FLOW := flow/lib/setup.tcl flow/lib/report.tcl flow/tdu_rx/setup.tcl $(RX_SDC)

# run one stage of the partition flow, keeping its log
define rx_stage
	@echo "tdu_rx: $(1)"
	@BUILD_DIR=$(RX_BUILD) $(OPENROAD) flow/tdu_rx/$(1).tcl > $(RX_BUILD)/$(1).log 2>&1 \
	  || { tail -n 20 $(RX_BUILD)/$(1).log; echo "tdu_rx: $(1) failed, see $(RX_BUILD)/$(1).log"; exit 1; }
	@grep -h -E '^(wns|tns|chain|check_setup|[0-9]+ macros|supplies|utilization|wrote .*odb)' $(RX_BUILD)/$(1).log || true
endef

synth-rx: $(RX_BUILD)/synth.v
floorplan-rx: $(RX_BUILD)/floorplan.odb
pdn-rx: $(RX_BUILD)/pdn.odb
global-place-rx: $(RX_BUILD)/global_place.odb
place-rx: $(RX_BUILD)/place.odb
picture-rx: $(RX_BUILD)/place.png

$(RX_BUILD)/synth.v: $(RX_DESIGN) $(RX_RTL) flow/synth/synth.tcl flow/synth/abc.script
	@mkdir -p $(RX_BUILD)/reports
	@echo "tdu_rx: synthesis"
	@TOP=tdu_rx OUT_DIR=$(RX_BUILD) PERIOD_PS=8333 MACROS="$(RX_MACROS)" RTL_FILES="$(RX_RTL)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(RX_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(RX_BUILD)/synth.log; exit 1; }
	@python3 flow/synth/cell_count.py $(RX_BUILD)/synth_stat.txt | tee $(RX_BUILD)/reports/synth_cells.txt

$(RX_BUILD)/floorplan.odb: $(RX_BUILD)/synth.v flow/tdu_rx/floorplan.tcl $(RX_FLOW)
	$(call rx_stage,floorplan)

$(RX_BUILD)/pdn.odb: $(RX_BUILD)/floorplan.odb flow/tdu_rx/pdn.tcl $(RX_FLOW)
	$(call rx_stage,pdn)

$(RX_BUILD)/global_place.odb: $(RX_BUILD)/pdn.odb flow/tdu_rx/global_place.tcl flow/lib/scan.tcl $(RX_FLOW)
	$(call rx_stage,global_place)

$(RX_BUILD)/place.odb: $(RX_BUILD)/global_place.odb flow/tdu_rx/place.tcl $(RX_FLOW)
	$(call rx_stage,place)

$(RX_BUILD)/place.png: $(RX_BUILD)/place.odb flow/lib/picture.tcl flow/lib/picture.py
	@echo "tdu_rx: picture"
	@BUILD_DIR=$(RX_BUILD) STAGE=place MACROS="$(RX_MACROS)" $(OPENROAD) flow/lib/picture.tcl > $(RX_BUILD)/picture.log 2>&1
	@klayout -b -rd layout=$(RX_BUILD)/place.def -rd image=$@ -rd macros="$(RX_MACROS)" \
	  -r flow/lib/picture.py >> $(RX_BUILD)/picture.log 2>&1
	@echo "wrote $@"

# hold the placed partition to its floorplan and scan targets
check-floorplan-rx: $(RX_BUILD)/place.odb
	@DATABASE=$< $(OPENROAD) tests/floorplan/check_tdu_rx.tcl

# the same check must fail on a damaged copy
check-floorplan-rx-bad: $(RX_BUILD)/place.odb
	@echo "tdu_rx: floorplan check on tests/cases/tdu_rx_floorplan_bad.tcl, expected to fail"
	@if DATABASE=$< DAMAGE=tests/cases/tdu_rx_floorplan_bad.tcl $(OPENROAD) \
	  tests/floorplan/check_tdu_rx.tcl > $(RX_BUILD)/floorplan_bad.log 2>&1; then \
	  echo "the damaged floorplan passed"; exit 1; fi
	@grep -E '^FAIL' $(RX_BUILD)/floorplan_bad.log
	@for check in bank1_orientation bank1_pins_east pin_sides scan_chains; do \
	  grep -q "^FAIL  $$check " $(RX_BUILD)/floorplan_bad.log || { echo "missed $$check"; exit 1; }; done
	@echo "tdu_rx: damaged floorplan rejected"

# constraints and taps before routing
early-rx: $(RX_BUILD)/place.odb
	signoff run signoff/tdu_rx.toml --early $<

# CI: the partition through placement, its floorplan check and the early sign-off
ci-flow: place-rx check-floorplan-rx check-floorplan-rx-bad early-rx

clean-rx:
	rm -rf $(RX_BUILD)

# top level
include flow/tdu/Makefile.inc

# function checks of both levels, without layout
.PHONY: check-function model-check fourstate ci

# The two levels run side by side, because mutants take most of the time.
FUNCTION_CHECKS := lock,design,bench,mutants
FUNCTION_CORES ?= 6

check-function:
	@mkdir -p build/signoff
	@signoff run signoff/tdu_rx.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/signoff/ci_tdu_rx > build/signoff_ci_tdu_rx.log 2>&1 & rx=$$!; \
	signoff run signoff/tdu.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/signoff/ci_tdu > build/signoff_ci_tdu.log 2>&1 & top=$$!; \
	rx_status=0; wait $$rx || rx_status=$$?; top_status=0; wait $$top || top_status=$$?; \
	cat build/signoff_ci_tdu_rx.log build/signoff_ci_tdu.log; \
	test $$rx_status -eq 0 -a $$top_status -eq 0

# model self-tests and committed cases
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# four-state simulation after reset, and its damaged copy
fourstate:
	tests/fourstate/run.sh
	@if DAMAGE=tests/cases/fourstate_bad.sed tests/fourstate/run.sh > build/fourstate/bad.log 2>&1; then \
	  echo "the damaged RTL passed the four-state check"; exit 1; fi
	@echo "four-state: damaged RTL rejected"

# the README's test command
ci: model-check fourstate check-function ci-flow early-top
