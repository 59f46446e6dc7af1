# ---------------------------------------------------------------------------
# cell_report.mk : placed cells by kind and stage at both levels
# ---------------------------------------------------------------------------

# The stages are read as they stand and never built here: a missing database
# stops the target. Each earlier stage leaves its kinds in a counts file and a
# report of its own; the last stage's report tabulates them all. The top's
# report also counts its own cells by column, zone and unit.
CELL_REPORT_STAGES      ?= 9_detail_place 10_cts 11_global_route 13_finish
CELL_REPORT_TILE_STAGES ?= 7_detail_place 8_cts 9_global_route 11_finish
CELL_REPORT_THREADS      = 1

# One database at a time in each session.
# $(call cell_report,FOLDER,ENVIRONMENT,SCRIPT,STAGE,STAGE_COUNTS,REPORT)
cell_report = $(2) CELL_REPORT_DB=$(1)/$(4).odb CELL_REPORT_COUNTS=$(1)/reports/cell_report/$(4).counts \
              CELL_REPORT_STAGES="$(5)" CELL_REPORT_OUT=$(6) \
              $(PNR_SCRIPT) $(3) > $(1)/reports/cell_report/$(4).log 2>&1 || \
              { tail -5 $(1)/reports/cell_report/$(4).log; exit 1; }

# $(call stage_counts,FOLDER,STAGES): the counts files of all stages but the last.
stage_counts = $(foreach stage,$(filter-out $(lastword $(2)),$(2)),$(1)/reports/cell_report/$(stage).counts)

# $(call cell_reports,FOLDER,ENVIRONMENT,SCRIPT,STAGES)
cell_reports = rm -rf $(1)/reports/cell_report; mkdir -p $(1)/reports/cell_report; \
               for stage in $(filter-out $(lastword $(4)),$(4)); do \
                 echo "cell report: $$stage"; \
                 $(call cell_report,$(1),$(2),$(3),$$stage,,$(1)/reports/cell_report/$$stage.rpt); \
               done; \
               echo "cell report: $(lastword $(4))"; \
               $(call cell_report,$(1),$(2),$(3),$(lastword $(4)),$(call stage_counts,$(1),$(4)),$(1)/reports/cell_report.rpt); \
               cat $(1)/reports/cell_report.rpt

.PHONY: top-cell-report tile-cell-report

top-cell-report: THREADS = $(CELL_REPORT_THREADS)
top-cell-report:
	@$(call cell_reports,$(TOP_DIR),$(TOP_ENV),flow/top/cell_report.tcl,$(CELL_REPORT_STAGES))

tile-cell-report: THREADS = $(CELL_REPORT_THREADS)
tile-cell-report:
	@$(call cell_reports,$(TILE_DIR),$(TILE_ENV),flow/tile/cell_report.tcl,$(CELL_REPORT_TILE_STAGES))
