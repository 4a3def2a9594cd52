# Release 1.3: the receive partition at lower power, with the same function, outline and pins

RP_NAME := rx_power
RP_DIR := eco/$(RP_NAME)
RP_BUILD := build/$(RP_NAME)
RP_SRC := $(RP_BUILD)/src
RP_PATCHES := $(HS_PATCHES) $(RP_DIR)/rtl.patch

# the new partition layout
LP_BUILD := build/tdu_rx_lp
LP_VIEWS := $(LP_BUILD)/views
LP_DESIGN := designs/tdu_rx_lp.json
LP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN))

.PHONY: rx-power-sources synth-rx-lp floorplan-rx-lp place-rx-lp cts-rx-lp global-route-rx-lp \
        route-rx-lp final-rx-lp signoff-rx-lp

rx-power-sources: $(RP_SRC)/READY
synth-rx-lp: $(LP_BUILD)/synth.v
floorplan-rx-lp: $(LP_BUILD)/floorplan.odb
place-rx-lp: $(LP_BUILD)/place.odb
cts-rx-lp: $(LP_BUILD)/cts.odb
global-route-rx-lp: $(LP_BUILD)/global_route.odb
route-rx-lp: $(LP_BUILD)/route.odb
final-rx-lp: $(LP_VIEWS)/READY

