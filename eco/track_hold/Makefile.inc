# Release 1.1: per-stream hold of the delay tracking, an ECO on the release 1.0 top

ECO_NAME := track_hold
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch

.PHONY: eco-sources synth-eco

eco-sources: $(ECO_SRC)/READY
synth-eco: $(ECO_BUILD)/synth.v

# Apply the patches to a copy of the released RTL and testbench, which stay as they are.
$(ECO_SRC)/READY: $(call stamped,$(wildcard rtl/*.sv tb/*.sv) $(wildcard $(ECO_PATCHES)))
	@echo "$(ECO_NAME): patching a copy of rtl/ and tb/"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "$(ECO_NAME): missing $$patch"; exit 1; }; \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "$(ECO_NAME): $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesize the patched top as the released one, with the partition again a black box.
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

$(ECO_BUILD)/synth.v: $(ECO_SRC)/READY $(call stamped,$(TOP_DESIGN) flow/synth/synth.tcl flow/synth/abc.script)
	@mkdir -p $(ECO_BUILD)/reports
	@echo "$(ECO_NAME): synthesis"
	@TOP=tdu OUT_DIR=$(ECO_BUILD) PERIOD_PS=8333 MACROS="$(TOP_MACROS) $(RX_MACROS)" \
	  RTL_FILES="--blackboxed-module tdu_rx $(ECO_RTL)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/synth.log; exit 1; }
	@python3 flow/synth/cell_count.py $(ECO_BUILD)/synth_stat.txt | tee $(ECO_BUILD)/reports/synth_cells.txt

# layout ECO on the released top's final database
.PHONY: eco-top final-eco signoff-eco own-checks-eco scan-shift-eco views-eco tables-eco signoff-1-1

ECO_START := $(TOP_BUILD)/final.odb
ECO_THREADS ?= $(TOP_THREADS)
ECO_FLOW := $(TOP_FLOW) flow/tdu/clock.tcl

define eco_stage
	@echo "$(ECO_NAME): $(1)"
	@mkdir -p $(ECO_BUILD)/reports
	@$(2) BUILD_DIR=$(ECO_BUILD) VIEW_DIR=$(TOP_VIEW_DIR) \
	  openroad -no_init -threads $(ECO_THREADS) -exit $(3) > $(ECO_BUILD)/$(1).log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/$(1).log; echo "$(ECO_NAME): $(1) failed, see $(ECO_BUILD)/$(1).log"; exit 1; }
	@grep -h -E '^(start cells|stream strobes|scan:|added [0-9]+ cells|repair|nets to route|cleared|antenna violations|router violations|setup|slew|wrote .*(odb|def|v|spef))' \
	  $(ECO_BUILD)/$(1).log || true
endef

eco-top: $(ECO_BUILD)/routed.odb
final-eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/routed.odb: $(ECO_START) $(call stamped,$(ECO_DIR)/eco.tcl $(ECO_DIR)/change.tcl flow/lib/eco_netlist.tcl $(ECO_FLOW))
	$(call eco_stage,eco,START_DB=$(ECO_START),$(ECO_DIR)/eco.tcl)

# extraction and timing on the routed wires, the partition's views as at the top
$(ECO_BUILD)/eco_slow.spef: $(ECO_BUILD)/routed.odb $(call stamped,flow/tdu/extract.tcl $(ECO_FLOW))
	$(call eco_stage,extract,ROUTED_DB=$(ECO_BUILD)/routed.odb,flow/tdu/extract.tcl)

$(ECO_BUILD)/reports/routed_slack.txt: $(ECO_BUILD)/eco_slow.spef $(call stamped,$(ECO_DIR)/timing.tcl)
	$(call eco_stage,timing,ROUTED_DB=$(ECO_BUILD)/routed.odb TAG=routed,$(ECO_DIR)/timing.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/routed.odb $(ECO_BUILD)/reports/routed_slack.txt \
                        $(call stamped,$(ECO_DIR)/finish.tcl flow/tdu/outputs.tcl $(ECO_FLOW))
	$(call eco_stage,finish,,$(ECO_DIR)/finish.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(call stamped,$(TOP_RX_GDS) flow/tdu/gds.py)
	@echo "$(ECO_NAME): GDS"
	@klayout -b -rd def_file=$(ECO_BUILD)/final.def -rd gds=$@ -rd macros="$(TOP_MACROS)" \
	  -rd partition_lef=$(TOP_VIEW_DIR)/tdu_rx.lef -rd partition_gds="$(TOP_RX_GDS)" \
	  -r flow/tdu/gds.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep -E '^(merged|wrote|cells)' $(ECO_BUILD)/gds.log

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb $(call stamped,flow/tdu/picture.py flow/lib/layout_picture.py)
	@echo "$(ECO_NAME): final picture"
	@klayout -b -rd def_file=$(ECO_BUILD)/final.def -rd image=$@ -rd macros="$(TOP_MACROS)" \
	  -rd partition=$(TOP_VIEW_DIR)/tdu_rx.lef -r flow/tdu/picture.py > $(ECO_BUILD)/final_picture.log 2>&1
	@echo "wrote $@"

# every sign-off check of the ECO'd top
signoff-eco: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v
	signoff run signoff/tdu_track_hold.toml -D views=$(TOP_VIEW_DIR) --out $(ECO_BUILD)/signoff_full -j 5

# own checks, scan shift, views and tables of the ECO'd top, each in folders of its own
ECO_CHECKS := CHECK_OUT=$(ECO_BUILD)/checks CHECK_BAD=$(ECO_BUILD)/checks/bad \
  CHECK_TOP_SIGNOFF=$(ECO_BUILD)/signoff_full CHECK_TOP_DB=$(ECO_BUILD)/final.odb CHECK_TOP_LAYOUT=$(ECO_BUILD)/final.gds

own-checks-eco:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

scan-shift-eco: $(ECO_BUILD)/final.odb
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v SCAN_OUT=$(SCAN_BUILD)/$(ECO_NAME)

ECO_VIEWS := VIEWS_TOP_BUILD=$(ECO_BUILD) VIEWS_OUT=$(ECO_BUILD)/views

views-eco: $(ECO_BUILD)/final.gds
	@$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

ECO_TABLES_OUT ?= doc/block_tables_1_1.rst

tables-eco:
	@test -n "$(TABLES_RUN)" || { echo "tables: name the run that made the data, TABLES_RUN=<run>"; exit 1; }
	python3 tests/tables/block_tables.py --run $(TABLES_RUN) --checks $(ECO_BUILD)/checks \
	  --top-signoff $(ECO_BUILD)/signoff_full --rx-signoff $(TABLES_RX_SIGNOFF) --out $(ECO_TABLES_OUT) \
	  --release 1.1 --command "make tables-eco TABLES_RUN=<run>"

# The release 1.1 steps of make signoff, after release 1.0 is signed off in the same run
ECO_SIGNOFF_STEPS := signoff-eco own-checks-eco scan-shift-eco views-eco tables-eco

# function checks of the patched top, without layout
.PHONY: check-function-eco check-faults-eco fourstate-eco

comma := ,

# signoff run CHECKS CORES NAME: some checks of the patched top, into $(ECO_BUILD)/NAME
eco_signoff_only = status=0; signoff run signoff/tdu_track_hold.toml --only $(1) -j $(2) \
  --out $(ECO_BUILD)/$(3) > $(ECO_BUILD)/$(3).log 2>&1 || status=$$?; \
  cat $(ECO_BUILD)/$(3).log; exit $$status

check-function-eco: $(ECO_SRC)/READY
	@mkdir -p $(ECO_BUILD)
	@$(call eco_signoff_only,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(FUNCTION_CORES),signoff_ci)

# The planted faults of the hold logic ([[fault]] in signoff/tdu_track_hold.toml), each of
# which the bench's run hold must catch. Each fault runs the whole bench on its own copy.
FAULT_CORES ?= 14

check-faults-eco: $(ECO_SRC)/READY
	@mkdir -p $(ECO_BUILD)
	@$(call eco_signoff_only,faults,$(FAULT_CORES),signoff_faults)

# Four-state simulation of the patched RTL, and its damaged copy. The damaged
# run must fail on eq_valid, so that a copy that does not compile is not taken
# for a rejection.
ECO_FOURSTATE := DESIGN=designs/tdu_track_hold.json FOURSTATE_DIR=$(ECO_BUILD)/fourstate
ECO_DAMAGE ?= tests/cases/fourstate_bad.sed

fourstate-eco: $(ECO_SRC)/READY
	$(ECO_FOURSTATE) tests/fourstate/run.sh
	@if $(ECO_FOURSTATE) DAMAGE=$(ECO_DAMAGE) tests/fourstate/run.sh \
	  > $(ECO_BUILD)/fourstate/bad.log 2>&1; then \
	  echo "$(ECO_NAME): the damaged RTL passed the four-state check"; exit 1; fi
	@grep -q "^FAIL .*eq_valid" $(ECO_BUILD)/fourstate/bad.log \
	  || { tail -n 5 $(ECO_BUILD)/fourstate/bad.log; echo "$(ECO_NAME): the damaged RTL failed for another reason"; exit 1; }
	@echo "four-state: damaged patched RTL rejected"
