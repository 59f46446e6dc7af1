# ---------------------------------------------------------------------------
# top.mk : top-level flow, synthesis to the final layout
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C) in the RVT and LVT flavours, RVT first.
FLOW_HOME        ?= /opt/orfs/flow
KIT_DIR          ?= $(FLOW_HOME)/platforms/asap7
TOP_FLAVOURS      = RVT LVT
TOP_SLOW_LIBS     = $(foreach vt,$(TOP_FLAVOURS), \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_LEFS          = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
TOP_DIR          ?= build/top
TOP_JSON          = designs/dunlin_ufd.json
TOP_RTL          ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC           = constraints/dunlin_ufd.sdc
TOP_COMMON        = flow/top/setup.tcl
TOP_SYNTH_NETLIST = $(TOP_DIR)/1_synth.v

# The hardened tile's abstract and slow timing view, from the tile's own flow
# (make tile-views), which layout makes first where they are missing. Synthesis
# waits for the slow view too: taken only where it already existed, it left a
# clean build's top synthesized on the tile's ports alone, and the next make
# synthesized the top again.
TOP_TILE_DIR     ?= build/tile
TILE_LEF         ?= $(TOP_TILE_DIR)/dunlin_tile.lef
TILE_LIB_SLOW    ?= $(TOP_TILE_DIR)/dunlin_tile_slow.lib
TOP_TILE_LIB      = $(TILE_LIB_SLOW)

# Bumps: pitch and pad in um.
BUMP_PITCH        = 50
BUMP_PAD          = 20

# Everything a stage reads besides its files; it is part of each stamp. The
# constraints run without SIGNOFF_MODE, in the flow's own mode.
TOP_ENV           = TOP_DIR=$(TOP_DIR) TOP_SDC=$(TOP_SDC) \
                    TOP_RTL="$(strip $(TOP_RTL))" \
                    LEF_FILES="$(strip $(TOP_LEFS))" LIB_FILES="$(strip $(TOP_SLOW_LIBS))" \
                    TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB_SLOW) \
                    PLATFORM_DIR=$(KIT_DIR) THREADS=$(THREADS) \
                    BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD)

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage's stamp lists the sha256 of each input, the settings above and the
# tools' versions; the stage depends on the stamp alone, so it reruns when an
# input's content changes, never for a date.
# $(call top_stamp,STAMP,FILES)
top_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
            printf '%s\n' '$(TOP_ENV)' '$(TOOL_STAMP)' >> $(1).new && \
            { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

# $(call top_run,STAGE,COMMAND,OUTPUTS): log and wall time; a stage that fails
# leaves none of its outputs.
top_run = mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports && echo "top: $(1)" && \
          start=$$(date +%s) && \
          { $(2) > $(TOP_DIR)/logs/$(1).log 2>&1 || \
            { tail -40 $(TOP_DIR)/logs/$(1).log; rm -rf $(3); \
              echo "top: $(1) failed, log $(TOP_DIR)/logs/$(1).log"; exit 1; }; } && \
          echo "$(1) $$(( $$(date +%s) - start )) s" >> $(TOP_DIR)/reports/runtime.txt

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(TOP_DIR)/1_synth.sum: FORCE | $(TOP_TILE_LIB)
	@$(call top_stamp,$@,tools/synth_top.tcl $(TOP_SDC) $(TOP_RTL) $(TOP_TILE_LIB))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.sum
	@rm -rf $(TOP_DIR)/synth.stages $(TOP_DIR)/synth.hints
	@$(call top_run,1_synth,$(TOP_ENV) TILE_LIB=$(TOP_TILE_LIB) $(SYNTH) tools/synth_top.tcl,$@)
	@cat $(TOP_DIR)/reports/synth.summary.rpt

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# $(call top_stage,STAGE,SCRIPT,INPUT): each stage reads the one before and
# saves STAGE.odb and STAGE.def.
define top_stage
$(TOP_DIR)/$(1).sum: FORCE | $(TOP_DIR)/$(3) $(TILE_LEF) $(TILE_LIB_SLOW)
	@$$(call top_stamp,$$@,flow/top/$(2).tcl $(TOP_COMMON) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB_SLOW) $(TOP_DIR)/$(3))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sum
	@rm -f $$@ $(TOP_DIR)/$(1).def
	@$$(call top_run,$(1),$(TOP_ENV) $(PNR_SCRIPT) flow/top/$(2).tcl,$$@ $(TOP_DIR)/$(1).def)
