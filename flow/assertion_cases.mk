# ---------------------------------------------------------------------------
# assertion_cases.mk : RTL assertions seen to fire on broken copies
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The top's design and bench files as the sign-off builds its bench, with the
# kit's sequential cell model for the clock gate.
ASSERTION_DIR      ?= build/assertion_cases
ASSERTION_DESIGN   ?= designs/dunlin_ufd.json
ASSERTION_BENCH    ?= dunlin_ufd_tb
ASSERTION_PERIOD   ?= 1.111
ASSERTION_WALL_S   ?= 300
ASSERTION_MODELS   ?= $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ASSERTION_FILES     = $(shell python3 -c "import json; d = json.load(open('$(ASSERTION_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))")
ASSERTION_RECIPES  ?= $(sort $(wildcard tests/cases/assertion_*.sed))

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# Each recipe edits one RTL file ('file:' line), and its bench run ('run:')
# must fail, with the assertion that its 'fails:' line names as the only one
# to fire at the first failing time. A run that passes, fails on another
# assertion first, or fails with none is a miss.
.PHONY: assertion-cases

assertion-cases:
	@test -n "$(ASSERTION_RECIPES)" || { echo "assertion-cases: no recipe in tests/cases"; exit 1; }
	@test -r $(ASSERTION_MODELS) || { echo "assertion-cases: no cell model $(ASSERTION_MODELS)"; exit 1; }
	@test -n "$(ASSERTION_FILES)" || { echo "assertion-cases: no files in $(ASSERTION_DESIGN)"; exit 1; }
	@begin=$$(date +%s); missed=""; \
	for recipe in $(ASSERTION_RECIPES); do \
	  name=$$(basename $$recipe .sed); \
	  case=$(ASSERTION_DIR)/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$recipe); \
	  run=$$(sed -n 's/^# run: //p' $$recipe); \
	  reason=$$(sed -n 's/^# fails: //p' $$recipe); \
	  rm -rf $$case; mkdir -p $$case; \
	  if [ -z "$$file" ] || [ -z "$$run" ] || [ -z "$$reason" ]; then echo "$$recipe: needs 'file:', 'run:' and 'fails:' lines"; missed="$$missed $$name"; continue; fi; \
	  if ! echo " $(ASSERTION_FILES) " | grep -q " $$file "; then echo "$$recipe: $$file is not a design file"; missed="$$missed $$name"; continue; fi; \
	  broken=$$case/$$(basename $$file); \
	  sed -f $$recipe $$file > $$broken; \
	  if cmp -s $$file $$broken; then echo "$$recipe: changed nothing"; missed="$$missed $$name"; continue; fi; \
	  printf '%s\n' $(ASSERTION_MODELS) $(ASSERTION_FILES) | sed "s|^$$file\$$|$$broken|" > $$case/files.f; \
	  start=$$(date +%s); \
	  timeout $(ASSERTION_WALL_S) $(call $(ASSERTION_RUNNER),$$case/files.f,$$case,$(ASSERTION_BENCH),+$$run +period_ns=$(ASSERTION_PERIOD)) > $$case/sim.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if ! $(ASSERTIONS_FIRED) $$case/sim.log > $$case/fired.txt; then \
	    echo "$$recipe: unread errors in $$case/sim.log"; missed="$$missed $$name"; continue; \
	  fi; \
	  first=$$(awk 'NR == 1 { time = $$1 } $$1 == time { print $$2 }' $$case/fired.txt | sort -u | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ "$$first" = "$$reason " ]; then \
	    echo "$$recipe: $$reason fired first in $$run as it should, exit $$status, $$seconds s"; \
	  else \
	    echo "$$recipe: $$reason did not fire first in $$run (first: $${first:-none}), exit $$status, $$seconds s"; \
	    missed="$$missed $$name"; \
	  fi; \
	  grep -m 2 -A 1 -E '^ERROR: |Assertion failed' $$case/sim.log | sed 's/^/  /'; \
	done; \
	echo "assertion-cases: $$(( $$(date +%s) - begin )) s"; \
	[ -z "$$missed" ] || { echo "assertion-cases: missed:$$missed"; exit 1; }
