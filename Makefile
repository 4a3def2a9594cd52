# Marmoset-TDU build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -ec
export TMPDIR := /tmp

THREADS ?= 4
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys

.PHONY: all FORCE

all: place-rx

# Stages depend on content stamps of their sources, not on the sources' dates, so that a checkout
# laid anew over an existing build/ redoes only the stages whose inputs changed.
STAMP_DIR := build/stamps
stamped = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

FORCE:

# receive partition
include flow/tdu_rx/Makefile.inc

# top level
include flow/tdu/Makefile.inc

# own sign-off scripts and the scan shift simulation
include tests/Makefile.inc
include tests/scan/Makefile.inc

# hand-off views of both levels
include flow/views/Makefile.inc

# stricter antenna deck
include flow/antenna/Makefile.inc

# release 1.1 ECO on the released top
include eco/track_hold/Makefile.inc

# release 1.2: spare cells in the top's base layers, and a metal-only change on them
include eco/spares/Makefile.inc
include eco/hold_sync/Makefile.inc

# release 1.3: the receive partition at lower power
include eco/rx_power/Makefile.inc

# equivalence of the partition before and after the power change
include tests/equiv/Makefile.inc

# Rebuild both levels to GDS, run the sign-off command on each, then the project's own checks,
# and then the same for release 1.1, the ECO on the released top, and for release 1.2, its
# spares' base (A) and the metal-only change on it (B), and for release 1.3, the lower-power
# partition and B's top with its views. The 1.3 partition's layout runs beside the 1.0
# partition's, and both partitions' sign-off runs beside the top's flow, which needs only the
# partition's views. The 1.3 sign-off waits for the 1.0 partition, because its frozen check
# starts from that database. The later layouts run beside the top's sign-off. After that, the
# steps of each release run side by side, A's after release 1.0's. Every step runs even after a
# failure, so one run lists every miss.
.PHONY: signoff
SIGNOFF_STEPS := own-checks scan-shift fourstate views views-check views-check-bad tables
SIGNOFF_ECO_STEPS := signoff-eco own-checks-eco tables-eco scan-shift-eco fourstate-eco views-eco
SIGNOFF_SPARES_STEPS := signoff-spares own-checks-spares scan-shift-spares scan-shift-spares-bad
SIGNOFF_HOLD_SYNC_STEPS := signoff-hold-sync own-checks-hold-sync tables-hold-sync scan-shift-hold-sync \
  fourstate-hold-sync views-hold-sync
SIGNOFF_LAYOUTS := final-eco synth-eco final-spares $(SP_BUILD)/spares.png synth-hold-sync final-hold-sync \
  $(HS_BUILD)/final.png
SIGNOFF_RX_LP_STEPS := signoff-rx-lp scan-shift-rx-lp equiv-rx-power equiv-rx-power-bad fourstate-rx-power
SIGNOFF_LP_STEPS := final-lp signoff-lp own-checks-lp tables-lp power-tables-lp scan-shift-lp views-lp \
  check-abstract-rx-lp check-abstract-rx-lp-bad
SIGNOFF_THREADS := THREADS=5 TOP_THREADS=8
SIGNOFF_RUN ?= make_signoff
SIGNOFF_LOGS := build/signoff_logs

# Run make steps in order and append the failed ones to a file
define signoff_steps
	for step in $(1); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $(SIGNOFF_THREADS) TABLES_RUN=$(SIGNOFF_RUN) $$step || echo " $$step" >> $(2); \
	done
endef

