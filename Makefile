# ---------------------------------------------------------------------------
# Makefile : Dunlin-UFD builds, checks and continuous integration
# ---------------------------------------------------------------------------

SHELL := /bin/bash

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/tile/tile.mk
-include flow/top/top.mk
include flow/checks.mk
include flow/flat_timing.mk
include flow/scan_flush.mk
include flow/four_state.mk
include flow/handoff.mk
include flow/cell_report.mk

# ---------------------------------------------------------------------------
# Sign-off configurations
# ---------------------------------------------------------------------------
LEVELS          = signoff/dunlin_tile.toml signoff/dunlin_ufd.toml
TOP_CONFIG      = signoff/dunlin_ufd.toml

# Groups that CI asks of the sign-off on both levels, and the cores that each
# sign-off run may use.
CI_GROUPS      ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS   ?= 12
SIGNOFF_WHOLE_JOBS ?= 4

# ---------------------------------------------------------------------------
# Model, cases and bench
# ---------------------------------------------------------------------------
.PHONY: help model cases bench lock ci-bench top-early ci signoff clean

help:
	@echo "make tile-synth | tile-place | model | cases | bench | ci | signoff | clean"

model:
	bash model/murphi/run.sh

cases:
	python3 model/gen_cases.py

# Each level runs, and the target fails if either failed.
bench:
	@failed=0; for config in $(LEVELS); do \
	  $(SIGNOFF_RUN) $$config --only design,bench || failed=1; \
	done; exit $$failed

lock:
	$(SIGNOFF_LOCK)

ci-bench:
	@failed=0; for config in $(LEVELS); do \
	  $(SIGNOFF_RUN) $$config --only $(CI_GROUPS) -j $(SIGNOFF_JOBS) || failed=1; \
	done; exit $$failed

# ---------------------------------------------------------------------------
# Top level, early checks
# ---------------------------------------------------------------------------
# The top's synthesis comes from flow/top/top.mk, which names its netlist as
# TOP_SYNTH_NETLIST.
top-early:
	@if [ -z "$(TOP_SYNTH_NETLIST)" ]; then \
	  echo "top-early: flow/top/top.mk does not name TOP_SYNTH_NETLIST; the top has no synthesis yet"; \
	  exit 1; \
	fi
	$(MAKE) --no-print-directory $(TOP_SYNTH_NETLIST)
	$(SIGNOFF_RUN) $(TOP_CONFIG) --early $(TOP_SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Every step runs, and the run fails if any step failed.
CI_STEPS        = lock ci-bench tile-handoff tile-equiv tile-equiv-final tile-early tile-check \
                  tile-check-cases top-handoff top-early tile-scan-flush top-scan-flush \
                  scan-flush-cases top-four-state four-state-cases checks-partitions \
                  checks-partitions-cases checks-upf checks-upf-cases flat-timing flat-timing-cases

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	[ -z "$$missed" ] || echo "ci: failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels built to their hand-off views, then the whole sign-off of the tile
# and, once it has passed, of the top, one whole run at a time.
signoff: top-handoff
	$(SIGNOFF_RUN) signoff/dunlin_tile.toml -j $(SIGNOFF_WHOLE_JOBS)
	$(SIGNOFF_RUN) $(TOP_CONFIG) -j $(SIGNOFF_WHOLE_JOBS)

# ---------------------------------------------------------------------------
# Clean
# ---------------------------------------------------------------------------
clean::
	rm -rf $(TILE_DIR) build/signoff
