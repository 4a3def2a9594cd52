# Release 1.4: the memories' pins change only at clk edges when rst_n falls, and the register port
# takes no transfer from the fall of rst_n until the clk half is free; a new layout of the top with
# the partition of release 1.3

RS_NAME := reset_safe
RS_DIR := eco/$(RS_NAME)
RS_BUILD := build/$(RS_NAME)
RS_SRC := $(RS_BUILD)/src
RS_PATCHES := $(RP_PATCHES) $(RS_DIR)/rtl.patch $(RS_DIR)/tb.patch
RS_DESIGN := designs/tdu_reset_safe.json

.PHONY: reset-safe-sources

reset-safe-sources: $(RS_SRC)/READY

# Apply the patches of releases 1.1, 1.2 and 1.3, then this one's, to a copy of rtl/ and tb/
$(RS_SRC)/READY: $(call stamped,$(wildcard rtl/*.sv tb/*.sv) $(wildcard $(RS_PATCHES)))
	@echo "$(RS_NAME): patching a copy of rtl/ and tb/"
	@rm -rf $(RS_SRC)
	@mkdir -p $(RS_SRC)
	@cp -r rtl tb $(RS_SRC)/
	@for patch in $(RS_PATCHES); do \
	  test -f $$patch || { echo "$(RS_NAME): missing $$patch"; exit 1; }; \
	  patch -s -p1 -d $(RS_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "$(RS_NAME): $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# A new layout of the top: release 1.0's top flow on the patched RTL, with the partition of release 1.3
RS_TOP := TOP_BUILD=$(RS_BUILD) TOP_DESIGN=$(RS_DESIGN) RX_FINAL_VIEWS=$(LP_VIEWS) TOP_RX_GDS=$(LP_BUILD)/final.gds \
  TOP_RX_VIEWS=final

.PHONY: synth-reset-safe place-reset-safe final-reset-safe signoff-reset-safe early-reset-safe \
        own-checks-reset-safe own-checks-bad-reset-safe views-reset-safe tables-reset-safe scan-shift-reset-safe

synth-reset-safe: $(RS_SRC)/READY
	@$(MAKE) --no-print-directory $(RS_TOP) $(RS_BUILD)/synth.v

place-reset-safe: $(RS_SRC)/READY $(LP_VIEWS)/READY
	@$(MAKE) --no-print-directory $(RS_TOP) $(RS_BUILD)/place.odb

final-reset-safe: $(RS_SRC)/READY $(LP_VIEWS)/READY
	@$(MAKE) --no-print-directory $(RS_TOP) $(RS_FINAL)/final.gds $(RS_FINAL)/final.png $(RS_FINAL)/spares.png

# Spare-cell islands go into the routed top with release 1.2's script, so that the new base layers
# keep them, and the last slew misses on the extracted wires are mended by resizing their drivers.
# These rules run inside the call above, which names the partition's views.
RS_SPARES := $(RS_BUILD)/spares
RS_FINAL := $(RS_BUILD)/final

# These stages read the new partition's views and GDS in every call, not the ones that
# TOP_VIEW_DIR and TOP_RX_GDS give outside the top flow's call.
$(RS_SPARES)/% $(RS_FINAL)/%: TOP_VIEW_DIR := $(LP_VIEWS)
$(RS_SPARES)/% $(RS_FINAL)/%: TOP_RX_GDS := $(LP_BUILD)/final.gds

$(RS_SPARES)/metal2.txt: $(RS_BUILD)/final.odb $(call stamped,$(SP_DIR)/metal2_shapes.py)
	@mkdir -p $(RS_SPARES)
	@python3 $(SP_DIR)/metal2_shapes.py --def $(RS_BUILD)/final.def --out $@

$(RS_SPARES)/routed.odb: $(RS_BUILD)/final.odb $(RS_SPARES)/metal2.txt \
  $(call stamped,$(SP_DIR)/spares.tcl flow/lib/eco_route.tcl $(TOP_FLOW))
	$(call release_stage,$(RS_NAME),$(RS_SPARES),START_DB=$(RS_BUILD)/final.odb METAL2_SHAPES=$(RS_SPARES)/metal2.txt,spares,$(SP_DIR)/spares.tcl)

$(RS_SPARES)/eco_slow.spef: $(RS_SPARES)/routed.odb $(call stamped,flow/tdu/extract.tcl $(ECO_FLOW))
	$(call release_stage,$(RS_NAME),$(RS_SPARES),ROUTED_DB=$(RS_SPARES)/routed.odb,extract,flow/tdu/extract.tcl)

$(RS_FINAL)/routed.odb: $(RS_SPARES)/eco_slow.spef $(call stamped,$(RS_DIR)/slew.tcl flow/lib/eco_netlist.tcl $(ECO_FLOW))
	$(call release_stage,$(RS_NAME),$(RS_FINAL),START_DB=$(RS_SPARES)/routed.odb START_DIR=$(RS_SPARES),slew,$(RS_DIR)/slew.tcl)

$(RS_FINAL)/eco_slow.spef: $(RS_FINAL)/routed.odb $(call stamped,flow/tdu/extract.tcl $(ECO_FLOW))
	$(call release_stage,$(RS_NAME),$(RS_FINAL),ROUTED_DB=$(RS_FINAL)/routed.odb,extract,flow/tdu/extract.tcl)

$(RS_FINAL)/reports/routed_slack.txt: $(RS_FINAL)/eco_slow.spef $(call stamped,$(ECO_DIR)/timing.tcl)
	$(call release_stage,$(RS_NAME),$(RS_FINAL),ROUTED_DB=$(RS_FINAL)/routed.odb TAG=routed,timing,$(ECO_DIR)/timing.tcl)

$(RS_FINAL)/final.odb: $(RS_FINAL)/reports/routed_slack.txt $(call stamped,$(ECO_DIR)/finish.tcl flow/tdu/outputs.tcl $(ECO_FLOW))
	$(call release_stage,$(RS_NAME),$(RS_FINAL),,finish,$(ECO_DIR)/finish.tcl)

$(RS_FINAL)/final.gds: $(RS_FINAL)/final.odb $(call stamped,$(LP_BUILD)/final.gds flow/tdu/gds.py)
	$(call release_gds,$(RS_NAME),$(RS_FINAL))

$(RS_FINAL)/final.png: $(RS_FINAL)/final.odb $(call stamped,flow/tdu/picture.py flow/lib/layout_picture.py)
	$(call release_picture,$(RS_NAME),$(RS_FINAL))

$(RS_FINAL)/spares.png: $(RS_FINAL)/final.odb $(call stamped,flow/tdu/spares_picture.py flow/lib/layout_picture.py)
	@echo "$(RS_NAME): picture of the spare cells"
	@klayout -b -rd def_file=$(RS_FINAL)/final.def -rd image=$@ -rd macros="$(TOP_MACROS)" \
	  -rd partition=$(TOP_VIEW_DIR)/tdu_rx.lef -r flow/tdu/spares_picture.py > $(RS_FINAL)/spares_picture.log 2>&1 \
	  || { tail -n 5 $(RS_FINAL)/spares_picture.log; exit 1; }
	@tail -n 1 $(RS_FINAL)/spares_picture.log

# every sign-off check of release 1.4's top; its frozen check starts from release 1.0's floorplan
signoff-reset-safe: final-reset-safe $(TOP_BUILD)/floorplan.odb
	signoff run signoff/tdu_reset_safe.toml -D views=$(LP_VIEWS) --out $(RS_BUILD)/signoff_full -j 5

# Constraints before routing, on the patched netlist. Without the partition's final views, views are
# written from its placed database, as for release 1.0's top.
RS_EARLY_VIEWS = $(if $(wildcard $(LP_VIEWS)/READY),$(LP_VIEWS),$(RS_BUILD)/views)

early-reset-safe: $(RS_SRC)/READY place-rx-lp
	@$(MAKE) --no-print-directory TOP_BUILD=$(RS_BUILD) TOP_DESIGN=$(RS_DESIGN) RX_FINAL_VIEWS=$(LP_VIEWS) \
	  RX_VIEW_DB=$(LP_BUILD)/place.odb $(RS_BUILD)/synth.v views-top
	signoff run signoff/tdu_reset_safe.toml -D views=$(RS_EARLY_VIEWS) --early $(RS_BUILD)/synth.v --out $(RS_BUILD)/early

# own checks, views, tables and scan shift of the assembled release 1.4 block
RS_CHECKS := CHECK_OUT=$(RS_BUILD)/checks CHECK_BAD=$(RS_BUILD)/checks/bad \
  CHECK_TOP_SIGNOFF=$(RS_BUILD)/signoff_full CHECK_TOP_DB=$(RS_FINAL)/final.odb \
  CHECK_TOP_LAYOUT=$(RS_FINAL)/final.gds CHECK_RX_SIGNOFF=$(LP_BUILD)/signoff_full CHECK_RX_DB=$(LP_BUILD)/final.odb
RS_TABLES_OUT ?= doc/block_tables_1_5.rst

own-checks-reset-safe:
	@$(MAKE) --no-print-directory own-checks $(RS_CHECKS)

own-checks-bad-reset-safe:
	@$(MAKE) --no-print-directory own-checks-bad $(RS_CHECKS)

views-reset-safe: $(RS_FINAL)/final.gds
	@$(MAKE) --no-print-directory views-check VIEWS_TOP_BUILD=$(RS_FINAL) VIEWS_RX_BUILD=$(LP_BUILD) \
	  VIEWS_OUT=$(RS_BUILD)/views

tables-reset-safe:
	@test -n "$(TABLES_RUN)" || { echo "tables: name the run that made the data, TABLES_RUN=<run>"; exit 1; }
	python3 tests/tables/block_tables.py --run $(TABLES_RUN) --checks $(RS_BUILD)/checks \
	  --top-signoff $(RS_BUILD)/signoff_full --rx-signoff $(LP_BUILD)/signoff_full --out $(RS_TABLES_OUT) \
	  --release 1.5 --command "make tables-reset-safe TABLES_RUN=<run>"

scan-shift-reset-safe: $(LP_BUILD)/final.odb $(RS_FINAL)/final.odb
	@$(MAKE) --no-print-directory scan-shift-top SCAN_RX_NETLIST=$(LP_BUILD)/final.v \
	  SCAN_TOP_NETLIST=$(RS_FINAL)/final.v SCAN_OUT=$(SCAN_BUILD)/tdu_reset_safe

# function checks of the patched top, without layout
.PHONY: check-function-reset-safe check-faults-reset-safe fourstate-reset-safe

# signoff run CHECKS CORES NAME: some checks of release 1.4, into $(RS_BUILD)/NAME
rs_signoff_only = status=0; signoff run signoff/tdu_reset_safe.toml -D views=$(LP_VIEWS) --only $(1) -j $(2) \
  --out $(RS_BUILD)/$(3) > $(RS_BUILD)/$(3).log 2>&1 || status=$$?; \
  cat $(RS_BUILD)/$(3).log; exit $$status

check-function-reset-safe: $(RS_SRC)/READY
	@mkdir -p $(RS_BUILD)
	@$(call rs_signoff_only,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(FUNCTION_CORES),signoff_ci)

# the planted faults of the hold logic ([[fault]] in signoff/tdu_reset_safe.toml)
check-faults-reset-safe: $(RS_SRC)/READY
	@mkdir -p $(RS_BUILD)
	@$(call rs_signoff_only,faults,$(FAULT_CORES),signoff_faults)

# Four-state simulation of the patched RTL with every gate enable checked, and a damaged copy
RS_FOURSTATE := DESIGN=$(RS_DESIGN) FOURSTATE_DIR=$(RS_BUILD)/fourstate GATE_CHECK=1

fourstate-reset-safe: $(RS_SRC)/READY
	$(RS_FOURSTATE) tests/fourstate/run.sh
	@if $(RS_FOURSTATE) DAMAGE=$(ECO_DAMAGE) tests/fourstate/run.sh > $(RS_BUILD)/fourstate/bad.log 2>&1; then \
	  echo "$(RS_NAME): the damaged RTL passed the four-state check"; exit 1; fi
	@grep -q "^FAIL .*eq_valid" $(RS_BUILD)/fourstate/bad.log \
	  || { tail -n 5 $(RS_BUILD)/fourstate/bad.log; echo "$(RS_NAME): the damaged RTL failed for another reason"; exit 1; }
	@echo "four-state: damaged patched RTL rejected"