endef

$(eval $(call top_stage,2_floorplan,floorplan,1_synth.v))
$(eval $(call top_stage,3_macro_place,macro_place,2_floorplan.odb))
$(eval $(call top_stage,4_pins,pins,3_macro_place.odb))
$(eval $(call top_stage,5_pdn,pdn,4_pins.odb))
$(eval $(call top_stage,6_scan_swap,scan_swap,5_pdn.odb))
$(eval $(call top_stage,7_global_place,global_place,6_scan_swap.odb))
$(eval $(call top_stage,8_scan_stitch,scan_stitch,7_global_place.odb))
$(eval $(call top_stage,9_detail_place,detail_place,8_scan_stitch.odb))

TOP_PLACED        = $(TOP_DIR)/9_detail_place

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------------------
# From the clock tree on, each stage reads the fast corner's Liberty and the tile's
# fast view beside the slow ones, for hold. Their settings and common procedures
# (flow/top/corners.tcl) are part of these stamps only.
TOP_FAST_LIBS     = $(subst _SS_,_FF_,$(TOP_SLOW_LIBS))
TILE_LIB_FAST    ?= $(TOP_TILE_DIR)/dunlin_tile_fast.lib
TOP_LATE_COMMON   = $(TOP_COMMON) flow/top/corners.tcl $(PNR_REPAIR_HOOK)
TOP_LATE_ENV      = $(TOP_ENV) FAST_LIB_FILES="$(strip $(TOP_FAST_LIBS))" TILE_LIB_FAST=$(TILE_LIB_FAST) \
                    REPAIR_HOOK=$(PNR_REPAIR_HOOK)

top_late_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
                 printf '%s\n' '$(TOP_LATE_ENV)' '$(TOOL_STAMP)' >> $(1).new && \
                 { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

# $(call top_late_stage,STAGE,SCRIPT,INPUT,MORE_OUTPUTS)
define top_late_stage
$(TOP_DIR)/$(1).sum: FORCE | $(TOP_DIR)/$(3) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
	@$$(call top_late_stamp,$$@,flow/top/$(2).tcl $(TOP_LATE_COMMON) $(TOP_SDC) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TOP_DIR)/$(3))

$(TOP_DIR)/$(1).odb: $(TOP_DIR)/$(1).sum
	@rm -f $$@ $(TOP_DIR)/$(1).def $(4)
	@$$(call top_run,$(1),$(TOP_LATE_ENV) $(PNR_SCRIPT) flow/top/$(2).tcl,$$@ $(TOP_DIR)/$(1).def $(4))
	@cat $(TOP_DIR)/reports/$(1).summary.rpt
endef

TOP_FINAL_FILES   = $(addprefix $(TOP_DIR)/final.,odb def v spef)

$(eval $(call top_late_stage,10_cts,cts,9_detail_place.odb))
$(eval $(call top_late_stage,11_global_route,global_route,10_cts.odb,$(TOP_DIR)/11_global_route.guide))
$(eval $(call top_late_stage,12_detail_route,detail_route,11_global_route.odb))
$(eval $(call top_late_stage,13_finish,finish,12_detail_route.odb,$(TOP_FINAL_FILES)))

