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
