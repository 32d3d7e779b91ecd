# HAND-OFF VIEWS
# Every view for the SoC team comes from the final database, into build/handoff. HANDOFF_DB, HANDOFF_GDS and
# HANDOFF_SPEF choose another source for a trial; HANDOFF_SPEF=estimate takes parasitics estimated from
# placement, for a database from before routing.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_DB ?= $(BUILD_DIR)/final/pdec.odb
HANDOFF_GDS ?= $(BUILD_DIR)/final/pdec.gds
HANDOFF_SPEF ?= $(BUILD_DIR)/final/pdec.spef
HANDOFF_CHAINS ?= $(BUILD_DIR)/stitch/chains.txt
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
REPORTS_DIR ?= $(BUILD_DIR)/reports
CHECK_THREADS ?= 4

HANDOFF_ENV := HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF)
COPY_ENV := HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DIR)/pdec.odb HANDOFF_SPEF=$(HANDOFF_DIR)/pdec.spef
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/pdec_$(mode)_$(corner).sdc))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/pdec_$(corner).lib)
HANDOFF_PLATFORM := $(addprefix $(HANDOFF_DIR)/platform/,$(notdir $(PLATFORM_FILES)))
HANDOFF_SOURCES := $(HANDOFF_DB) $(if $(filter estimate,$(HANDOFF_SPEF)),,$(HANDOFF_SPEF)) flow/lib.tcl \
  flow/handoff_lib.tcl $(PLATFORM_FILES)

# $(call handoff_run,LOG,COMMAND) keeps the log and shows its end when the command fails.
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1), log in $(HANDOFF_LOGS)/$(1).log"
	@( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed"; exit 1; }
endef

.PHONY: handoff handoff_views handoff_check handoff_damaged reports

handoff: handoff_check

handoff_views: $(HANDOFF_DIR)/layout.done $(HANDOFF_DIR)/pdec.gds $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_PLATFORM) \
  $(HANDOFF_DIR)/chains.txt

# ABSTRACT, NETLISTS, PARASITICS, DATABASE AND PIN TABLE
$(HANDOFF_DIR)/layout.done: flow/handoff_layout.tcl flow/handoff_pins.py $(HANDOFF_SOURCES)
	@rm -f $@
	$(call handoff_run,layout,$(HANDOFF_ENV) $(OPENROAD) flow/handoff_layout.tcl)
	$(call handoff_run,pins,openroad -python -no_init -no_splash -exit flow/handoff_pins.py $(HANDOFF_DIR)/pdec.odb \
	  $(HANDOFF_DIR)/pins.csv $(HANDOFF_DIR)/pins.rst)
	@touch $@

# GDS
# A copy of the final stream, kept only once it holds nothing above M7 and agrees with the abstract.
$(HANDOFF_DIR)/pdec.gds: $(HANDOFF_GDS) $(HANDOFF_DIR)/layout.done tests/handoff/check_gds.py
	@rm -f $@
	cp $(HANDOFF_GDS) $@.copy
	python3 tests/handoff/check_gds.py $@.copy $(HANDOFF_DIR)/pdec.lef || { rm -f $@.copy; exit 1; }
	mv $@.copy $@

# CONSTRAINTS
# One file for each mode and corner, since the clock arrivals that the budgets count from differ by corner.
$(HANDOFF_DIR)/sdc/pdec_%.sdc: flow/handoff_sdc.tcl $(SDC_FILES) $(HANDOFF_DIR)/layout.done
	@mkdir -p $(dir $@)
	$(call handoff_run,sdc_$*,$(COPY_ENV) \
	  HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_OUT=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl)

# TIMING MODELS
# Each corner in a session of its own, so that no corner's delays leak into another's view.
$(HANDOFF_DIR)/lib/pdec_%.lib: flow/handoff_model.tcl $(HANDOFF_DIR)/sdc/pdec_func_%.sdc $(HANDOFF_DIR)/layout.done
	@mkdir -p $(dir $@)
	$(call handoff_run,model_$*,$(COPY_ENV) HANDOFF_CORNER=$* \
	  HANDOFF_SDC=$(HANDOFF_DIR)/sdc/pdec_func_$*.sdc HANDOFF_OUT=$@ $(OPENROAD) flow/handoff_model.tcl)

# SEVEN-LAYER PLATFORM FILES
# The copies that the flow runs with, as the setup stage writes them.
$(HANDOFF_DIR)/platform/%: $(BUILD_DIR)/platform/%
	@mkdir -p $(dir $@)
	cp $< $@

# SCAN CHAINS
$(HANDOFF_DIR)/chains.txt: $(HANDOFF_CHAINS)
	@mkdir -p $(dir $@)
	cp $< $@

# READ-BACK
handoff_check: handoff_views
	CHECK_THREADS=$(CHECK_THREADS) tests/handoff/run_checks.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/pdec.odb \
	  $(BUILD_DIR)/platform/asap7_tech_1x_201209.lef

# Each read-back check must fail on a damaged copy of its view.
handoff_damaged: handoff_check
	CHECK_THREADS=$(CHECK_THREADS) tests/handoff/run_damaged.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/pdec.odb \
	  $(BUILD_DIR)/platform/asap7_tech_1x_201209.lef

# REPORTS
# Timing from our own sessions, power and drop from make idle_power and the sign-off run, which must have run.
REPORT_TIMING := func_SS shift_SS func_FF shift_FF
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/full

reports: $(foreach run,$(REPORT_TIMING),$(REPORTS_DIR)/timing/summary_$(run).txt)
	python3 flow/handoff_reports.py --idle-power $(BUILD_DIR)/idle_power/run --signoff $(SIGNOFF_OUT) $(REPORTS_DIR)
	cat $^ > $(REPORTS_DIR)/timing.txt

$(REPORTS_DIR)/timing/summary_%.txt: flow/handoff_timing.tcl $(SDC_FILES) $(HANDOFF_SOURCES)
	$(call handoff_run,timing_$*,$(HANDOFF_ENV) REPORTS_DIR=$(REPORTS_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/handoff_timing.tcl)
