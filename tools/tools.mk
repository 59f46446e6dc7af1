# ---------------------------------------------------------------------------
# tools.mk : the flow's tools and their command lines
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
THREADS        ?= 8

SYNTH          ?= gatesyn
PNR            ?= laypnr
SIM            ?= poppy
EQUIV          ?= eqcheck
OPENROAD       ?= openroad
SIGNOFF        ?= signoff

# The versions of the tools that build the layout, part of every stage's stamp.
TOOL_STAMP     := $(shell for tool in $(SYNTH) $(PNR) $(EQUIV); do $$tool --version 2>&1 | head -1; done | tr '\n' ' ')

# ---------------------------------------------------------------------------
# Command lines
# ---------------------------------------------------------------------------
# Synthesis of the tile: a script that takes its inputs from the environment.
SYNTH_TILE      = $(SYNTH) tools/synth_tile.tcl

# Reference of the RTL for the equivalence check.
SYNTH_REF       = $(SYNTH) ref --threads $(THREADS)

# Layout: one OpenROAD-command script a stage, a pinned thread count.
PNR_SCRIPT      = $(PNR) -exit -no_splash -threads $(THREADS)

# The router's own timing settings for flat timing across the hierarchy.
PNR_TIMING_HOOK = tools/hooks/flat_timing.tcl

# The router's layers for clock nets above the leaves, and its repair options, from
# the clock tree on at both levels.
PNR_REPAIR_HOOK = tools/hooks/repair.tcl

# Pictures and reading DEF back: OpenROAD itself, with no display.
VIEW_SCRIPT     = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# Equivalence of the placed tile netlist with its RTL.
EQUIV_TILE_INPUTS = tools/hooks/eqcheck_tile.sh tools/hooks/eq_netlist.tcl
EQUIV_TILE      = SYNTH="$(SYNTH)" PNR="$(PNR)" EQUIV="$(EQUIV)" bash tools/hooks/eqcheck_tile.sh

# Bench of a broken RTL copy for the assertion cases, in two states on one
# thread. The second form builds it as the sign-off's bench does, in
# Verilator, with the C++ at -O0, which builds faster than the short run
# loses, and runs it with a fixed seed.
# $(call assertion_run,FILE_LIST,WORK_DIR,TOP,PLUSARGS)
assertion_run        = $(SIM) sim -f $(1) --top $(3) --timescale 1ns/1ps -nospecify \
                       --threads 1 --build-threads $(THREADS) --cache $(2)/cache $(4)
assertion_run_bench  = verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
                       -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                       -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
                       --top-module $(3) -Mdir $(2)/obj -f $(1) > $(2)/build.log 2>&1 \
                       && $(2)/obj/V$(3) +verilator+seed+1 $(4)
ASSERTION_RUNNER    ?= assertion_run
ASSERTIONS_FIRED     = python3 tools/hooks/assertions_fired.py

# The proof's verdict line when it finds the two sides different, as against
# undecided (exit 2) or a fault of the hook.
EQUIV_DIFFERENCE = Verdict: NOT-EQUIVALENT (exit 1)

# Sign-off.
SIGNOFF_RUN     = $(SIGNOFF) run
SIGNOFF_LOCK    = $(SIGNOFF) lock

# ---------------------------------------------------------------------------
# Presence check
# ---------------------------------------------------------------------------
# CI stops at once when a tool that the flow needs is not on this machine.
TOOL_COMMANDS  = $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(OPENROAD) verilator sby yosys-smtbmc yices-smt2 $(SIGNOFF)

.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "tools-check: $$command is not installed on this machine"; exit 1; }; \
	done