TOP_FINAL         = $(TOP_DIR)/final
$(TOP_FINAL_FILES): $(TOP_DIR)/13_finish.odb

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The top's DEF streamed with the kit's cell layouts and the tile's own GDS. The
# tile's GDS comes from the tile's flow; without it the target stops. The reader
# takes relative LEF and GDS paths from the DEF's folder, so all are absolute.
TILE_GDS         ?= $(TOP_TILE_DIR)/final.gds
TOP_CELL_GDS      = $(foreach vt,R L,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/gds.sum: FORCE | $(TOP_DIR)/13_finish.odb $(TILE_GDS)
	@$(call top_stamp,$@,scripts/write_gds.py $(TOP_FINAL).def $(TILE_LEF) $(TILE_GDS))

$(TOP_FINAL).gds: $(TOP_DIR)/gds.sum
	@$(call top_run,gds,$(LAYOUT_PYTHON) scripts/write_gds.py --def $(TOP_FINAL).def \
	  --lef $(abspath $(TOP_LEFS) $(TILE_LEF)) --gds $(abspath $(TOP_CELL_GDS) $(TILE_GDS)) \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --top dunlin_ufd --out $@,$@)

# ---------------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------------
# make top-eco ECO_CHANGES=FILE makes the changes of FILE (Tcl) on a copy of the routed
# top, in TOP_ECO_DIR, and streams its GDS as the top's GDS step does. The base
# layout is left as it is.
ECO_CHANGES      ?=
TOP_ECO_DIR      ?= $(TOP_DIR)/eco

top-eco: $(TOP_DIR)/13_finish.odb | $(TILE_GDS)
	@test -n "$(ECO_CHANGES)" && test -r "$(ECO_CHANGES)" || \
	  { echo "top-eco: give a readable change list as ECO_CHANGES=FILE"; exit 1; }
	@rm -rf $(TOP_ECO_DIR); mkdir -p $(TOP_ECO_DIR)
	cp $(TOP_FINAL).odb $(TOP_ECO_DIR)/base.odb
	cp $(TOP_FINAL).def $(TOP_ECO_DIR)/base.def
	cp $(ECO_CHANGES) $(TOP_ECO_DIR)/changes.tcl
	@$(call top_run,eco,$(TOP_LATE_ENV) TOP_DIR=$(TOP_ECO_DIR) ECO_BASE=$(TOP_ECO_DIR)/base.odb \
	  ECO_CHANGES=$(TOP_ECO_DIR)/changes.tcl $(PNR_SCRIPT) flow/top/eco.tcl,$(TOP_ECO_DIR)/final.odb)
	@cat $(TOP_ECO_DIR)/reports/eco.summary.rpt $(TOP_ECO_DIR)/reports/eco.changes.rpt
	@$(call top_run,eco_gds,$(LAYOUT_PYTHON) scripts/write_gds.py --def $(TOP_ECO_DIR)/final.def \
	  --lef $(abspath $(TOP_LEFS) $(TILE_LEF)) --gds $(abspath $(TOP_CELL_GDS) $(TILE_GDS)) \
	  --tech $(KIT_DIR)/KLayout/asap7.lyt --top dunlin_ufd --out $(TOP_ECO_DIR)/final.gds,$(TOP_ECO_DIR)/final.gds)
	@ls -l $(TOP_ECO_DIR)/final.*

# Each bad change list must stop the stage with the message of its 'fails:' line.
TOP_ECO_CASES    = $(wildcard tests/cases/top_eco_*.tcl)
TOP_ECO_CASE_DIR = $(TOP_DIR)/eco_cases

top-eco-cases: $(TOP_DIR)/13_finish.odb
	@if [ -z "$(TOP_ECO_CASES)" ]; then echo "top-eco-cases: no recipe in tests/cases"; exit 1; fi; \
	for recipe in $(TOP_ECO_CASES); do \
	  folder=$(TOP_ECO_CASE_DIR)/$$(basename $$recipe .tcl); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  if [ -z "$$item" ]; then echo "$$recipe: no 'fails:' line"; exit 1; fi; \
	  rm -rf $$folder; mkdir -p $$folder/reports; \
	  if $(TOP_LATE_ENV) TOP_DIR=$$folder ECO_BASE=$(abspath $(TOP_FINAL)).odb ECO_CHANGES=$$recipe \
	       $(PNR_SCRIPT) flow/top/eco.tcl > $$folder/eco.log 2>&1; then \
	    echo "$$recipe: the stage took a bad change"; exit 1; \
	  fi; \
	  grep -qF -- "$$item" $$folder/eco.log || \
	    { echo "$$recipe: the stage did not stop with '$$item'"; tail -5 $$folder/eco.log; exit 1; }; \
	  echo "$$recipe: stopped as it should:"; grep -F -- "$$item" $$folder/eco.log | head -1 | cut -c1-240; \
	done

# ---------------------------------------------------------------------------
# Bumps and the grid-only IR drop
# ---------------------------------------------------------------------------
# The bump map and the feed points come from the grid of 5_pdn. The committed
# copies (doc/bump_map.csv, signoff/dunlin_ufd.bumps.toml) are renewed by
# make top-bump-map.
$(TOP_DIR)/bump_map.csv: $(TOP_DIR)/5_pdn.odb scripts/gen_bumps.py
	python3 scripts/gen_bumps.py $(TOP_DIR)/5_pdn.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
	  --tile-lef $(TILE_LEF) --map $(TOP_DIR)/bump_map.csv --feeds $(TOP_DIR)/bump_feeds.csv \
	  --sources $(TOP_DIR)/bump_sources.toml

$(TOP_DIR)/ir_grid/summary.csv: $(TOP_DIR)/bump_map.csv flow/top/ir_grid.tcl $(TOP_COMMON)
	@$(call top_run,ir_grid,$(TOP_ENV) $(PNR_SCRIPT) flow/top/ir_grid.tcl,$@)
	@cat $@

top-bump-map: $(TOP_DIR)/bump_map.csv
	cp $(TOP_DIR)/bump_map.csv doc/bump_map.csv
	cp $(TOP_DIR)/bump_sources.toml signoff/dunlin_ufd.bumps.toml

# ---------------------------------------------------------------------------
# Checks and picture
# ---------------------------------------------------------------------------
# Sign-off's early checks of constraints and taps on the placed DEF.
top-early-placed: $(TOP_PLACED).odb
	$(SIGNOFF_RUN) signoff/dunlin_ufd.toml --early $(TOP_PLACED).def

$(TOP_PLACED).png: $(TOP_PLACED).odb flow/top/image.tcl
	@$(call top_run,image,$(TOP_ENV) TOP_STAGE=$(TOP_PLACED) $(VIEW_SCRIPT) flow/top/image.tcl,$@)

$(TOP_FINAL).png: $(TOP_FINAL).def flow/top/image.tcl
	@$(call top_run,image_final,$(TOP_ENV) TOP_STAGE=$(TOP_FINAL) $(VIEW_SCRIPT) flow/top/image.tcl,$@)

# ---------------------------------------------------------------------------
# The stages' own checks on bad inputs
# ---------------------------------------------------------------------------
# The unedited placed top must first pass all four checks, so that a fault of
# the driver cannot pass for a check that fails. Each recipe then edits the
# constraints (.sed) or the open database (.tcl), and the check that its
# 'check:' line names must fail with the message of its 'fails:' line.
TOP_STAGE_CHECKS       = check_constraints check_supplies check_legal report_spares
TOP_STAGE_CHECK_CASES  = $(wildcard tests/cases/top_stage_check_*)
TOP_STAGE_CHECK_DIR    = $(TOP_DIR)/stage_check_cases

# $(call top_stage_check,FOLDER,CHECKS,SDC,RECIPE)
top_stage_check = $(TOP_ENV) TOP_DIR=$(1) TOP_SDC=$(3) CHECK_STAGE=$(TOP_PLACED) \
                  CHECK_NAMES="$(2)" CHECK_RECIPE=$(4) CHECK_REPORT=$(1)/check.rpt CHECK_DEF=$(1)/placed.def \
                  $(PNR_SCRIPT) flow/top/stage_check.tcl > $(1)/check.log 2>&1

top-stage-check-cases: $(TOP_PLACED).odb
	@rm -rf $(TOP_STAGE_CHECK_DIR); good=$(TOP_STAGE_CHECK_DIR)/unedited; mkdir -p $$good; \
	if ! $(call top_stage_check,$$good,$(TOP_STAGE_CHECKS),$(TOP_SDC),) || \
	   ! printf 'PASS %s\n' $(TOP_STAGE_CHECKS) | cmp -s - $$good/check.rpt; then \
	  echo "unedited top: the checks did not all pass"; cat $$good/check.rpt 2>/dev/null; tail -5 $$good/check.log; exit 1; \
	fi; \
	echo "unedited top: $$(tr '\n' ' ' < $$good/check.rpt)"; \
	if [ -z "$(TOP_STAGE_CHECK_CASES)" ]; then echo "top-stage-check-cases: no recipe in tests/cases"; exit 1; fi; \
	for recipe in $(TOP_STAGE_CHECK_CASES); do \
	  name=$$(basename $$recipe); folder=$(TOP_STAGE_CHECK_DIR)/$${name%.*}; \
	  check=$$(sed -n 's/^# check: //p' $$recipe); \
	  item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  if [ -z "$$check" ] || [ -z "$$item" ]; then echo "$$recipe: no 'check:' or 'fails:' line"; exit 1; fi; \
	  mkdir -p $$folder; sdc=$(TOP_SDC); edit=; \
	  case $$recipe in \
	    *.sed) sdc=$$folder/constraints.sdc; sed -f $$recipe $(TOP_SDC) > $$sdc; \
	           if cmp -s $$sdc $(TOP_SDC); then echo "$$recipe: changed nothing"; exit 1; fi ;; \
	    *.tcl) edit=$$recipe ;; \
	    *)     echo "$$recipe: neither a .sed nor a .tcl recipe"; exit 1 ;; \
	  esac; \
	  if $(call top_stage_check,$$folder,$$check,$$sdc,$$edit); then passed=1; else passed=0; fi; \
	  if [ -n "$$edit" ] && cmp -s $$folder/placed.def $$good/placed.def; then echo "$$recipe: changed nothing"; exit 1; fi; \
	  if [ $$passed = 1 ]; then echo "$$recipe: the check passed a bad input"; exit 1; fi; \
	  grep -s "^FAIL $$check " $$folder/check.rpt | grep -qF -- "$$item" || \
	    { echo "$$recipe: $$check did not fail with '$$item'"; cat $$folder/check.rpt 2>/dev/null; tail -5 $$folder/check.log; exit 1; }; \
	  echo "$$recipe: failed as it should:"; grep "^FAIL" $$folder/check.rpt | cut -c1-240; \
	done

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-finish top-gds top-eco top-eco-cases \
        top-handoff top-views top-views-check top-views-check-cases top-ir-grid top-bump-map top-early-placed top-stage-check-cases \
        top-image top-image-final