signoff:
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/failed_*; failed=""; start=$$(date +%s); \
	echo "signoff: final-rx-lp beside final-rx, log in $(SIGNOFF_LOGS)"; \
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) final-rx-lp > $(SIGNOFF_LOGS)/final_rx_lp.log 2>&1 & rx_lp=$$!; \
	echo "signoff: final-rx"; $(MAKE) --no-print-directory $(SIGNOFF_THREADS) final-rx || failed="$$failed final-rx"; \
	wait $$rx_lp || failed="$$failed final-rx-lp"; cat $(SIGNOFF_LOGS)/final_rx_lp.log; \
	echo "signoff: signoff-rx and release 1.3's partition steps beside final-top"; \
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) signoff-rx > $(SIGNOFF_LOGS)/signoff_rx.log 2>&1 & rx=$$!; \
	( $(call signoff_steps,$(SIGNOFF_RX_LP_STEPS),$(SIGNOFF_LOGS)/failed_1_3_rx) ) > $(SIGNOFF_LOGS)/release_1_3_rx.log 2>&1 & rx_lp=$$!; \
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) final-top || failed="$$failed final-top"; \
	wait $$rx || failed="$$failed signoff-rx"; tail -n 40 $(SIGNOFF_LOGS)/signoff_rx.log; \
	echo "signoff: layouts of releases 1.1 and 1.2 beside signoff-top"; \
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) $(SIGNOFF_LAYOUTS) > $(SIGNOFF_LOGS)/final_eco.log 2>&1 & eco=$$!; \
	echo "signoff: signoff-top"; $(MAKE) --no-print-directory $(SIGNOFF_THREADS) signoff-top || failed="$$failed signoff-top"; \
	wait $$eco || failed="$$failed final-eco"; cat $(SIGNOFF_LOGS)/final_eco.log; \
	wait $$rx_lp; cat $(SIGNOFF_LOGS)/release_1_3_rx.log; \
	echo "signoff: release 1.1, 1.2 and 1.3 steps beside release 1.0 steps, logs in $(SIGNOFF_LOGS)"; \
	( $(call signoff_steps,$(SIGNOFF_LP_STEPS),$(SIGNOFF_LOGS)/failed_1_3) ) > $(SIGNOFF_LOGS)/release_1_3.log 2>&1 & lp=$$!; \
	( $(call signoff_steps,$(SIGNOFF_ECO_STEPS),$(SIGNOFF_LOGS)/failed_1_1) ) > $(SIGNOFF_LOGS)/release_1_1.log 2>&1 & steps=$$!; \
	( $(call signoff_steps,$(SIGNOFF_HOLD_SYNC_STEPS),$(SIGNOFF_LOGS)/failed_1_2) ) > $(SIGNOFF_LOGS)/release_1_2.log 2>&1 & hold_sync=$$!; \
	$(call signoff_steps,$(SIGNOFF_STEPS),$(SIGNOFF_LOGS)/failed_1_0); \
	( $(call signoff_steps,$(SIGNOFF_SPARES_STEPS),$(SIGNOFF_LOGS)/failed_1_2_base) ) > $(SIGNOFF_LOGS)/release_1_2_base.log 2>&1; \
	wait $$steps; wait $$hold_sync; wait $$lp; \
	cat $(SIGNOFF_LOGS)/release_1_1.log $(SIGNOFF_LOGS)/release_1_2_base.log $(SIGNOFF_LOGS)/release_1_2.log \
	  $(SIGNOFF_LOGS)/release_1_3.log; \
	failed="$$failed$$(cat $(SIGNOFF_LOGS)/failed_* 2>/dev/null | tr -d '\n')"; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# function checks of both levels, of the patched tops of releases 1.1 and 1.2 and of the release 1.3
# partition, without layout
.PHONY: check-function model-check fourstate ci

# The five run side by side, because mutants take most of the time.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 4

check-function: eco-sources hold-sync-sources rx-power-sources
	@mkdir -p build/signoff build/track_hold build/hold_sync build/tdu_rx_lp
	@signoff run signoff/tdu_rx.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/signoff/ci_tdu_rx > build/signoff_ci_tdu_rx.log 2>&1 & rx=$$!; \
	signoff run signoff/tdu.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/signoff/ci_tdu > build/signoff_ci_tdu.log 2>&1 & top=$$!; \
	signoff run signoff/tdu_track_hold.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/track_hold/signoff_ci > build/track_hold/signoff_ci.log 2>&1 & eco=$$!; \
	signoff run signoff/tdu_hold_sync.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/hold_sync/signoff_ci > build/hold_sync/signoff_ci.log 2>&1 & hold_sync=$$!; \
	signoff run signoff/tdu_rx_lp.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) \
	  --out build/tdu_rx_lp/signoff_ci > build/tdu_rx_lp/signoff_ci.log 2>&1 & rx_lp=$$!; \
	rx_status=0; wait $$rx || rx_status=$$?; top_status=0; wait $$top || top_status=$$?; \
	eco_status=0; wait $$eco || eco_status=$$?; hold_sync_status=0; wait $$hold_sync || hold_sync_status=$$?; \
	rx_lp_status=0; wait $$rx_lp || rx_lp_status=$$?; \
	cat build/signoff_ci_tdu_rx.log build/signoff_ci_tdu.log build/track_hold/signoff_ci.log build/hold_sync/signoff_ci.log \
	  build/tdu_rx_lp/signoff_ci.log; \
	test $$rx_status -eq 0 -a $$top_status -eq 0 -a $$eco_status -eq 0 -a $$hold_sync_status -eq 0 -a $$rx_lp_status -eq 0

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
ci: model-check fourstate fourstate-eco fourstate-hold-sync fourstate-rx-power check-function check-faults-eco \
  check-faults-hold-sync ci-flow early-top equiv-rx-power equiv-rx-power-bad ci-flow-lp
