# ---------------------------------------------------------------------------
# scan_flush.mk : scan chains traced and flushed in simulation
# ---------------------------------------------------------------------------

include tools/scan_flush.mk

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The final netlists of both levels; others may be given in their place.
SCAN_FLUSH_TILE_NETLIST ?= $(TILE_DIR)/final.v
SCAN_FLUSH_TOP_NETLIST  ?= $(TOP_DIR)/final.v
SCAN_FLUSH_DIR          ?= build/scan_flush
SCAN_FLUSH_SEED         ?= 1
SCAN_FLUSH_TIMEOUT      ?= 1800

# Every threshold flavour's slow Liberty gives the cells' functions. The kit's
# simulation models hold RVT cells only, and the trace maps the other
# flavours to them once their Liberty functions are shown to be the same.
SCAN_FLUSH_LIBS         ?= $(KIT_SLOW_LIBS)
SCAN_FLUSH_MODELS       ?= $(sort $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
                           $(KIT_DIR)/verilog/stdcell/empty.v
SCAN_FLUSH_BENCH         = tb/scan_flush_tb.sv

# Shift mode holds scan_en at 1 on both levels, and nothing else.
SCAN_FLUSH_HOLD          = scan_en=1

# Spare flops, whose clock pins are tied, stay out of the chains.
SCAN_FLUSH_SPARES        = spare_*

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
SCAN_FLUSH_tile_TOP      = dunlin_tile
SCAN_FLUSH_tile_NETLISTS = $(SCAN_FLUSH_TILE_NETLIST)
SCAN_FLUSH_tile_CHAINS   = 4
SCAN_FLUSH_tile_CLOCKS   = clk

SCAN_FLUSH_top_TOP       = dunlin_ufd
SCAN_FLUSH_top_NETLISTS  = $(SCAN_FLUSH_TOP_NETLIST) $(SCAN_FLUSH_TILE_NETLIST)
SCAN_FLUSH_top_CHAINS    = 36
SCAN_FLUSH_top_CLOCKS    = clk pclk

# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------
# $(call scan_flush,LEVEL,NETLISTS,DIR): trace, simulation and report. The
# simulation's exit status and wall time go to DIR/sim.status, and the report
# fails on a status other than 0.
scan_flush = rm -rf $(3) && mkdir -p $(3) && \
             python3 scripts/scan_flush.py trace --top $(SCAN_FLUSH_$(1)_TOP) \
               $(foreach netlist,$(2),--netlist $(netlist)) \
               --liberty $(SCAN_FLUSH_LIBS) --models $(SCAN_FLUSH_MODELS) --bench $(SCAN_FLUSH_BENCH) \
               --chains $(SCAN_FLUSH_$(1)_CHAINS) --clock $(SCAN_FLUSH_$(1)_CLOCKS) \
               --hold $(SCAN_FLUSH_HOLD) --spare '$(SCAN_FLUSH_SPARES)' --out $(3) && \
             { start=$$(date +%s%N); \
               timeout $(SCAN_FLUSH_TIMEOUT) $(call SCAN_FLUSH_SIM,$(abspath $(3))) > $(3)/sim.log 2>&1; \
               echo "$$? $$(( ($$(date +%s%N) - start) / 1000000 ))" > $(3)/sim.status; } && \
             python3 scripts/scan_flush.py report --out $(3)

.PHONY: tile-scan-flush top-scan-flush scan-flush-run scan-flush-cases

tile-scan-flush: $(SCAN_FLUSH_tile_NETLISTS)
	@$(call scan_flush,tile,$(SCAN_FLUSH_tile_NETLISTS),$(SCAN_FLUSH_DIR)/tile)

top-scan-flush: $(SCAN_FLUSH_top_NETLISTS)
	@$(call scan_flush,top,$(SCAN_FLUSH_top_NETLISTS),$(SCAN_FLUSH_DIR)/top)

# A run of one level on other netlists: LEVEL, NETLISTS and RUN_DIR are given.
scan-flush-run:
	@$(call scan_flush,$(LEVEL),$(NETLISTS),$(RUN_DIR))

# ---------------------------------------------------------------------------
# The check on bad netlists
# ---------------------------------------------------------------------------
# Each recipe edits the netlist of the level on its 'level:' line, read whole
# (sed -z), so that a substitution can span an instance's lines and acts on
# the first match only. The check must fail, with a FAIL line for every item
# on the recipe's 'fails:' line.
SCAN_FLUSH_CASES         = $(sort $(wildcard tests/cases/scan_flush_*.sed))

scan-flush-cases: $(SCAN_FLUSH_top_NETLISTS)
	@for recipe in $(SCAN_FLUSH_CASES); do \
	  case=$(SCAN_FLUSH_DIR)/cases/$$(basename $$recipe .sed); \
	  level=$$(sed -n 's/^# level: //p' $$recipe); \
	  case $$level in \
	    tile) source=$(SCAN_FLUSH_TILE_NETLIST); others="";; \
	    top)  source=$(SCAN_FLUSH_TOP_NETLIST); others="$(SCAN_FLUSH_TILE_NETLIST)";; \
	    *)    echo "$$recipe: no level"; exit 1;; \
	  esac; \
	  rm -rf $$case; mkdir -p $$case; \
	  sed -z -f $$recipe $$source > $$case/netlist.v; \
	  if cmp -s $$case/netlist.v $$source; then echo "$$recipe: changed nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-flush-run LEVEL=$$level NETLISTS="$$case/netlist.v $$others" \
	       RUN_DIR=$$case/run > $$case/check.log 2>&1; then \
	    echo "$$recipe: the check passed a bad netlist"; exit 1; \
	  fi; \
	  [ -f $$case/run/report.rpt ] || { echo "$$recipe: no report"; tail -5 $$case/check.log; exit 1; }; \
	  sed -n 's/^# fails: //p' $$recipe | tr ',' '\n' | sed 's/^ *//; s/ *$$//; /^$$/d' > $$case/items; \
	  [ -s $$case/items ] || { echo "$$recipe: no fails line"; exit 1; }; \
	  while read -r item; do \
	    grep -q "^FAIL $$item : " $$case/run/report.rpt || \
	      { echo "$$recipe: $$item did not fail"; grep '^FAIL' $$case/run/report.rpt; exit 1; }; \
	  done < $$case/items || exit 1; \
	  echo "$$recipe: failed as it should:"; grep '^FAIL' $$case/run/report.rpt; \
	done

clean::
	rm -rf $(SCAN_FLUSH_DIR)
