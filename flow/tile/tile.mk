# ---------------------------------------------------------------------------
# tile.mk : decoder tile flow, synthesis to detailed placement
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C) in the three threshold flavours, RVT first.
FLOW_HOME        ?= /opt/orfs/flow
KIT_DIR          ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR       = $(KIT_DIR)/lib/NLDM
KIT_FLAVOURS      = RVT LVT SLVT
KIT_SLOW_LIBS     = $(foreach vt,$(KIT_FLAVOURS), \
                      $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
KIT_LEFS          = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
TILE_TOP          = dunlin_tile
TILE_DIR         ?= build/tile
TILE_JSON         = designs/dunlin_tile.json
TILE_RTL         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))')
TILE_SDC          = constraints/dunlin_tile.sdc
TILE_MODE         = func
TILE_COMMON       = flow/tile/settings.tcl flow/tile/open.tcl
TILE_CONFIG       = signoff/dunlin_tile.toml

# Everything a stage reads besides its files; it is part of each stamp.
TILE_ENV          = TILE_TOP=$(TILE_TOP) TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) \
                    TILE_RTL="$(strip $(TILE_RTL))" \
                    LEF_FILES="$(strip $(KIT_LEFS))" LIB_FILES="$(strip $(KIT_SLOW_LIBS))" \
                    PLATFORM_DIR=$(KIT_DIR) THREADS=$(THREADS) SIGNOFF_MODE=$(TILE_MODE)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage's stamp lists the sha256 of each input, the settings above and the
# tools' versions. It is rewritten only when that list changes, and the stage
# depends on the stamp alone, so a stage reruns when an input's content
# changes, never for a date.
# $(call tile_stamp,STAMP,FILES)
tile_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
             printf '%s\n' '$(TILE_ENV)' '$(TOOL_STAMP)' >> $(1).new && \
             { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

# $(call tile_run,STAGE,COMMAND,OUTPUTS): log and wall time; a stage that
# fails leaves none of its outputs.
tile_run = mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports && echo "tile: $(1)" && \
           start=$$(date +%s) && \
           { $(2) > $(TILE_DIR)/logs/$(1).log 2>&1 || \
             { tail -40 $(TILE_DIR)/logs/$(1).log; rm -rf $(3); \
               echo "tile: $(1) failed, log $(TILE_DIR)/logs/$(1).log"; exit 1; }; } && \
           echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TILE_DIR)/reports/runtime.txt

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(TILE_DIR)/1_synth.sum: FORCE
	@$(call tile_stamp,$@,tools/synth_tile.tcl $(TILE_SDC) $(TILE_RTL))

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.sum
	@rm -rf $(TILE_DIR)/1_synth.stages $(TILE_DIR)/1_synth.hints
	@$(call tile_run,1_synth,$(TILE_ENV) $(SYNTH_TILE),$@)
	@cat $(TILE_DIR)/reports/1_synth.summary.rpt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(call tile_stage,STAGE,SCRIPT,INPUT): each stage reads the one before and
# saves STAGE.odb and STAGE.def.
define tile_stage
$(TILE_DIR)/$(1).sum: FORCE | $(TILE_DIR)/$(3)
	@$$(call tile_stamp,$$@,flow/tile/$(2).tcl $(TILE_COMMON) $(TILE_SDC) $(TILE_DIR)/$(3))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/$(1).sum
	@rm -f $$@ $(TILE_DIR)/$(1).def
	@$$(call tile_run,$(1),$(TILE_ENV) $(PNR_SCRIPT) flow/tile/$(2).tcl,$$@ $(TILE_DIR)/$(1).def)
endef

$(eval $(call tile_stage,2_floorplan,floorplan,1_synth.v))
$(eval $(call tile_stage,3_pdn,pdn,2_floorplan.odb))
$(eval $(call tile_stage,4_scan_swap,scan_swap,3_pdn.odb))
$(eval $(call tile_stage,5_global_place,global_place,4_scan_swap.odb))
$(eval $(call tile_stage,6_scan_stitch,scan_stitch,5_global_place.odb))
$(eval $(call tile_stage,7_detail_place,detail_place,6_scan_stitch.odb))

