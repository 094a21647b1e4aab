# ----------------------------------------------------------------------
# reports.mk
# Clock tree and cell reports in every mode and corner
# ----------------------------------------------------------------------

REPORT_DB      ?= $(FIX_RESULTS)/6_final.odb
REPORT_SPEF    ?= $(FIX_RESULTS)/6_final.spef
REPORT_DIR     ?= build/reports
REPORT_JOBS    ?= 4
REPORT_TIMEOUT ?= 1800
REPORT_MODES   ?= func shift
REPORT_CORNERS ?= slow typical fast

REPORT_RUNS = $(foreach script,clock cell,$(foreach mode,$(REPORT_MODES),\
                $(foreach corner,$(REPORT_CORNERS),$(script)_$(mode)_$(corner))))

.PHONY: reports reports-bad

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Each run is one single-threaded OpenROAD session, REPORT_JOBS at a time.
# Every run ends its file with the session's exit status, so a run that
# crashed or timed out fails the summary even when it printed no FAIL.
define report_session
REPORT_DB=$(1) REPORT_SPEF=$(2) REPORT_CASE=$(3) REPORT_MODE=$(4) REPORT_CORNER=$(5) \
  REPORT_OUT=$(6) FLOW_HOME=$(FLOW_HOME) \
  timeout $(REPORT_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit scripts/$(7)_report.tcl \
  > $(basename $(6)).log 2>&1; \
  echo "EXIT $$?" >> $(6)
endef

reports:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/*.txt $(REPORT_DIR)/*.log
	@$(MAKE) --no-print-directory -j $(REPORT_JOBS) $(REPORT_RUNS:%=$(REPORT_DIR)/%.txt)
	@scripts/report_summary.sh $(REPORT_DIR) $(REPORT_RUNS) > $(REPORT_DIR)/summary.txt; \
	  status=$$?; cat $(REPORT_DIR)/summary.txt; exit $$status

$(REPORT_DIR)/%.txt:
	@set -- $(subst _, ,$*); \
	$(call report_session,$(REPORT_DB),$(REPORT_SPEF),,$$2,$$3,$@,$$1)

# ----------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------

# Each case must fail its named line and exit non-zero. A missing SPEF
# must stop the session before anything is measured.
REPORT_BAD_DIR = $(REPORT_DIR)/bad
REPORT_BAD     = tx_leaf_delay:clock:func:slow:clk_tx_skew_ps \
                 slvt_swap:cell:func:slow:slvt_cell_pct \
                 hold_flood:cell:func:fast:hold_buffer_area_pct \
                 tx_root_cut:clock:func:slow:clk_tx_sinks \
                 missing_spef:clock:func:slow:input

reports-bad:
	@mkdir -p $(REPORT_BAD_DIR)
	@rm -f $(REPORT_BAD_DIR)/*
	@$(MAKE) --no-print-directory -k -j $(REPORT_JOBS) \
	  $(foreach case,$(REPORT_BAD),$(REPORT_BAD_DIR)/$(firstword $(subst :, ,$(case))).txt)
	@echo "reports-bad: every bad case failed as expected"

$(REPORT_BAD_DIR)/%.txt:
	@set -- $(subst :, ,$(filter $*:%,$(REPORT_BAD))); \
	case_file=$$( [ $* = missing_spef ] || echo tests/cases/report_$*.tcl ); \
	spef=$$( [ $* = missing_spef ] && echo $(REPORT_BAD_DIR)/missing.spef || echo $(REPORT_SPEF) ); \
	$(call report_session,$(REPORT_DB),$$spef,$$case_file,$$3,$$4,$@,$$2); \
	if grep -q "^FAIL $$5 " $@ && ! grep -q '^EXIT 0$$' $@; then \
	  echo "bad case $*: FAIL $$5 as expected"; \
	else \
	  echo "bad case $*: did not fail $$5, see $@"; exit 1; \
	fi

# ----------------------------------------------------------------------
# clk_core levels
# ----------------------------------------------------------------------

.PHONY: tree-estimate tree-levels

# The tree built on the placed database and estimated at SS before CTS,
# and the built tree on the final database with its SPEF at SS
tree-estimate: place
	@mkdir -p $(REPORT_DIR)
	@TREE_BUILD=1 $(call report_session,$(FLOW_WORK)/placed.odb,,,func,slow,$(REPORT_DIR)/tree_estimate.txt,tree)
	@cat $(REPORT_DIR)/tree_estimate.txt; grep -q "^EXIT 0" $(REPORT_DIR)/tree_estimate.txt

tree-levels:
	@mkdir -p $(REPORT_DIR)
	@$(call report_session,$(REPORT_DB),$(REPORT_SPEF),,func,slow,$(REPORT_DIR)/tree_levels.txt,tree)
	@cat $(REPORT_DIR)/tree_levels.txt; grep -q "^EXIT 0" $(REPORT_DIR)/tree_levels.txt

# ----------------------------------------------------------------------
# clk_core arrival by region
# ----------------------------------------------------------------------

.PHONY: clock-regions clock-regions-bad

REGION_CORNERS ?= slow typical fast

clock-regions:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REGION_CORNERS:%=$(REPORT_DIR)/clock_regions_%.txt)
	@$(MAKE) --no-print-directory -j $(REPORT_JOBS) $(REGION_CORNERS:%=$(REPORT_DIR)/clock_regions_%.txt)
	@status=0; \
	for corner in $(REGION_CORNERS); do \
	  file=$(REPORT_DIR)/clock_regions_$$corner.txt; \
	  echo "# $$corner"; grep '^FAIL\|^REGION\|^EXIT' $$file; \
	  grep -q '^EXIT 0$$' $$file || status=1; \
	done; \
	exit $$status

$(REPORT_DIR)/clock_regions_%.txt:
	@$(call report_session,$(REPORT_DB),$(REPORT_SPEF),,func,$*,$@,region)

# Each case must fail its named line and exit non-zero
REGION_BAD = root_sink:clk_core_sinks_outside_regions missing_database:input

clock-regions-bad:
	@mkdir -p $(REPORT_BAD_DIR)
	@rm -f $(REPORT_BAD_DIR)/region_*
	@$(MAKE) --no-print-directory -k -j $(REPORT_JOBS) \
	  $(foreach case,$(REGION_BAD),$(REPORT_BAD_DIR)/region_$(firstword $(subst :, ,$(case))).txt)
	@echo "clock-regions-bad: every bad case failed as expected"

$(REPORT_BAD_DIR)/region_%.txt:
	@set -- $(subst :, ,$(filter $*:%,$(REGION_BAD))); \
	case_file=$$( [ $* = missing_database ] || echo tests/cases/region_$*.tcl ); \
	database=$$( [ $* = missing_database ] && echo $(REPORT_BAD_DIR)/missing.odb || echo $(REPORT_DB) ); \
	$(call report_session,$$database,$(REPORT_SPEF),$$case_file,func,slow,$@,region); \
	if grep -q "^FAIL $$2 " $@ && ! grep -q '^EXIT 0$$' $@; then \
	  echo "bad case $*: FAIL $$2 as expected"; \
	else \
	  echo "bad case $*: did not fail $$2, see $@"; exit 1; \
	fi
