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
	@rm -rf $(TILE_DIR)/1_synth.stages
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
TILE_LATE_ENV     = $(TILE_ENV) FAST_LIB_FILES="$(strip $(KIT_FAST_LIBS))"

tile_late_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
                  printf '%s\n' '$(TILE_LATE_ENV)' '$(TOOL_STAMP)' >> $(1).new && \
                  { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

define tile_late_stage
$(TILE_DIR)/$(1).sum: FORCE | $(TILE_DIR)/$(3)
	@$$(call tile_late_stamp,$$@,flow/tile/$(2).tcl $(TILE_COMMON) $(TILE_SDC) $(TILE_DIR)/$(3))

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

# Picture of the placed tile.
$(TILE_PLACED).png: $(TILE_PLACED).odb flow/tile/image.tcl
	@$(call tile_run,image,$(TILE_ENV) TILE_STAGE=$(TILE_PLACED) $(VIEW_SCRIPT) flow/tile/image.tcl,$@)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: tile-equiv-final tile-gds tile-handoff tile-synth tile-cts tile-groute tile-route tile-finish tile-floorplan tile-gpl tile-place tile-equiv tile-check tile-check-cases tile-stage-check-cases tile-early tile-image tile-abstract tile-views FORCE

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