# From the clock tree on, each stage reads the fast corner's Liberty beside
# the slow one, for hold.
KIT_FAST_LIBS     = $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))
TILE_LATE_ENV     = $(TILE_ENV) FAST_LIB_FILES="$(strip $(KIT_FAST_LIBS))" REPAIR_HOOK=$(PNR_REPAIR_HOOK)

tile_late_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
                  printf '%s\n' '$(TILE_LATE_ENV)' '$(TOOL_STAMP)' >> $(1).new && \
                  { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

define tile_late_stage
$(TILE_DIR)/$(1).sum: FORCE | $(TILE_DIR)/$(3)
	@$$(call tile_late_stamp,$$@,flow/tile/$(2).tcl $(TILE_COMMON) $(PNR_REPAIR_HOOK) $(TILE_SDC) $(TILE_DIR)/$(3))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/$(1).sum
	@rm -f $$@ $(TILE_DIR)/$(1).def
	@$$(call tile_run,$(1),$(TILE_LATE_ENV) $(PNR_SCRIPT) flow/tile/$(2).tcl,$$@ $(TILE_DIR)/$(1).def)
endef

$(eval $(call tile_late_stage,8_cts,cts,7_detail_place.odb))
$(eval $(call tile_late_stage,9_global_route,global_route,8_cts.odb))
$(eval $(call tile_late_stage,10_detail_route,detail_route,9_global_route.odb))
$(eval $(call tile_late_stage,11_finish,finish,10_detail_route.odb))

# ---------------------------------------------------------------------------
# Checks on the placed tile
# ---------------------------------------------------------------------------
TILE_PLACED       = $(TILE_DIR)/7_detail_place
TILE_FINAL        = $(TILE_DIR)/11_finish.odb

# Equivalence of the stitched, placed netlist with the RTL.
$(TILE_DIR)/equiv.sum: FORCE | $(TILE_PLACED).odb
	@$(call tile_stamp,$@,$(EQUIV_TILE_INPUTS) $(TILE_PLACED).odb $(TILE_DIR)/1_synth.v $(TILE_RTL))

$(TILE_DIR)/equiv.pass: $(TILE_DIR)/equiv.sum
	@rm -f $@
	@$(call tile_run,equiv,$(TILE_ENV) TILE_STAGE=$(TILE_PLACED).odb $(EQUIV_TILE),$@)
	@tail -3 $(TILE_DIR)/logs/equiv.log
	@touch $@

# The same proof on the final, routed netlist.
$(TILE_DIR)/equiv_final.sum: FORCE | $(TILE_FINAL)
	@$(call tile_stamp,$@,$(EQUIV_TILE_INPUTS) $(TILE_DIR)/final.odb $(TILE_DIR)/1_synth.v $(TILE_RTL))

$(TILE_DIR)/equiv_final.pass: $(TILE_DIR)/equiv_final.sum
	@rm -f $@
	@$(call tile_run,equiv_final,$(TILE_ENV) TILE_STAGE=$(TILE_DIR)/final.odb $(EQUIV_TILE),$@)
	@tail -3 $(TILE_DIR)/logs/equiv_final.log
	@touch $@

# Floorplan and scan targets.
tile-check: $(TILE_PLACED).odb
	@$(call tile_run,check_floorplan,$(TILE_ENV) TILE_STAGE=$(TILE_PLACED) $(VIEW_SCRIPT) scripts/check_floorplan.tcl,)
	@cat $(TILE_DIR)/reports/check_floorplan.rpt

# Sign-off's early checks of constraints and taps on the placed DEF.
tile-early: $(TILE_PLACED).odb
	$(SIGNOFF_RUN) $(TILE_CONFIG) --early $(TILE_PLACED).def

# Abstract of the placed tile, which the top's floorplan can take
# (TILE_LEF=$(TILE_PLACED).lef) before the tile is routed.
$(TILE_PLACED).lef: $(TILE_PLACED).odb flow/tile/abstract.tcl
	@$(call tile_run,abstract,$(TILE_ENV) ABSTRACT_STAGE=7_detail_place $(PNR_SCRIPT) flow/tile/abstract.tcl,$@)

# ---------------------------------------------------------------------------
# Hand-off views of the routed tile
# ---------------------------------------------------------------------------
# The abstract, the layout, and a timing view for each corner on the
# extracted wires, each view written by a run of the router with that
# corner's Liberty alone. Each is redone when the final tile's content
# changes.
TILE_VIEW_LEF     = $(TILE_DIR)/$(TILE_TOP).lef
TILE_VIEW_CORNERS = slow typical fast
TILE_VIEW_LIBS    = $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_DIR)/$(TILE_TOP)_$(corner).lib)
TILE_GDS          = $(TILE_DIR)/final.gds
KIT_VIEW_LIBS_slow    = $(KIT_SLOW_LIBS)
KIT_VIEW_LIBS_typical = $(subst _SS_,_TT_,$(KIT_SLOW_LIBS))
KIT_VIEW_LIBS_fast    = $(subst _SS_,_FF_,$(KIT_SLOW_LIBS))

