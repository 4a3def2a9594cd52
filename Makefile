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

# release 1.4: the memories' pins and the register port made safe at rst_n, a new layout of the top
include eco/reset_safe/Makefile.inc

# equivalence of the partition before and after the power change
include tests/equiv/Makefile.inc

# proof that the top's memory pins change only at clk edges
include tests/formal/Makefile.inc

# Rebuild release 1.4: the partition of release 1.3 to GDS, beside release 1.0's partition, which is the
# start of its frozen check, then its sign-off run and checks beside the new top's layout, then the top's
# sign-off run once the partition's report exists, and the top's own checks, views, tables and
# simulations. Every step runs even after a failure, so one run lists every miss. The layouts of
# releases 1.0 to 1.3's tops are no longer built here; they are built by make signoff at commit fc5b328.
.PHONY: signoff
SIGNOFF_RX_LP_STEPS := signoff-rx-lp scan-shift-rx-lp equiv-rx-power equiv-rx-power-bad check-abstract-rx-lp \
  check-abstract-rx-lp-bad antenna-strict-rx
SIGNOFF_RS_STEPS := own-checks-reset-safe tables-reset-safe scan-shift-reset-safe fourstate-reset-safe \
  views-reset-safe formal-macro-pins formal-macro-pins-bad antenna-strict-top antenna-strict-bad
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
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) final-rx > $(SIGNOFF_LOGS)/final_rx.log 2>&1 & rx=$$!; \
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) final-rx-lp || failed="$$failed final-rx-lp"; \
	wait $$rx || failed="$$failed final-rx"; cat $(SIGNOFF_LOGS)/final_rx.log; \
	echo "signoff: the partition's sign-off run and checks beside final-reset-safe"; \
	( $(call signoff_steps,$(SIGNOFF_RX_LP_STEPS),$(SIGNOFF_LOGS)/failed_rx) ) > $(SIGNOFF_LOGS)/partition.log 2>&1 & rx_lp=$$!; \
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) final-reset-safe $(TOP_BUILD)/floorplan.odb \
	  || failed="$$failed final-reset-safe"; \
	wait $$rx_lp; cat $(SIGNOFF_LOGS)/partition.log; \
	echo "signoff: signoff-reset-safe"; \
	$(MAKE) --no-print-directory $(SIGNOFF_THREADS) signoff-reset-safe || failed="$$failed signoff-reset-safe"; \
	$(call signoff_steps,$(SIGNOFF_RS_STEPS),$(SIGNOFF_LOGS)/failed_top); \
	failed="$$failed$$(cat $(SIGNOFF_LOGS)/failed_* 2>/dev/null | tr -d '\n')"; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# function checks of release 1.4's top and of its partition, without layout
.PHONY: check-function model-check fourstate ci

# The two run side by side, because mutants take most of the time.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
FUNCTION_CORES ?= 4
CI_FUNCTION_CORES ?= 7

check-function: rx-power-sources reset-safe-sources
	@mkdir -p build/tdu_rx_lp build/reset_safe
	@signoff run signoff/tdu_rx_lp.toml --only $(FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) \
	  --out build/tdu_rx_lp/signoff_ci > build/tdu_rx_lp/signoff_ci.log 2>&1 & rx_lp=$$!; \
	signoff run signoff/tdu_reset_safe.toml -D views=$(LP_VIEWS) --only $(FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) \
	  --out build/reset_safe/signoff_ci > build/reset_safe/signoff_ci.log 2>&1 & top=$$!; \
	rx_lp_status=0; wait $$rx_lp || rx_lp_status=$$?; top_status=0; wait $$top || top_status=$$?; \
	cat build/tdu_rx_lp/signoff_ci.log build/reset_safe/signoff_ci.log; \
	test $$rx_lp_status -eq 0 -a $$top_status -eq 0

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
ci: model-check fourstate-reset-safe check-function check-faults-reset-safe ci-flow-lp early-reset-safe \
  equiv-rx-power equiv-rx-power-bad formal-macro-pins formal-macro-pins-bad