top-synth: $(TOP_SYNTH_NETLIST)
top-floorplan: $(TOP_DIR)/5_pdn.odb
top-place: $(TOP_PLACED).odb
top-cts: $(TOP_DIR)/10_cts.odb
top-groute: $(TOP_DIR)/11_global_route.odb
top-route: $(TOP_DIR)/12_detail_route.odb
top-finish: $(TOP_DIR)/13_finish.odb
top-gds: $(TOP_FINAL).gds

# The abstract, and a timing view for each mode and corner on the extracted wires.
# Each view is written by a run of the router of its own, with that corner's Liberty
# of the cells and of the tile alone and the constraints in that mode alone. Each is
# redone when an input's content changes.
TOP_VIEW_LEF      = $(TOP_DIR)/dunlin_ufd.lef
TOP_VIEW_MODES    = func shift array_off
TOP_VIEW_CORNERS  = slow typical fast
TOP_VIEW_NAMES    = $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(mode)_$(corner)))
TOP_VIEW_LIBS     = $(foreach name,$(TOP_VIEW_NAMES),$(TOP_DIR)/dunlin_ufd_$(name).lib)
TOP_KIT_LIBS_slow    = $(TOP_SLOW_LIBS)
TOP_KIT_LIBS_typical = $(subst _SS_,_TT_,$(TOP_SLOW_LIBS))
TOP_KIT_LIBS_fast    = $(TOP_FAST_LIBS)
TOP_TILE_LIB_slow    = $(TILE_LIB_SLOW)
TOP_TILE_LIB_typical = $(TOP_TILE_DIR)/dunlin_tile_typical.lib
TOP_TILE_LIB_fast    = $(TILE_LIB_FAST)