KIT_GDS           = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LAYER_TECH    = $(KIT_DIR)/KLayout/asap7.lyt
LAYOUT_PYTHON    ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

$(TILE_DIR)/abstract.sum: FORCE | $(TILE_FINAL)
	@$(call tile_stamp,$@,flow/tile/abstract.tcl $(TILE_COMMON) $(TILE_DIR)/final.odb)

$(TILE_VIEW_LEF): $(TILE_DIR)/abstract.sum
	@$(call tile_run,abstract_final,$(TILE_ENV) ABSTRACT_STAGE=final $(PNR_SCRIPT) flow/tile/abstract.tcl,$(TILE_DIR)/final.lef)
	cp $(TILE_DIR)/final.lef $@

$(TILE_DIR)/views_%.sum: FORCE | $(TILE_FINAL)
	@$(call tile_stamp,$@,flow/tile/views.tcl $(TILE_COMMON) $(TILE_SDC) $(TILE_DIR)/final.odb $(TILE_DIR)/final.spef)

$(TILE_DIR)/$(TILE_TOP)_%.lib: $(TILE_DIR)/views_%.sum
	@$(call tile_run,views_$*,$(TILE_ENV) LIB_FILES="$(strip $(KIT_VIEW_LIBS_$*))" VIEW_CORNER=$* $(PNR_SCRIPT) flow/tile/views.tcl,$@)

$(TILE_DIR)/gds.sum: FORCE | $(TILE_FINAL)
	@$(call tile_stamp,$@,scripts/write_gds.py $(TILE_DIR)/final.def)

$(TILE_GDS): $(TILE_DIR)/gds.sum
	@$(call tile_run,gds,$(LAYOUT_PYTHON) scripts/write_gds.py --def $(TILE_DIR)/final.def \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --tech $(KIT_LAYER_TECH) --top $(TILE_TOP) --out $@,$@)
	@tail -1 $(TILE_DIR)/logs/gds.log

# The final stage writes the final database, DEF, netlist and SPEF.
$(addprefix $(TILE_DIR)/final.,odb def v spef): $(TILE_FINAL)

