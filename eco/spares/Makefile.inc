# Release 1.2 base: spare-cell islands in the top's base layers

SP_NAME := spares
SP_DIR := eco/$(SP_NAME)
SP_BUILD := build/$(SP_NAME)
SP_START := $(ECO_BUILD)/final.odb
SP_THREADS ?= $(TOP_THREADS)

# Run one stage of a release layout: NAME, BUILD folder, environment, script
define release_stage
	@echo "$(1): $(4)"
	@mkdir -p $(2)/reports
	@$(3) BUILD_DIR=$(2) VIEW_DIR=$(TOP_VIEW_DIR) \
	  openroad -no_init -threads $(SP_THREADS) -exit $(5) > $(2)/$(4).log 2>&1 \
	  || { tail -n 20 $(2)/$(4).log; echo "$(1): $(4) failed, see $(2)/$(4).log"; exit 1; }
	@grep -h -E '^(start cells|registers|added [0-9]+ cells|tie nets|reach|metal2|new cells|nets to route|change|spare|scan:|cleared|antenna violations|router violations|setup|slew|wrote .*(odb|def|v|spef))' \
	  $(2)/$(4).log || true
endef

# GDS and picture of a release layout: NAME, BUILD folder
define release_gds
	@echo "$(1): GDS"
	@klayout -b -rd def_file=$(2)/final.def -rd gds=$(2)/final.gds -rd macros="$(TOP_MACROS)" \
	  -rd partition_lef=$(TOP_VIEW_DIR)/tdu_rx.lef -rd partition_gds="$(TOP_RX_GDS)" \
	  -r flow/tdu/gds.py > $(2)/gds.log 2>&1 || { tail -n 20 $(2)/gds.log; exit 1; }
	@grep -E '^(merged|wrote|cells)' $(2)/gds.log
endef

define release_picture
	@echo "$(1): final picture"
	@klayout -b -rd def_file=$(2)/final.def -rd image=$(2)/final.png -rd macros="$(TOP_MACROS)" \
	  -rd partition=$(TOP_VIEW_DIR)/tdu_rx.lef -r flow/tdu/picture.py > $(2)/final_picture.log 2>&1
	@echo "wrote $(2)/final.png"
endef

.PHONY: spares-top final-spares signoff-spares own-checks-spares scan-shift-spares scan-shift-spares-bad

spares-top: $(SP_BUILD)/routed.odb
final-spares: $(SP_BUILD)/final.gds

# Metal2 of the start's routes, which the islands keep clear of
$(SP_BUILD)/metal2.txt: $(SP_START) $(call stamped,$(SP_DIR)/metal2_shapes.py)
	@mkdir -p $(SP_BUILD)
	@python3 $(SP_DIR)/metal2_shapes.py --def $(ECO_BUILD)/final.def --out $@

$(SP_BUILD)/routed.odb: $(SP_START) $(SP_BUILD)/metal2.txt $(call stamped,$(SP_DIR)/spares.tcl flow/lib/eco_route.tcl $(TOP_FLOW))
	$(call release_stage,$(SP_NAME),$(SP_BUILD),START_DB=$(SP_START) METAL2_SHAPES=$(SP_BUILD)/metal2.txt,spares,$(SP_DIR)/spares.tcl)

$(SP_BUILD)/eco_slow.spef: $(SP_BUILD)/routed.odb $(call stamped,flow/tdu/extract.tcl $(ECO_FLOW))
	$(call release_stage,$(SP_NAME),$(SP_BUILD),ROUTED_DB=$(SP_BUILD)/routed.odb,extract,flow/tdu/extract.tcl)

$(SP_BUILD)/reports/routed_slack.txt: $(SP_BUILD)/eco_slow.spef $(call stamped,$(ECO_DIR)/timing.tcl)
	$(call release_stage,$(SP_NAME),$(SP_BUILD),ROUTED_DB=$(SP_BUILD)/routed.odb TAG=routed,timing,$(ECO_DIR)/timing.tcl)

