# ---------------------------------------------------------------------------
# cell_report.mk : the top's own cells by kind, stage and region
# ---------------------------------------------------------------------------

# The stages are read as they stand and never built here: a missing database
# stops the target. Each earlier stage leaves its kinds in a counts file and a
# report of its own; the last stage's report tabulates them all.
CELL_REPORT_STAGES ?= 9_detail_place 10_cts 11_global_route 13_finish
CELL_REPORT_DIR     = $(TOP_DIR)/reports/cell_report
CELL_REPORT_THREADS = 1

# One database at a time in each session.
# $(call cell_report,STAGE,STAGE_COUNTS,REPORT)
cell_report = $(TOP_ENV) CELL_REPORT_DB=$(TOP_DIR)/$(1).odb CELL_REPORT_COUNTS=$(CELL_REPORT_DIR)/$(1).counts \
              CELL_REPORT_STAGES="$(2)" CELL_REPORT_OUT=$(3) \
              $(PNR_SCRIPT) flow/top/cell_report.tcl > $(CELL_REPORT_DIR)/$(1).log 2>&1 || \
              { tail -5 $(CELL_REPORT_DIR)/$(1).log; exit 1; }

.PHONY: top-cell-report

top-cell-report: THREADS = $(CELL_REPORT_THREADS)
top-cell-report:
	@rm -rf $(CELL_REPORT_DIR); mkdir -p $(CELL_REPORT_DIR)
	@for stage in $(filter-out $(lastword $(CELL_REPORT_STAGES)),$(CELL_REPORT_STAGES)); do \
	  echo "cell report: $$stage"; \
	  $(call cell_report,$$stage,,$(CELL_REPORT_DIR)/$$stage.rpt); \
	done
	@echo "cell report: $(lastword $(CELL_REPORT_STAGES))"
	@$(call cell_report,$(lastword $(CELL_REPORT_STAGES)),$(foreach stage,$(filter-out $(lastword $(CELL_REPORT_STAGES)),$(CELL_REPORT_STAGES)),$(CELL_REPORT_DIR)/$(stage).counts),$(TOP_DIR)/reports/cell_report.rpt)
	@cat $(TOP_DIR)/reports/cell_report.rpt
