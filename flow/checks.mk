# ---------------------------------------------------------------------------
# checks.mk : partition figures, per-rail IR drop and power intent
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The routed layouts by default. While routing is open the placed ones stand in:
# make checks CHECK_TILE_LAYOUT=7_detail_place CHECK_TOP_LAYOUT=9_detail_place
CHECK_DIR          = build/checks
CHECK_THREADS      = 2
CHECK_TILE_LAYOUT ?= final
CHECK_TOP_LAYOUT  ?= final
CHECK_TILE_DEF     = $(TILE_DIR)/$(CHECK_TILE_LAYOUT).def
CHECK_TOP_DEF      = $(TOP_DIR)/$(CHECK_TOP_LAYOUT).def
CHECK_TILE_LEFS    = $(strip $(KIT_LEFS))
CHECK_TOP_LEFS     = $(strip $(TOP_LEFS) $(TILE_LEF))
CHECK_UPF         ?= flow/top/dunlin_ufd.upf

# Only the routed layout has signal wires to judge.
check_routed       = $(if $(filter final,$(1)),1,0)

# The peak workload's power comes from the sign-off's power check on each level
# (the whole sign-off run of each level, or one with --only power,ir).
# IR_POWER=estimate takes the estimates until those runs exist.
IR_POWER          ?= signoff
IR_TILE_REPORT    ?= build/signoff/dunlin_tile/report.json
IR_TOP_REPORT     ?= build/signoff/dunlin_ufd/report.json
IR_BUMPS           = signoff/dunlin_ufd.bumps.toml
IR_DIR             = $(CHECK_DIR)/ir

CHECK_TARGETS      = checks-cases checks-partitions checks-partitions-cases \
                     checks-ir checks-ir-cases checks-ir-power-case checks-upf checks-upf-cases

# The checks read finished stages and never build them, so their thread count
# reaches no stage's stamp.
$(CHECK_TARGETS): THREADS = $(CHECK_THREADS)

.PHONY: $(CHECK_TARGETS)

checks-cases: checks-partitions-cases checks-ir-cases checks-ir-power-case checks-upf-cases

# ---------------------------------------------------------------------------
# Partition figures
# ---------------------------------------------------------------------------
# $(call check_partitions,LEVEL,DEF,ROUTED,REPORT,LEFS)
check_partitions = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_ROUTED=$(3) CHECK_REPORT=$(4) LEF_FILES="$(5)" \
                   $(VIEW_SCRIPT) scripts/check_partitions.tcl > $(basename $(4)).log 2>&1

checks-partitions:
	@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/partitions_*; failed=0; \
	$(call check_partitions,tile,$(CHECK_TILE_DEF),$(call check_routed,$(CHECK_TILE_LAYOUT)),$(CHECK_DIR)/partitions_tile.rpt,$(CHECK_TILE_LEFS)) || failed=1; \
	$(call check_partitions,top,$(CHECK_TOP_DEF),$(call check_routed,$(CHECK_TOP_LAYOUT)),$(CHECK_DIR)/partitions_top.rpt,$(CHECK_TOP_LEFS)) || failed=1; \
	for level in tile top; do \
	  cat $(CHECK_DIR)/partitions_$$level.rpt 2>/dev/null || tail -5 $(CHECK_DIR)/partitions_$$level.log; \
	done; \
	exit $$failed

# Each recipe edits one level's layout; the check must fail on the item that the
# recipe's 'fails:' line names.
checks-partitions-cases:
	@for recipe in $(wildcard tests/cases/check_partitions_*.sed); do \
	  case=$(CHECK_DIR)/cases/$$(basename $$recipe .sed); \
	  level=$$(sed -n 's/^# level: //p' $$recipe); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  if [ $$level = tile ]; then \
	    layout=$(CHECK_TILE_DEF); routed=$(call check_routed,$(CHECK_TILE_LAYOUT)); lefs="$(CHECK_TILE_LEFS)"; \
	  else \
	    layout=$(CHECK_TOP_DEF); routed=$(call check_routed,$(CHECK_TOP_LAYOUT)); lefs="$(CHECK_TOP_LEFS)"; \
	  fi; \
	  rm -rf $$case; mkdir -p $$case; \
	  sed -f $$recipe $$layout > $$case/layout.def; \
	  if cmp -s $$case/layout.def $$layout; then echo "$$recipe: changed nothing"; exit 1; fi; \
	  if $(call check_partitions,$$level,$$case/layout.def,$$routed,$$case/check.rpt,$$lefs); then \
	    echo "$$recipe: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$case/check.rpt || { echo "$$recipe: $$item did not fail"; cat $$case/check.log; exit 1; }; \
	  echo "$$recipe: failed as it should:"; grep "^FAIL" $$case/check.rpt; \
	done