# Everything that the top and chip integration take, in one folder.
TILE_HANDOFF      = $(TILE_DIR)/handoff
tile-handoff: $(TILE_GDS) $(TILE_VIEW_LEF) $(TILE_VIEW_LIBS)
	@mkdir -p $(TILE_HANDOFF)
	cp $(TILE_GDS) $(TILE_HANDOFF)/$(TILE_TOP).gds
	cp $(TILE_VIEW_LEF) $(TILE_VIEW_LIBS) $(TILE_HANDOFF)/
	cp $(TILE_DIR)/final.v $(TILE_HANDOFF)/$(TILE_TOP).v
	cp $(TILE_DIR)/final.spef $(TILE_HANDOFF)/$(TILE_TOP).spef
	cp $(TILE_SDC) $(TILE_HANDOFF)/$(TILE_TOP).sdc
	@ls $(TILE_HANDOFF)

# ---------------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------------
# make tile-eco ECO_CHANGES=FILE makes the changes of FILE (Tcl, redrive
# commands) on a copy of the routed tile in TILE_ECO_DIR, streams its GDS and
# compares that with the base GDS. The base tile is left as it is.
ECO_CHANGES      ?=
TILE_ECO_DIR     ?= $(TILE_DIR)/eco
TILE_ECO_CONFIG   = signoff/dunlin_tile_eco.toml

# $(call tile_eco,FOLDER,CHANGES): the stage's outputs stay when it fails, for
# the metal-only check.
tile_eco = rm -rf $(1) && mkdir -p $(1)/logs $(1)/reports && echo "tile: eco $(2) in $(1)" && \
           cp $(TILE_DIR)/final.odb $(1)/base.odb && cp $(TILE_DIR)/final.def $(1)/base.def && \
           cp $(TILE_GDS) $(1)/base.gds && cp $(2) $(1)/changes.tcl && \
           start=$$(date +%s) && \
           { $(TILE_LATE_ENV) TILE_DIR=$(1) ECO_BASE=$(1)/base.odb ECO_CHANGES=$(1)/changes.tcl \
               $(PNR_SCRIPT) flow/tile/eco.tcl > $(1)/logs/eco.log 2>&1; echo $$? > $(1)/eco.status; } && \
           echo "eco $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/eco.status)" >> $(1)/reports/runtime.txt && \
           { test ! -s $(1)/final.def || $(LAYOUT_PYTHON) scripts/write_gds.py --def $(1)/final.def \
               --lef $(KIT_LEFS) --gds $(KIT_GDS) --tech $(KIT_LAYER_TECH) --top $(TILE_TOP) \
               --out $(1)/final.gds > $(1)/logs/gds.log 2>&1 || { tail -5 $(1)/logs/gds.log; exit 1; }; }

# $(call tile_metal_only,FOLDER)
tile_metal_only = $(LAYOUT_PYTHON) scripts/check_gds_metal_only.py --base $(1)/base.gds \
                    --changed $(1)/final.gds --top $(TILE_TOP) --tech $(KIT_LAYER_TECH) \
                    --report $(1)/reports/metal_only.rpt --threads $(THREADS)

tile-eco: $(TILE_GDS)
	@test -n "$(ECO_CHANGES)" && test -r "$(ECO_CHANGES)" || \
	  { echo "tile-eco: give a readable change list as ECO_CHANGES=FILE"; exit 1; }
	@$(call tile_eco,$(TILE_ECO_DIR),$(ECO_CHANGES))
	@if [ "$$(cat $(TILE_ECO_DIR)/eco.status)" != 0 ]; then \
	  tail -20 $(TILE_ECO_DIR)/logs/eco.log; echo "tile-eco: the stage failed, log $(TILE_ECO_DIR)/logs/eco.log"; exit 1; fi
	@cat $(TILE_ECO_DIR)/reports/eco.changes.rpt $(TILE_ECO_DIR)/reports/eco.summary.rpt
	@$(call tile_metal_only,$(TILE_ECO_DIR))

