# ---------------------------------------------------------------------------
# request_buffer.mk : request buffer occupancy runs and proof
# ---------------------------------------------------------------------------

include tools/request_buffer.mk

# ---------------------------------------------------------------------------
# Occupancy build
# ---------------------------------------------------------------------------
# The bench's twelve runs with tb/request_monitor.sv bound into every link
# port and the crossbar. The sign-off bench never reads the monitor, because
# it may not reach inside the design.
OCCUPANCY_DIR      ?= build/occupancy
OCCUPANCY_DESIGN    = designs/dunlin_ufd.json
OCCUPANCY_MODELS   ?= $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
OCCUPANCY_FILES     = $(shell python3 -c 'import json; design = json.load(open("$(OCCUPANCY_DESIGN)")); print(" ".join(design["files"] + design["bench"]["files"]))')
OCCUPANCY_RUNS      = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(OCCUPANCY_DESIGN)"))["bench"]["plusargs"]))')
OCCUPANCY_PERIOD   ?= 1.111
OCCUPANCY_WALL_S   ?= 300

.PHONY: bench-occupancy

bench-occupancy:
	@test -r $(OCCUPANCY_MODELS) || { echo "bench-occupancy: no cell model $(OCCUPANCY_MODELS)"; exit 1; }
	@rm -rf $(OCCUPANCY_DIR)/runs; mkdir -p $(OCCUPANCY_DIR)/runs
	@printf '%s\n' $(OCCUPANCY_MODELS) $(OCCUPANCY_FILES) tb/request_monitor.sv > $(OCCUPANCY_DIR)/files.f
	@for run in $(OCCUPANCY_RUNS); do \
	  name=$${run//+/}; name=$${name//=/_}; args=$$(echo $$run | tr ',' ' '); \
	  start=$$(date +%s%N); \
	  timeout $(OCCUPANCY_WALL_S) $(call OCCUPANCY_SIM,$(OCCUPANCY_DIR)/files.f,$(OCCUPANCY_DIR)/cache,$$args +period_ns=$(OCCUPANCY_PERIOD)) \
	    > $(OCCUPANCY_DIR)/runs/$$name.log 2>&1; \
	  echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(OCCUPANCY_DIR)/runs/$$name.status; \
	done
	@python3 scripts/occupancy_table.py --runs $(OCCUPANCY_DIR)/runs $(foreach run,$(OCCUPANCY_RUNS),--run $(run)) \
	  | tee $(OCCUPANCY_DIR)/table.txt; exit $${PIPESTATUS[0]}

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
# The link port alone, its inputs free but for the crossbar's credit
# protocol: k-induction that the buffer never holds more than its four
# entries and answers in order, and a cover of the full buffer held and
# drained. Only PASS passes, so an undecided proof fails.
PROOF_DIR          ?= build/formal
PROOF_FILES         = rtl/ufd_pkg.sv rtl/ufd_link_port.sv formal/request_buffer_check.sv formal/request_buffer.sby
PROOF_RECIPES       = $(sort $(wildcard tests/cases/proof_request_buffer_*.sed))
PROOF_WALL_S       ?= 900

# $(call proof_run,DIR,TASK): sby in DIR on the files copied there, its
# summary in DIR/TASK.log
proof_run = cd $(1) && timeout $(PROOF_WALL_S) sby -f request_buffer.sby $(2) > $(2).log 2>&1

.PHONY: proof-request-buffer proof-request-buffer-cases

proof-request-buffer:
	@rm -rf $(PROOF_DIR)/request_buffer; mkdir -p $(PROOF_DIR)/request_buffer
	@cp $(PROOF_FILES) $(PROOF_DIR)/request_buffer/
	@failed=0; for task in prove cover; do \
	  start=$$(date +%s); \
	  ( $(call proof_run,$(PROOF_DIR)/request_buffer,$$task) ); \
	  grep -E 'summary: (engine|successful|  reached|  failed)|DONE' $(PROOF_DIR)/request_buffer/$$task.log | sed 's/^SBY [0-9:]* //'; \
	  if grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/request_buffer/$$task.log; then \
	    echo "proof-request-buffer: $$task PASS in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "proof-request-buffer: $$task FAIL in $$(( $$(date +%s) - start )) s, log $(PROOF_DIR)/request_buffer/$$task.log"; failed=1; \
	  fi; \
	done; exit $$failed

# Each recipe edits a copy of the link port, and the proof must fail on the
# assertion that its 'fails:' line names.
proof-request-buffer-cases:
	@test -n "$(PROOF_RECIPES)" || { echo "proof-request-buffer-cases: no recipe in tests/cases"; exit 1; }
	@missed=""; \
	for recipe in $(PROOF_RECIPES); do \
	  name=$$(basename $$recipe .sed); \
	  case=$(PROOF_DIR)/cases/$$name; \
	  reason=$$(sed -n 's/^# fails: //p' $$recipe); \
	  rm -rf $$case; mkdir -p $$case; cp $(PROOF_FILES) $$case/; \
	  sed -f $$recipe rtl/ufd_link_port.sv > $$case/ufd_link_port.sv; \
	  if [ -z "$$reason" ]; then echo "$$recipe: no 'fails:' line"; missed="$$missed $$name"; continue; fi; \
	  if cmp -s $$case/ufd_link_port.sv rtl/ufd_link_port.sv; then echo "$$recipe: changed nothing"; missed="$$missed $$name"; continue; fi; \
	  ( $(call proof_run,$$case,prove) ); \
	  if grep -q 'DONE (FAIL, rc=2)' $$case/prove.log && grep -q "failed assertion .*\.$$reason at" $$case/prove.log; then \
	    echo "$$recipe: the proof failed on '$$reason' as it should"; \
	  else \
	    echo "$$recipe: the proof did not fail on '$$reason'"; missed="$$missed $$name"; \
	  fi; \
	  grep -E 'failed assertion|DONE' $$case/prove.log | sed 's/^SBY [0-9:]* /  /'; \
	done; \
	[ -z "$$missed" ] || { echo "proof-request-buffer-cases: missed:$$missed"; exit 1; }