$(SP_BUILD)/final.odb: $(SP_BUILD)/reports/routed_slack.txt $(call stamped,$(ECO_DIR)/finish.tcl flow/tdu/outputs.tcl $(ECO_FLOW))
	$(call release_stage,$(SP_NAME),$(SP_BUILD),,finish,$(ECO_DIR)/finish.tcl)

$(SP_BUILD)/final.gds: $(SP_BUILD)/final.odb $(call stamped,$(TOP_RX_GDS) flow/tdu/gds.py)
	$(call release_gds,$(SP_NAME),$(SP_BUILD))

$(SP_BUILD)/final.png: $(SP_BUILD)/final.odb $(call stamped,flow/tdu/picture.py flow/lib/layout_picture.py)
	$(call release_picture,$(SP_NAME),$(SP_BUILD))

# the spares' top with every spare cell marked
$(SP_BUILD)/spares.png: $(SP_BUILD)/final.odb $(call stamped,flow/tdu/spares_picture.py flow/lib/layout_picture.py)
	@echo "$(SP_NAME): picture of the spare cells"
	@klayout -b -rd def_file=$(SP_BUILD)/final.def -rd image=$@ -rd macros="$(TOP_MACROS)" \
	  -rd partition=$(TOP_VIEW_DIR)/tdu_rx.lef -r flow/tdu/spares_picture.py > $(SP_BUILD)/spares_picture.log 2>&1 \
	  || { tail -n 5 $(SP_BUILD)/spares_picture.log; exit 1; }
	@tail -n 1 $(SP_BUILD)/spares_picture.log

# every sign-off check of the spares' top
signoff-spares: $(SP_BUILD)/final.gds $(ECO_BUILD)/synth.v
	signoff run signoff/tdu_spares.toml -D views=$(TOP_VIEW_DIR) --out $(SP_BUILD)/signoff_full -j 5

# own checks and scan shift of the spares' top, each in folders of its own
SP_CHECKS := CHECK_OUT=$(SP_BUILD)/checks CHECK_BAD=$(SP_BUILD)/checks/bad \
  CHECK_TOP_SIGNOFF=$(SP_BUILD)/signoff_full CHECK_TOP_DB=$(SP_BUILD)/final.odb CHECK_TOP_LAYOUT=$(SP_BUILD)/final.gds

own-checks-spares:
	@$(MAKE) --no-print-directory own-checks $(SP_CHECKS)

scan-shift-spares: $(SP_BUILD)/final.odb
	@$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_NETLIST=$(SP_BUILD)/final.v SCAN_OUT=$(SCAN_BUILD)/$(SP_NAME)

# The scan trace must count a clocked spare flop as a register on no chain
SP_SCAN_BAD := tests/cases/scan_spare_bad.sed

scan-shift-spares-bad: $(SP_BUILD)/final.odb $(SCAN_TEST) $(SP_SCAN_BAD)
	@mkdir -p $(SCAN_BUILD)
	@echo "scan: spares' top damaged by $(SP_SCAN_BAD), expected to fail"
	@if LEVEL=tdu RX_NETLIST=$(SCAN_RX_NETLIST) TOP_NETLIST=$(SP_BUILD)/final.v OUT=$(SCAN_BUILD)/spares_bad \
	  DAMAGE=$(SP_SCAN_BAD) tests/scan/run.sh > $(SCAN_BUILD)/spares_bad.log 2>&1; then \
	  echo "the damaged netlist passed"; exit 1; fi
	@grep -E '^(FAIL|SCAN)' $(SCAN_BUILD)/spares_bad.log
	@grep -q '^FAIL tdu: .*on no chain, spare_0_sdfrbpq_1' $(SCAN_BUILD)/spares_bad.log \
	  || { echo "missed the clocked spare"; exit 1; }
	@echo "scan: clocked spare rejected"