$(TOP_DIR)/abstract.sum: FORCE | $(TOP_DIR)/13_finish.odb $(TILE_LEF) $(TILE_LIB_SLOW)
	@$(call top_stamp,$@,flow/top/abstract.tcl $(TOP_COMMON) $(TILE_LEF) $(TILE_LIB_SLOW) $(TOP_FINAL).odb)

$(TOP_VIEW_LEF): $(TOP_DIR)/abstract.sum
	@$(call top_run,abstract,$(TOP_ENV) $(PNR_SCRIPT) flow/top/abstract.tcl,$@)

# $(call top_view,MODE,CORNER)
define top_view
TOP_VIEW_INPUTS_$(1)_$(2) = flow/top/views.tcl $(TOP_COMMON) $(TOP_SDC) $(TILE_LEF) $(TOP_TILE_LIB_$(2)) $(TOP_KIT_LIBS_$(2))
TOP_VIEW_ENV_$(1)_$(2)    = $(TOP_ENV) LIB_FILES="$(strip $(TOP_KIT_LIBS_$(2)))" TILE_LIB=$(TOP_TILE_LIB_$(2)) SIGNOFF_MODE=$(1) VIEW_CORNER=$(2)

$(TOP_DIR)/views_$(1)_$(2).sum: FORCE | $(TOP_DIR)/13_finish.odb $(TILE_LEF) $(TOP_TILE_LIB_$(2))
	@$$(call top_stamp,$$@,$$(TOP_VIEW_INPUTS_$(1)_$(2)) $(TOP_FINAL).odb $(TOP_FINAL).spef)