# ---------------------------------------------------------------------------
# Static IR drop per rail
# ---------------------------------------------------------------------------
# The top runs first: it writes the feed points that its straps give each tile.
# $(call check_ir,FOLDER,TOP_DEF,TILE_DEF)
check_ir = mkdir -p $(1) && \
           python3 scripts/check_ir.py prepare --dir $(1) --power $(IR_POWER) --bumps $(IR_BUMPS) \
             --tile-report $(IR_TILE_REPORT) --top-report $(IR_TOP_REPORT) && \
           IR_LEVEL=top IR_DEF=$(2) IR_DIR=$(1) LEF_FILES="$(CHECK_TOP_LEFS)" \
             LIB_FILES="$(strip $(TOP_SLOW_LIBS) $(TILE_LIB_SLOW))" PLATFORM_DIR=$(KIT_DIR) THREADS=$(THREADS) \
             $(PNR_SCRIPT) scripts/ir_rails.tcl > $(1)/top.log 2>&1 && \
           IR_LEVEL=tile IR_DEF=$(3) IR_DIR=$(1) LEF_FILES="$(CHECK_TILE_LEFS)" \
             LIB_FILES="$(strip $(KIT_SLOW_LIBS))" PLATFORM_DIR=$(KIT_DIR) THREADS=$(THREADS) \
             $(PNR_SCRIPT) scripts/ir_rails.tcl > $(1)/tile.log 2>&1 && \
           python3 scripts/check_ir.py judge --dir $(1) --report $(1)/ir_rails.rpt

checks-ir:
	@rm -rf $(IR_DIR)
	@$(call check_ir,$(IR_DIR),$(CHECK_TOP_DEF),$(CHECK_TILE_DEF)) || \
	  { for log in $(IR_DIR)/top.log $(IR_DIR)/tile.log; do [ -f $$log ] && tail -5 $$log; done; exit 1; }

# A layout recipe must fail the named rail.
checks-ir-cases:
	@for recipe in $(wildcard tests/cases/check_ir_*.sed); do \
	  case=$(CHECK_DIR)/cases/$$(basename $$recipe .sed); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  rm -rf $$case; mkdir -p $$case; \
	  sed -f $$recipe $(CHECK_TOP_DEF) > $$case/layout.def; \
	  if cmp -s $$case/layout.def $(CHECK_TOP_DEF); then echo "$$recipe: changed nothing"; exit 1; fi; \
	  if ( $(call check_ir,$$case,$$case/layout.def,$(CHECK_TILE_DEF)) ) > $$case/check.log 2>&1; then \
	    echo "$$recipe: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$case/ir_rails.rpt || { echo "$$recipe: $$item did not fail"; tail $$case/check.log; exit 1; }; \
	  echo "$$recipe: failed as it should:"; grep "^FAIL" $$case/ir_rails.rpt; \
	done

# The sign-off's power must be there once it is asked for. This case reads no
# layout, so CI runs it.
checks-ir-power-case:
	@case=$(CHECK_DIR)/cases/check_ir_no_power_run; rm -rf $$case; mkdir -p $$case; \
	if python3 scripts/check_ir.py prepare --dir $$case --power signoff --bumps $(IR_BUMPS) \
	     --tile-report $$case/none.json --top-report $$case/none.json > $$case/check.log 2>&1; then \
	  echo "check_ir: ran without the sign-off's power"; exit 1; \
	fi; \
	echo "check_ir without a power run: failed as it should:"; cat $$case/check.log

# ---------------------------------------------------------------------------
# Power intent
# ---------------------------------------------------------------------------
checks-upf:
	@mkdir -p $(CHECK_DIR); rm -f $(CHECK_DIR)/upf.*
	@tclsh scripts/check_upf.tcl $(CHECK_UPF) rtl $(CHECK_DIR)/upf.rpt > $(CHECK_DIR)/upf.log 2>&1; \
	status=$$?; cat $(CHECK_DIR)/upf.log; exit $$status

checks-upf-cases:
	@for recipe in $(wildcard tests/cases/check_upf_*.sed); do \
	  case=$(CHECK_DIR)/cases/$$(basename $$recipe .sed); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  rm -rf $$case; mkdir -p $$case; \
	  sed -f $$recipe $(CHECK_UPF) > $$case/power.upf; \
	  if cmp -s $$case/power.upf $(CHECK_UPF); then echo "$$recipe: changed nothing"; exit 1; fi; \
	  if tclsh scripts/check_upf.tcl $$case/power.upf rtl $$case/check.rpt > $$case/check.log 2>&1; then \
	    echo "$$recipe: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$case/check.rpt || { echo "$$recipe: $$item did not fail"; cat $$case/check.log; exit 1; }; \
	  echo "$$recipe: failed as it should:"; grep "^FAIL" $$case/check.rpt; \
	done
