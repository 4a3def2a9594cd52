# Release 1.2: the solve takes the hold bits in its first cycle, a metal-only change on the spares' top

HS_NAME := hold_sync
HS_DIR := eco/$(HS_NAME)
HS_BUILD := build/$(HS_NAME)
HS_SRC := $(HS_BUILD)/src
HS_PATCHES := $(ECO_PATCHES) $(HS_DIR)/rtl.patch $(HS_DIR)/tb.patch

.PHONY: hold-sync-sources synth-hold-sync

hold-sync-sources: $(HS_SRC)/READY
synth-hold-sync: $(HS_BUILD)/synth.v

# Apply release 1.1's patches and then release 1.2's to a copy of the released RTL and testbench
$(HS_SRC)/READY: $(call stamped,$(wildcard rtl/*.sv tb/*.sv) $(wildcard $(HS_PATCHES)))
	@echo "$(HS_NAME): patching a copy of rtl/ and tb/"
	@rm -rf $(HS_SRC)
	@mkdir -p $(HS_SRC)
	@cp -r rtl tb $(HS_SRC)/
	@for patch in $(HS_PATCHES); do \
	  test -f $$patch || { echo "$(HS_NAME): missing $$patch"; exit 1; }; \
	  patch -s -p1 -d $(HS_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "$(HS_NAME): $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Synthesize the patched top as the released one, with the partition again a black box
HS_RTL = $(patsubst rtl/%,$(HS_SRC)/rtl/%,$(TOP_RTL))

$(HS_BUILD)/synth.v: $(HS_SRC)/READY $(call stamped,$(TOP_DESIGN) flow/synth/synth.tcl flow/synth/abc.script)
	@mkdir -p $(HS_BUILD)/reports
	@echo "$(HS_NAME): synthesis"
	@TOP=tdu OUT_DIR=$(HS_BUILD) PERIOD_PS=8333 MACROS="$(TOP_MACROS) $(RX_MACROS)" \
	  RTL_FILES="--blackboxed-module tdu_rx $(HS_RTL)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(HS_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(HS_BUILD)/synth.log; exit 1; }
	@python3 flow/synth/cell_count.py $(HS_BUILD)/synth_stat.txt | tee $(HS_BUILD)/reports/synth_cells.txt

# function checks of the patched top, without layout
.PHONY: check-function-hold-sync check-faults-hold-sync fourstate-hold-sync

# signoff run CHECKS CORES NAME: some checks of release 1.2, into $(HS_BUILD)/NAME
hs_signoff_only = status=0; signoff run signoff/tdu_hold_sync.toml --only $(1) -j $(2) \
  --out $(HS_BUILD)/$(3) > $(HS_BUILD)/$(3).log 2>&1 || status=$$?; \
  cat $(HS_BUILD)/$(3).log; exit $$status

check-function-hold-sync: $(HS_SRC)/READY
	@mkdir -p $(HS_BUILD)
	@$(call hs_signoff_only,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(FUNCTION_CORES),signoff_ci)

# The planted faults of the taken hold bits ([[fault]] in signoff/tdu_hold_sync.toml)
check-faults-hold-sync: $(HS_SRC)/READY
	@mkdir -p $(HS_BUILD)
	@$(call hs_signoff_only,faults,$(FAULT_CORES),signoff_faults)

# Four-state simulation of the patched RTL, and its damaged copy
HS_FOURSTATE := DESIGN=designs/tdu_hold_sync.json FOURSTATE_DIR=$(HS_BUILD)/fourstate

fourstate-hold-sync: $(HS_SRC)/READY
	$(HS_FOURSTATE) tests/fourstate/run.sh
	@if $(HS_FOURSTATE) DAMAGE=$(ECO_DAMAGE) tests/fourstate/run.sh \
	  > $(HS_BUILD)/fourstate/bad.log 2>&1; then \
	  echo "$(HS_NAME): the damaged RTL passed the four-state check"; exit 1; fi
	@grep -q "^FAIL .*eq_valid" $(HS_BUILD)/fourstate/bad.log \
	  || { tail -n 5 $(HS_BUILD)/fourstate/bad.log; echo "$(HS_NAME): the damaged RTL failed for another reason"; exit 1; }
	@echo "four-state: damaged patched RTL rejected"

# metal-only change on the spares' top
.PHONY: metal-top final-hold-sync signoff-hold-sync own-checks-hold-sync scan-shift-hold-sync \
        views-hold-sync tables-hold-sync

HS_START := $(SP_BUILD)/final.odb

metal-top: $(HS_BUILD)/routed.odb
final-hold-sync: $(HS_BUILD)/final.gds

$(HS_BUILD)/routed.odb: $(HS_START) $(call stamped,$(HS_DIR)/metal.tcl flow/lib/eco_route.tcl flow/lib/eco_netlist.tcl $(TOP_FLOW))
	$(call release_stage,$(HS_NAME),$(HS_BUILD),START_DB=$(HS_START),metal,$(HS_DIR)/metal.tcl)

$(HS_BUILD)/eco_slow.spef: $(HS_BUILD)/routed.odb $(call stamped,flow/tdu/extract.tcl $(ECO_FLOW))
	$(call release_stage,$(HS_NAME),$(HS_BUILD),ROUTED_DB=$(HS_BUILD)/routed.odb,extract,flow/tdu/extract.tcl)

$(HS_BUILD)/reports/routed_slack.txt: $(HS_BUILD)/eco_slow.spef $(call stamped,$(ECO_DIR)/timing.tcl)
	$(call release_stage,$(HS_NAME),$(HS_BUILD),ROUTED_DB=$(HS_BUILD)/routed.odb TAG=routed,timing,$(ECO_DIR)/timing.tcl)

$(HS_BUILD)/final.odb: $(HS_BUILD)/reports/routed_slack.txt $(call stamped,$(ECO_DIR)/finish.tcl flow/tdu/outputs.tcl $(ECO_FLOW))
	$(call release_stage,$(HS_NAME),$(HS_BUILD),,finish,$(ECO_DIR)/finish.tcl)

$(HS_BUILD)/final.gds: $(HS_BUILD)/final.odb $(call stamped,$(TOP_RX_GDS) flow/tdu/gds.py)
	$(call release_gds,$(HS_NAME),$(HS_BUILD))

$(HS_BUILD)/final.png: $(HS_BUILD)/final.odb $(call stamped,flow/tdu/picture.py flow/lib/layout_picture.py)
	$(call release_picture,$(HS_NAME),$(HS_BUILD))

# every sign-off check of release 1.2
signoff-hold-sync: $(HS_BUILD)/final.gds $(HS_BUILD)/synth.v
	signoff run signoff/tdu_hold_sync.toml -D views=$(TOP_VIEW_DIR) --out $(HS_BUILD)/signoff_full -j 5

# own checks, scan shift, views and tables of release 1.2, each in folders of its own
HS_CHECKS := CHECK_OUT=$(HS_BUILD)/checks CHECK_BAD=$(HS_BUILD)/checks/bad \
  CHECK_TOP_SIGNOFF=$(HS_BUILD)/signoff_full CHECK_TOP_DB=$(HS_BUILD)/final.odb CHECK_TOP_LAYOUT=$(HS_BUILD)/final.gds

own-checks-hold-sync:
	@$(MAKE) --no-print-directory own-checks $(HS_CHECKS)

scan-shift-hold-sync: $(HS_BUILD)/final.odb
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(HS_BUILD)/final.v SCAN_OUT=$(SCAN_BUILD)/$(HS_NAME)

views-hold-sync: $(HS_BUILD)/final.gds
	@$(MAKE) --no-print-directory views-check VIEWS_TOP_BUILD=$(HS_BUILD) VIEWS_OUT=$(HS_BUILD)/views

HS_TABLES_OUT ?= doc/block_tables_1_2.rst

tables-hold-sync:
	@test -n "$(TABLES_RUN)" || { echo "tables: name the run that made the data, TABLES_RUN=<run>"; exit 1; }
	python3 tests/tables/block_tables.py --run $(TABLES_RUN) --checks $(HS_BUILD)/checks \
	  --top-signoff $(HS_BUILD)/signoff_full --rx-signoff $(TABLES_RX_SIGNOFF) --out $(HS_TABLES_OUT) \
	  --release 1.2 --command "make tables-hold-sync TABLES_RUN=<run>"