$(TOP_DIR)/dunlin_ufd_$(1)_$(2).lib: $(TOP_DIR)/views_$(1)_$(2).sum
	@$$(call top_run,views_$(1)_$(2),$$(TOP_VIEW_ENV_$(1)_$(2)) $(PNR_SCRIPT) flow/top/views.tcl,$$@)
endef

$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view,$(mode),$(corner)))))

# ---------------------------------------------------------------------------
# The views against the routed top
# ---------------------------------------------------------------------------
# Each view is read back in a fresh session, as the only Liberty, into a wrapper
# around one block with propagated clocks, the derates, 0 ps port delays and a
# 5 fF load, and every port's setup, hold and clock-to-output figure is compared
# with the routed top's at the same corner and mode, in the view's constraints
# without uncertainty. The top's session runs first and gives the wrapper and the
# clock of each port.
TOP_VIEWS_CHECK_DIR   = $(TOP_DIR)/views_check
TOP_VIEWS_TOLERANCES  = --check-tolerance 1.0 --output-tolerance 2.0
TOP_VIEWS_CHECK_LEFS  = $(firstword $(TOP_LEFS)) $(TOP_VIEW_LEF)
TOP_VIEWS_CASES       = $(wildcard tests/cases/check_views_*.awk)

# $(call top_views_side,FOLDER,VIEW_LIB): the view's own session
top_views_side = CHECK_SIDE=view CHECK_DIR=$(1) VIEW_MODE=$$(cat $(1)/mode) VIEW_LIB=$(2) \
                 LEF_FILES="$(TOP_VIEWS_CHECK_LEFS)" $(PNR_SCRIPT) scripts/check_views.tcl > $(1)/view.log 2>&1

# $(call top_view_check,MODE,CORNER)
define top_view_check
$(TOP_VIEWS_CHECK_DIR)/$(1)_$(2)/verdict.rpt: $(TOP_DIR)/dunlin_ufd_$(1)_$(2).lib $(TOP_VIEW_LEF) FORCE
	@rm -rf $$(@D); mkdir -p $$(@D); echo $(1) > $$(@D)/mode
	@$$(TOP_VIEW_ENV_$(1)_$(2)) CHECK_SIDE=top CHECK_DIR=$$(@D) VIEW_MODE=$(1) \
	  VIEW_SDC=$(TOP_DIR)/views/dunlin_ufd_$(1)_$(2).sdc \
	  $(PNR_SCRIPT) scripts/check_views.tcl > $$(@D)/top.log 2>&1 || \
	  { tail -5 $$(@D)/top.log; echo "views $(1)_$(2): the top's session failed"; exit 1; }
	@$$(call top_views_side,$$(@D),$(TOP_DIR)/dunlin_ufd_$(1)_$(2).lib) || \
	  { tail -5 $$(@D)/view.log; echo "views $(1)_$(2): the view's session failed"; exit 1; }
	@python3 scripts/views_verdict.py --name $(1)_$(2) --top $$(@D)/top.txt --view $$(@D)/view.txt \
	  $(TOP_VIEWS_TOLERANCES) --report $$@.new > /dev/null || true
	@[ -s $$@.new ] && mv $$@.new $$@