# Equivalence of the changed netlist with the RTL, as for the final tile. The
# proof's hints come from synthesis, one folder up.
tile-eco-equiv:
	@test -s $(TILE_ECO_DIR)/final.odb || { echo "tile-eco-equiv: no changed tile, run make tile-eco first"; exit 1; }
	@rm -rf $(TILE_ECO_DIR)/1_synth.stages $(TILE_ECO_DIR)/1_synth.hints && cp -r $(TILE_DIR)/1_synth.stages $(TILE_DIR)/1_synth.hints $(TILE_ECO_DIR)/
	@echo "tile: eco_equiv"
	@$(TILE_ENV) TILE_DIR=$(TILE_ECO_DIR) TILE_STAGE=$(TILE_ECO_DIR)/final.odb $(EQUIV_TILE) \
	  > $(TILE_ECO_DIR)/logs/eco_equiv.log 2>&1 || \
	  { tail -20 $(TILE_ECO_DIR)/logs/eco_equiv.log; echo "tile-eco-equiv: failed, log $(TILE_ECO_DIR)/logs/eco_equiv.log"; exit 1; }
	@tail -2 $(TILE_ECO_DIR)/logs/eco_equiv.log

# Sign-off's timing and frozen checks on the changed tile.
tile-eco-signoff:
	$(SIGNOFF_RUN) $(TILE_ECO_CONFIG) -D layout=eco/final --only timing,frozen \
	  --out $(TILE_DIR)/eco_signoff -j $(THREADS)

# Each recipe is a change list that one check must refuse. For metal_only the
# change moves a base cell, and the stage and the metal-only check must both
# fail, the check on the item of the recipe's 'fails:' line. For equiv the
# change is metal-only but alters the function, and the stage and the
# metal-only check must pass and the proof find a difference ('fails:
# difference').
TILE_ECO_CASES    = $(shell grep -l '^# fails: ' tests/cases/eco_*.tcl)
TILE_ECO_CASE_DIR = $(TILE_DIR)/eco_cases

tile-eco-cases: $(TILE_GDS)
	@for recipe in $(TILE_ECO_CASES); do \
	  folder=$(TILE_ECO_CASE_DIR)/$$(basename $$recipe .tcl); \
	  check=$$(sed -n 's/^# check: //p' $$recipe); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  $(call tile_eco,$$folder,$$recipe) || exit 1; \
	  test -s $$folder/final.gds || { echo "$$recipe: the stage wrote no layout"; tail -20 $$folder/logs/eco.log; exit 1; }; \
	  if $(call tile_metal_only,$$folder) > $$folder/logs/metal_only.log 2>&1; then metal=pass; else metal=fail; fi; \
	  case $$check in \
	    metal_only) \
	      if [ "$$(cat $$folder/eco.status)" = 0 ]; then echo "$$recipe: the stage passed a bad change"; exit 1; fi; \
	      echo "$$recipe: the stage failed as it should: $$(grep -o 'eco: base cells changed.*' $$folder/logs/eco.log | head -1)"; \
	      if [ $$metal = pass ]; then echo "$$recipe: the metal-only check passed a bad input"; exit 1; fi; \
	      grep -q "^FAIL $$item " $$folder/reports/metal_only.rpt || \
	        { echo "$$recipe: $$item did not fail"; cat $$folder/reports/metal_only.rpt; exit 1; }; \
	      echo "$$recipe: the metal-only check failed as it should:"; grep "^FAIL" $$folder/reports/metal_only.rpt | cut -c1-240 ;; \
	    equiv) \
	      if [ "$$(cat $$folder/eco.status)" != 0 ] || [ $$metal != pass ]; then \
	        echo "$$recipe: the stage or the metal-only check failed, so the proof would not be reached"; tail -5 $$folder/logs/eco.log; exit 1; fi; \
	      if $(MAKE) --no-print-directory tile-eco-equiv TILE_ECO_DIR=$$folder > $$folder/logs/make_equiv.log 2>&1; then \
	        echo "$$recipe: the proof passed a bad change"; exit 1; fi; \
	      [ "$$item" = difference ] || { echo "$$recipe: an equiv recipe fails on 'difference' only"; exit 1; }; \
	      grep -qF -- '$(EQUIV_DIFFERENCE)' $$folder/logs/eco_equiv.log || \
	        { echo "$$recipe: the proof did not find a difference"; tail -5 $$folder/logs/eco_equiv.log; exit 1; }; \
	      echo "$$recipe: the proof found a difference, as it should" ;; \
	    *) echo "$$recipe: no 'check:' line naming metal_only or equiv"; exit 1 ;; \
	  esac; \
	done

