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