endef

$(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_view_check,$(mode),$(corner)))))

top-views-check: $(foreach name,$(TOP_VIEW_NAMES),$(TOP_VIEWS_CHECK_DIR)/$(name)/verdict.rpt)
	@failed=0; for name in $(TOP_VIEW_NAMES); do \
	  report=$(TOP_VIEWS_CHECK_DIR)/$$name/verdict.rpt; \
	  grep -v "^FAIL $$name " $$report; grep "^FAIL $$name " $$report | head -5; \
	  [ "$$(tail -1 $$report)" = "PASS $$name" ] || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "top-views-check: a view and the top disagree"; exit 1; fi

# Each recipe edits one view ('view:' names its mode and corner), and the check of
# that view must then fail with the item of its 'fails:' line.
top-views-check-cases: top-views-check
	@[ -n "$(TOP_VIEWS_CASES)" ] || { echo "top-views-check-cases: no recipe tests/cases/check_views_*.awk"; exit 1; }
	@for recipe in $(TOP_VIEWS_CASES); do \
	  name=$$(sed -n 's/^# view: //p' $$recipe); item=$$(sed -n 's/^# fails: //p' $$recipe); \
	  good=$(TOP_VIEWS_CHECK_DIR)/$$name; folder=$(TOP_VIEWS_CHECK_DIR)/cases/$$(basename $$recipe .awk); \
	  [ -n "$$item" ] && [ -s $$good/top.txt ] || { echo "$$recipe: no 'fails:' line or no view $$name"; exit 1; }; \
	  rm -rf $$folder; mkdir -p $$folder; cp $$good/mode $$good/ports.txt $$good/wrapper.v $$good/top.txt $$folder/; \
	  awk -f $$recipe $(TOP_DIR)/dunlin_ufd_$$name.lib > $$folder/edited.lib; \
	  if cmp -s $$folder/edited.lib $(TOP_DIR)/dunlin_ufd_$$name.lib; then echo "$$recipe: changed nothing"; exit 1; fi; \
	  $(call top_views_side,$$folder,$$folder/edited.lib) || { tail -5 $$folder/view.log; echo "$$recipe: the view's session failed"; exit 1; }; \
	  if python3 scripts/views_verdict.py --name $$name --top $$folder/top.txt --view $$folder/view.txt \
	       $(TOP_VIEWS_TOLERANCES) --report $$folder/verdict.rpt > /dev/null; then \
	    echo "$$recipe: the check passed a bad view"; exit 1; \
	  fi; \
	  grep "^FAIL $$name " $$folder/verdict.rpt | grep -qF -- "$$item" || \
	    { echo "$$recipe: the check did not fail with '$$item'"; cat $$folder/verdict.rpt; exit 1; }; \
	  echo "$$recipe: failed as it should:"; grep "^FAIL" $$folder/verdict.rpt; \
	done

# Everything that chip integration takes, in one folder.
TOP_HANDOFF       = $(TOP_DIR)/handoff
top-handoff: $(TOP_FINAL).gds $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS) tile-handoff
	@mkdir -p $(TOP_HANDOFF)
	rm -f $(TOP_HANDOFF)/dunlin_ufd*.lib
	cp $(TOP_FINAL).gds $(TOP_HANDOFF)/dunlin_ufd.gds
	cp $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS) $(TOP_HANDOFF)/
	cp $(TOP_FINAL).def $(TOP_HANDOFF)/dunlin_ufd.def
	cp $(TOP_FINAL).v $(TOP_HANDOFF)/dunlin_ufd.v
	cp $(TOP_FINAL).spef $(TOP_HANDOFF)/dunlin_ufd.spef
	cp $(TOP_SDC) $(TOP_HANDOFF)/dunlin_ufd.sdc
	cp flow/top/dunlin_ufd.upf $(TOP_HANDOFF)/dunlin_ufd.upf
	@ls $(TOP_HANDOFF)
top-views: $(TOP_VIEW_LIBS)
top-ir-grid: $(TOP_DIR)/ir_grid/summary.csv
top-image: $(TOP_PLACED).png
top-image-final: $(TOP_FINAL).png

FORCE:

clean::
	rm -rf $(TOP_DIR)
