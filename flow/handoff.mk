# ---------------------------------------------------------------------------
# handoff.mk : views for chip integration, with their manifest
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Both levels' hand-off folders (make tile-handoff, make top-handoff), the top's
# bump map, and the per-rail IR run with the sign-off reports that give it its power
# (make checks-ir after make signoff). The top's abstract and timing views come with
# its hand-off folder.
HANDOFF_DIR      ?= build/handoff
HANDOFF_TOP_LEF  ?= $(TOP_HANDOFF)/dunlin_ufd.lef
HANDOFF_BUMP_MAP ?= $(TOP_DIR)/bump_map.csv
HANDOFF_CASE_DIR ?= build/handoff_cases

HANDOFF_INPUTS    = --tile $(TILE_HANDOFF) --top $(TOP_HANDOFF) --top-lef $(HANDOFF_TOP_LEF) \
                    --bump-map $(HANDOFF_BUMP_MAP) --ir $(IR_DIR) \
                    --tile-report $(IR_TILE_REPORT) --top-report $(IR_TOP_REPORT)

.PHONY: handoff handoff-collect handoff-cases

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# The top's nine timing views are checked against the routed top, and the IR run is
# redone on the final layouts; the collection then copies every view and fails,
# writing nothing, when any input is missing.
handoff_collect = rm -rf $(HANDOFF_DIR) && python3 scripts/handoff_manifest.py --out $(HANDOFF_DIR) $(HANDOFF_INPUTS)

handoff: top-handoff $(HANDOFF_BUMP_MAP)
	@$(MAKE) --no-print-directory top-views-check
	@$(MAKE) --no-print-directory checks-ir
	$(handoff_collect)

# The collection alone, from views that are already built.
handoff-collect:
	$(handoff_collect)

# ---------------------------------------------------------------------------
# The collection on bad inputs
# ---------------------------------------------------------------------------
# Each recipe names one input that it takes away ('remove:', relative to the tile's
# or top's hand-off folder, 'tile/' or 'top/'); the collection must fail, name that
# file and write no manifest. The other inputs are links to the real ones.
HANDOFF_CASES     = $(wildcard tests/cases/handoff_*.txt)

handoff-cases:
	@[ -n "$(HANDOFF_CASES)" ] || { echo "handoff-cases: no recipe tests/cases/handoff_*.txt"; exit 1; }
	@for recipe in $(HANDOFF_CASES); do \
	  case=$(HANDOFF_CASE_DIR)/$$(basename $$recipe .txt); \
	  removed=$$(sed -n 's/^# remove: //p' $$recipe); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  rm -rf $$case; mkdir -p $$case/tile $$case/top; \
	  for file in $(abspath $(TILE_HANDOFF))/*; do ln -s $$file $$case/tile/; done; \
	  for file in $(abspath $(TOP_HANDOFF))/*; do ln -s $$file $$case/top/; done; \
	  [ -L $$case/$$removed ] || { echo "$$recipe: $$removed is not an input"; exit 1; }; \
	  rm $$case/$$removed; \
	  if python3 scripts/handoff_manifest.py --out $$case/handoff $(HANDOFF_INPUTS) \
	       --tile $$case/tile --top $$case/top > $$case/check.log 2>&1; then \
	    echo "$$recipe: the collection passed without $$removed"; exit 1; \
	  fi; \
	  grep -q "^handoff: missing input .*/$$item$$" $$case/check.log || \
	    { echo "$$recipe: $$item was not named"; cat $$case/check.log; exit 1; }; \
	  [ ! -e $$case/handoff/manifest.csv ] || { echo "$$recipe: a manifest was written"; exit 1; }; \
	  echo "$$recipe: failed as it should:"; cat $$case/check.log; \
	done

clean::
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CASE_DIR)