# The rehearsal: one change that keeps the function, proved, timed and
# compared, then the bad change.
TILE_ECO_REHEARSAL = tests/cases/eco_two_inverters.tcl

tile-eco-rehearsal:
	$(MAKE) --no-print-directory tile-eco ECO_CHANGES=$(TILE_ECO_REHEARSAL)
	$(MAKE) --no-print-directory tile-eco-equiv
	$(MAKE) --no-print-directory tile-eco-signoff
	$(MAKE) --no-print-directory tile-eco-cases

# Picture of the placed tile.
$(TILE_PLACED).png: $(TILE_PLACED).odb flow/tile/image.tcl
	@$(call tile_run,image,$(TILE_ENV) TILE_STAGE=$(TILE_PLACED) $(VIEW_SCRIPT) flow/tile/image.tcl,$@)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: tile-eco tile-eco-equiv tile-eco-signoff tile-eco-cases tile-eco-rehearsal tile-equiv-final tile-gds tile-handoff tile-synth tile-cts tile-groute tile-route tile-finish tile-floorplan tile-gpl tile-place tile-equiv tile-check tile-check-cases tile-stage-check-cases tile-early tile-image tile-abstract tile-views FORCE

tile-synth: $(TILE_DIR)/1_synth.v
tile-cts: $(TILE_DIR)/8_cts.odb
tile-groute: $(TILE_DIR)/9_global_route.odb
tile-route: $(TILE_DIR)/10_detail_route.odb
tile-finish: $(TILE_DIR)/11_finish.odb
tile-floorplan: $(TILE_DIR)/3_pdn.odb
tile-gpl: $(TILE_DIR)/6_scan_stitch.odb
tile-place: $(TILE_PLACED).odb
tile-equiv: $(TILE_DIR)/equiv.pass
tile-equiv-final: $(TILE_DIR)/equiv_final.pass
tile-image: $(TILE_PLACED).png
tile-abstract: $(TILE_PLACED).lef
tile-views: $(TILE_VIEW_LEF) $(TILE_VIEW_LIBS)
tile-gds: $(TILE_GDS)

FORCE:

# ---------------------------------------------------------------------------
# The floorplan check on bad inputs
# ---------------------------------------------------------------------------
# Each recipe edits the placed DEF; the check must fail on the item that the
# recipe's 'fails:' line names.
TILE_CHECK_CASES  = $(wildcard tests/cases/check_floorplan_*.sed)

tile-check-cases: $(TILE_PLACED).odb
	@for recipe in $(TILE_CHECK_CASES); do \
	  case=$(TILE_DIR)/check_cases/$$(basename $$recipe .sed); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  mkdir -p $$case; \
	  sed -f $$recipe $(TILE_PLACED).def > $$case/placed.def; \
	  if cmp -s $$case/placed.def $(TILE_PLACED).def; then echo "$$recipe: changed nothing"; exit 1; fi; \
	  if $(TILE_ENV) TILE_STAGE=$$case/placed CHECK_REPORT=$$case/check.rpt \
	       $(VIEW_SCRIPT) scripts/check_floorplan.tcl > $$case/check.log 2>&1; then \
	    echo "$$recipe: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item " $$case/check.rpt || { echo "$$recipe: $$item did not fail"; cat $$case/check.rpt; exit 1; }; \
	  echo "$$recipe: failed as it should:"; grep "^FAIL" $$case/check.rpt; \
	done