# Apply the patches of releases 1.1 and 1.2, then the power change, to a copy of rtl/ and tb/
$(RP_SRC)/READY: $(call stamped,$(wildcard rtl/*.sv tb/*.sv) $(wildcard $(RP_PATCHES)))
	@echo "$(RP_NAME): patching a copy of rtl/ and tb/"
	@rm -rf $(RP_SRC)
	@mkdir -p $(RP_SRC)
	@cp -r rtl tb $(RP_SRC)/
	@for patch in $(RP_PATCHES); do \
	  test -f $$patch || { echo "$(RP_NAME): missing $$patch"; exit 1; }; \
	  patch -s -p1 -d $(RP_SRC) --no-backup-if-mismatch < $$patch \
	    || { echo "$(RP_NAME): $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# run one stage of the partition flow on the new layout, with the script given and any settings
define lp_stage
	@echo "tdu_rx_lp: $(notdir $(1))"
	@$(2) BUILD_DIR=$(LP_BUILD) $(OPENROAD) $(1).tcl > $(LP_BUILD)/$(notdir $(1)).log 2>&1 \
	  || { tail -n 20 $(LP_BUILD)/$(notdir $(1)).log; echo "tdu_rx_lp: $(1) failed, see $(LP_BUILD)/$(notdir $(1)).log"; exit 1; }
	@grep -h -E '^(wns|tns|hold|chain|check_setup|[0-9]+ macros|supplies|utilization|slow |fast |typ |overflow|antenna|router|clock |wrote .*(odb|gds|lib|lef|spef|v))' \
	  $(LP_BUILD)/$(notdir $(1)).log || true
endef

# Synthesize the patched partition as the released one
$(LP_BUILD)/synth.v: $(RP_SRC)/READY $(call stamped,$(LP_DESIGN) flow/synth/synth.tcl flow/synth/abc.script)
	@mkdir -p $(LP_BUILD)/reports
	@echo "tdu_rx_lp: synthesis"
	@TOP=tdu_rx OUT_DIR=$(LP_BUILD) PERIOD_PS=8333 MACROS="$(RX_MACROS)" RTL_FILES="$(LP_RTL)" \
	  $(YOSYS) -c flow/synth/synth.tcl > $(LP_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(LP_BUILD)/synth.log; exit 1; }
	@python3 flow/synth/cell_count.py $(LP_BUILD)/synth_stat.txt | tee $(LP_BUILD)/reports/synth_cells.txt

# The stages up to placement and after the tree are release 1.0's scripts. The tree has its own.
# The core is release 1.0's, so that the outline and the pins stay as the top placed them.
LP_CORE_SIZE := 1007.04 1005.48

$(LP_BUILD)/floorplan.odb: $(LP_BUILD)/synth.v $(call stamped,flow/tdu_rx/floorplan.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/floorplan,CORE_SIZE="$(LP_CORE_SIZE)")

$(LP_BUILD)/pdn.odb: $(LP_BUILD)/floorplan.odb $(call stamped,flow/tdu_rx/pdn.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/pdn)

$(LP_BUILD)/global_place.odb: $(LP_BUILD)/pdn.odb $(call stamped,flow/tdu_rx/global_place.tcl flow/lib/scan.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/global_place)

$(LP_BUILD)/place.odb: $(LP_BUILD)/global_place.odb $(call stamped,flow/tdu_rx/place.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/place)

$(LP_BUILD)/cts.odb: $(LP_BUILD)/place.odb $(call stamped,flow/tdu_rx_lp/cts.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx_lp/cts)

$(LP_BUILD)/global_route.odb: $(LP_BUILD)/cts.odb $(call stamped,flow/tdu_rx/global_route.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/global_route)

$(LP_BUILD)/route.odb: $(LP_BUILD)/global_route.odb $(call stamped,flow/tdu_rx/route.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/route)

$(LP_BUILD)/route.spef: $(LP_BUILD)/route.odb $(call stamped,flow/tdu_rx/extract.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/extract)

$(LP_BUILD)/eco.odb: $(LP_BUILD)/route.odb $(LP_BUILD)/route.spef $(call stamped,flow/tdu_rx/eco.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/eco)

$(LP_BUILD)/final.odb: $(LP_BUILD)/eco.odb $(call stamped,flow/tdu_rx/final.tcl $(RX_FLOW))
	$(call lp_stage,flow/tdu_rx/final)

# GDS from the final DEF, as for release 1.0
$(LP_BUILD)/final.gds: $(LP_BUILD)/final.odb
	@echo "tdu_rx_lp: gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(RX_PLATFORM)/sg13g2.lyt \
	  --output $(LP_BUILD)/klayout.lyt --reference-dir $(LP_BUILD) --lef-files $(RX_LEFS) \
	  --map-files $(RX_PLATFORM)/sg13g2.map
	@GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_16x2_.*' \
	  klayout -zz -rd design_name=tdu_rx -rd in_def=$(LP_BUILD)/final.def -rd in_files="$(RX_GDS_CELLS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(LP_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LP_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(LP_BUILD)/gds.log; rm -f $@; exit 1; }
	@if grep -E '^\[ERROR\]|WARNING.*(not found|no via)' $(LP_BUILD)/gds.log; then rm -f $@; exit 1; fi
	@echo "wrote $@"

# views for the top, one corner a session
$(LP_VIEWS)/tdu_rx_%.lib: $(LP_BUILD)/final.odb $(call stamped,flow/tdu_rx/views.tcl $(RX_FLOW))
	@mkdir -p $(LP_VIEWS)
	@echo "tdu_rx_lp: views at $*"
	@CORNER=$* BUILD_DIR=$(LP_BUILD) $(OPENROAD) flow/tdu_rx/views.tcl > $(LP_BUILD)/views_$*.log 2>&1 \
	  || { tail -n 20 $(LP_BUILD)/views_$*.log; exit 1; }

$(LP_VIEWS)/tdu_rx.lef: $(LP_BUILD)/final.odb $(call stamped,flow/tdu_rx/abstract.tcl $(RX_FLOW))
	@mkdir -p $(LP_VIEWS)
	$(call lp_stage,flow/tdu_rx/abstract)

$(LP_VIEWS)/READY: $(LP_VIEWS)/tdu_rx.lef $(foreach corner,$(RX_CORNERS),$(LP_VIEWS)/tdu_rx_$(corner).lib) \
  $(LP_BUILD)/final.gds
	@date -u +%Y-%m-%dT%H:%M:%SZ > $@
	@echo "views ready in $(LP_VIEWS)"

# full sign-off run of the new partition
signoff-rx-lp: $(LP_VIEWS)/READY
	signoff run signoff/tdu_rx_lp.toml --out $(LP_BUILD)/signoff_full -j 5

$(LP_BUILD)/%.png: $(LP_BUILD)/%.odb $(call stamped,flow/lib/picture.tcl flow/lib/picture.py flow/lib/layout_picture.py)
	@echo "tdu_rx_lp: picture of $*"
	@BUILD_DIR=$(LP_BUILD) STAGE=$* MACROS="$(RX_MACROS)" $(OPENROAD) flow/lib/picture.tcl > $(LP_BUILD)/picture_$*.log 2>&1
	@klayout -b -rd layout=$(LP_BUILD)/$*.def -rd image=$@ -rd macros="$(RX_MACROS)" \
	  -r flow/lib/picture.py >> $(LP_BUILD)/picture_$*.log 2>&1
	@echo "wrote $@"

# Power by group and by unit, and idle clocking, from a partition's sign-off run
# (make power-breakdown-rx, or power-breakdown-rx-lp for the new layout)
.PHONY: power-breakdown-rx power-breakdown-rx-lp

power_breakdown = python3 flow/power/breakdown.py --instances $(1)/power/instances.tsv \
  --netlist $(1)/layout/final.v --activity $(1)/activity/activity.tcl --period-ns 8.333 --out $(2)

power-breakdown-rx:
	@$(call power_breakdown,$(RX_BUILD)/signoff_full,$(RX_BUILD)/power_breakdown.txt)

power-breakdown-rx-lp:
	@$(call power_breakdown,$(LP_BUILD)/signoff_full,$(LP_BUILD)/power_breakdown.txt)

# The release 1.3 top: layout B's database, with the new partition's GDS merged
LPT_NAME := tdu_lp
LPT_BUILD := build/$(LPT_NAME)

.PHONY: final-lp signoff-lp own-checks-lp views-lp tables-lp

final-lp: $(LPT_BUILD)/final.gds

$(LPT_BUILD)/final.odb: $(HS_BUILD)/final.odb
	@mkdir -p $(LPT_BUILD)
	@cp $(HS_BUILD)/final.odb $(HS_BUILD)/final.def $(HS_BUILD)/final.v $(LPT_BUILD)/
	@echo "$(LPT_NAME): layout B's database copied"

$(LPT_BUILD)/final.gds: $(LPT_BUILD)/final.odb $(LP_VIEWS)/READY $(call stamped,flow/tdu/gds.py)
	@echo "$(LPT_NAME): GDS"
	@klayout -b -rd def_file=$(LPT_BUILD)/final.def -rd gds=$@ -rd macros="$(TOP_MACROS)" \
	  -rd partition_lef=$(LP_VIEWS)/tdu_rx.lef -rd partition_gds="$(LP_BUILD)/final.gds" \
	  -r flow/tdu/gds.py > $(LPT_BUILD)/gds.log 2>&1 || { tail -n 20 $(LPT_BUILD)/gds.log; exit 1; }
	@grep -E '^(merged|wrote|cells)' $(LPT_BUILD)/gds.log

# every sign-off check of release 1.3's top
signoff-lp: $(LPT_BUILD)/final.gds $(HS_BUILD)/synth.v
	signoff run signoff/tdu_lp.toml -D views=$(LP_VIEWS) --out $(LPT_BUILD)/signoff_full -j 5

# own checks, views and tables of the assembled release 1.3 block
LPT_CHECKS := CHECK_OUT=$(LPT_BUILD)/checks CHECK_BAD=$(LPT_BUILD)/checks/bad \
  CHECK_TOP_SIGNOFF=$(LPT_BUILD)/signoff_full CHECK_TOP_DB=$(LPT_BUILD)/final.odb \
  CHECK_TOP_LAYOUT=$(LPT_BUILD)/final.gds CHECK_RX_SIGNOFF=$(LP_BUILD)/signoff_full CHECK_RX_DB=$(LP_BUILD)/final.odb

own-checks-lp:
	@$(MAKE) --no-print-directory own-checks $(LPT_CHECKS)

views-lp: $(LPT_BUILD)/final.gds
	@$(MAKE) --no-print-directory views-check VIEWS_TOP_BUILD=$(LPT_BUILD) VIEWS_RX_BUILD=$(LP_BUILD) \
	  VIEWS_OUT=$(LPT_BUILD)/views

# The new partition's abstract must equal release 1.0's, and a damaged copy must fail
.PHONY: check-abstract-rx-lp check-abstract-rx-lp-bad

check-abstract-rx-lp: $(LP_VIEWS)/tdu_rx.lef
	@python3 tests/abstract/compare.py $(RX_VIEWS)/tdu_rx.lef $(LP_VIEWS)/tdu_rx.lef

check-abstract-rx-lp-bad: $(LP_VIEWS)/tdu_rx.lef
	@echo "abstract: damaged by tests/cases/abstract_bad.sed, expected to fail"
	@sed -f tests/cases/abstract_bad.sed $(LP_VIEWS)/tdu_rx.lef > $(LP_BUILD)/abstract_bad.lef
	@if python3 tests/abstract/compare.py $(RX_VIEWS)/tdu_rx.lef $(LP_BUILD)/abstract_bad.lef \
	  > $(LP_BUILD)/abstract_bad.log 2>&1; then cat $(LP_BUILD)/abstract_bad.log; \
	  echo "abstract: the damaged abstract passed"; exit 1; fi
	@grep -q "pin VDD differs" $(LP_BUILD)/abstract_bad.log && grep -q "obstruction on Metal4 differs" $(LP_BUILD)/abstract_bad.log \
	  || { cat $(LP_BUILD)/abstract_bad.log; echo "abstract: the damage was not found"; exit 1; }
	@echo "abstract: damaged abstract rejected"

# Four-state simulation of the patched RTL with every gate enable checked, and two damaged copies
.PHONY: fourstate-rx-power
RP_FOURSTATE := DESIGN=designs/tdu_lp.json FOURSTATE_DIR=$(RP_BUILD)/fourstate GATE_CHECK=1
RP_GATE_DAMAGE := tests/cases/fourstate_gate_bad.sed

fourstate-rx-power: $(RP_SRC)/READY
	$(RP_FOURSTATE) tests/fourstate/run.sh
	@if $(RP_FOURSTATE) DAMAGE=$(ECO_DAMAGE) tests/fourstate/run.sh > $(RP_BUILD)/fourstate/bad.log 2>&1; then \
	  echo "$(RP_NAME): the damaged RTL passed the four-state check"; exit 1; fi
	@grep -q "^FAIL .*eq_valid" $(RP_BUILD)/fourstate/bad.log \
	  || { tail -n 5 $(RP_BUILD)/fourstate/bad.log; echo "$(RP_NAME): the damaged RTL failed for another reason"; exit 1; }
	@if $(RP_FOURSTATE) DAMAGE=$(RP_GATE_DAMAGE) tests/fourstate/run.sh > $(RP_BUILD)/fourstate/bad_gate.log 2>&1; then \
	  echo "$(RP_NAME): the RTL with an unknown gate enable passed the four-state check"; exit 1; fi
	@grep -q "^FAIL gate enables" $(RP_BUILD)/fourstate/bad_gate.log \
	  || { tail -n 5 $(RP_BUILD)/fourstate/bad_gate.log; echo "$(RP_NAME): the gate damage failed for another reason"; exit 1; }
	@echo "four-state: both damaged copies of the patched RTL rejected"

# block tables of release 1.3, and the partition's power before and after
.PHONY: power-tables-lp scan-shift-rx-lp scan-shift-lp
LPT_TABLES_OUT ?= doc/block_tables_1_3.rst
LP_POWER_TABLES_OUT ?= doc/rx_power_tables.rst

tables-lp:
	@test -n "$(TABLES_RUN)" || { echo "tables: name the run that made the data, TABLES_RUN=<run>"; exit 1; }
	python3 tests/tables/block_tables.py --run $(TABLES_RUN) --checks $(LPT_BUILD)/checks \
	  --top-signoff $(LPT_BUILD)/signoff_full --rx-signoff $(LP_BUILD)/signoff_full --out $(LPT_TABLES_OUT) \
	  --release 1.3 --command "make tables-lp TABLES_RUN=<run>"

power-tables-lp: power-breakdown-rx power-breakdown-rx-lp
	@test -n "$(TABLES_RUN)" || { echo "tables: name the run that made the data, TABLES_RUN=<run>"; exit 1; }
	python3 flow/power/power_tables.py --before $(RX_BUILD)/power_breakdown.txt \
	  --after $(LP_BUILD)/power_breakdown.txt --run $(TABLES_RUN) --out $(LP_POWER_TABLES_OUT) \
	  --command "make power-tables-lp TABLES_RUN=<run>"

# scan shift of the new partition's netlist, alone and in the release 1.3 top
scan-shift-rx-lp: $(LP_BUILD)/final.odb
	@$(MAKE) --no-print-directory scan-shift-rx SCAN_RX_NETLIST=$(LP_BUILD)/final.v SCAN_OUT=$(SCAN_BUILD)/tdu_rx_lp

scan-shift-lp: $(LP_BUILD)/final.odb $(LPT_BUILD)/final.odb
	@$(MAKE) --no-print-directory scan-shift-top SCAN_RX_NETLIST=$(LP_BUILD)/final.v \
	  SCAN_TOP_NETLIST=$(LPT_BUILD)/final.v SCAN_OUT=$(SCAN_BUILD)/tdu_lp

# CI: the new partition through placement and its early sign-off
.PHONY: early-rx-lp ci-flow-lp

early-rx-lp: $(LP_BUILD)/place.odb
	signoff run signoff/tdu_rx_lp.toml --early $< --out $(LP_BUILD)/signoff_early

ci-flow-lp: place-rx-lp early-rx-lp