# ---------------------------------------------------------------------------
# The stages' own checks on bad inputs
# ---------------------------------------------------------------------------
# The unedited placed tile must first pass all three checks, so that a fault
# of the driver cannot pass for a check that fails. Each recipe then edits the
# constraints (.sed) or the open database (.tcl), and the check that its
# 'check:' line names must fail with the message of its 'fails:' line.
TILE_STAGE_CHECKS       = check_constraints check_supplies check_legal
TILE_STAGE_CHECK_CASES  = $(wildcard tests/cases/stage_check_*)
TILE_STAGE_CHECK_DIR    = $(TILE_DIR)/stage_check_cases

# $(call tile_stage_check,FOLDER,CHECKS,SDC,RECIPE)
tile_stage_check = $(TILE_ENV) TILE_DIR=$(1) TILE_SDC=$(3) CHECK_STAGE=$(TILE_PLACED) \
                   CHECK_NAMES="$(2)" CHECK_RECIPE=$(4) CHECK_REPORT=$(1)/check.rpt CHECK_DEF=$(1)/placed.def \
                   $(PNR_SCRIPT) flow/tile/stage_check.tcl > $(1)/check.log 2>&1

tile-stage-check-cases: $(TILE_PLACED).odb
	@rm -rf $(TILE_STAGE_CHECK_DIR); good=$(TILE_STAGE_CHECK_DIR)/unedited; mkdir -p $$good; \
	if ! $(call tile_stage_check,$$good,$(TILE_STAGE_CHECKS),$(TILE_SDC),) || \
	   ! printf 'PASS %s\n' $(TILE_STAGE_CHECKS) | cmp -s - $$good/check.rpt; then \
	  echo "unedited tile: the checks did not all pass"; cat $$good/check.rpt 2>/dev/null; tail -5 $$good/check.log; exit 1; \
	fi; \
	echo "unedited tile: $$(tr '\n' ' ' < $$good/check.rpt)"; \
	for recipe in $(TILE_STAGE_CHECK_CASES); do \
	  name=$$(basename $$recipe); folder=$(TILE_STAGE_CHECK_DIR)/$${name%.*}; \
	  check=$$(sed -n 's/^# check: //p' $$recipe); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  if [ -z "$$check" ] || [ -z "$$item" ]; then echo "$$recipe: no 'check:' or 'fails:' line"; exit 1; fi; \
	  mkdir -p $$folder; sdc=$(TILE_SDC); edit=; \
	  case $$recipe in \
	    *.sed) sdc=$$folder/constraints.sdc; sed -f $$recipe $(TILE_SDC) > $$sdc; \
	           if cmp -s $$sdc $(TILE_SDC); then echo "$$recipe: changed nothing"; exit 1; fi ;; \
	    *.tcl) edit=$$recipe ;; \
	    *)     echo "$$recipe: neither a .sed nor a .tcl recipe"; exit 1 ;; \
	  esac; \
	  if $(call tile_stage_check,$$folder,$$check,$$sdc,$$edit); then passed=1; else passed=0; fi; \
	  if [ -n "$$edit" ] && cmp -s $$folder/placed.def $$good/placed.def; then echo "$$recipe: changed nothing"; exit 1; fi; \
	  if [ $$passed = 1 ]; then echo "$$recipe: the check passed a bad input"; exit 1; fi; \
	  grep -s "^FAIL $$check " $$folder/check.rpt | grep -qF -- "$$item" || \
	    { echo "$$recipe: $$check did not fail with '$$item'"; cat $$folder/check.rpt 2>/dev/null; tail -5 $$folder/check.log; exit 1; }; \
	  echo "$$recipe: failed as it should:"; grep "^FAIL" $$folder/check.rpt | cut -c1-240; \
	done

# The stamps of the views are kept, or every call would write the views again.
.SECONDARY: $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_DIR)/views_$(corner).sum)
