# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE ?= flow/pdec.sdc
CLOCK_PERIOD_PS ?= 1176
OPENROAD ?= openroad -threads 8 -no_init -no_splash -exit
YOSYS ?= yosys

export BUILD_DIR FLOW_HOME SDC_FILE CLOCK_PERIOD_PS

# RTL FILES
# The list comes from design.json. Macro models stay out of synthesis, since the macros are black boxes.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/macros/")))')
else
RTL_FILES := rtl/pdec_pkg.sv $(filter-out rtl/pdec_pkg.sv,$(wildcard rtl/*.sv))
endif
export RTL_FILES

# KIT FILES
KIT_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeregfile_64x64.lib fakeregfile_128x64.lib fakeram_256x64.lib)
KIT_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef fakeregfile_128x64.lef fakeram_256x64.lef)
KIT_SETUP := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl
PLATFORM_FILES := $(addprefix $(BUILD_DIR)/platform/,asap7_tech_1x_201209.lef make_tracks.tcl rcx_patterns.rules setRC.tcl)
LIBRARIES := $(PLATFORM_FILES) $(KIT_LEF) $(KIT_LIBERTY)
GLOBAL_PLACE_INPUTS := flow/global_place.tcl flow/lib.tcl $(BUILD_DIR)/pdn/pdec.odb $(LIBRARIES) \
  $(sort $(SDC_FILE) $(wildcard flow/*.sdc))
PLACE_INPUTS := flow/place.tcl flow/lib.tcl flow/layout_image.py $(BUILD_DIR)/global_place/pdec.odb $(LIBRARIES) \
  $(sort $(SDC_FILE) $(wildcard flow/*.sdc))

# STAGE RUNNER
# $(call run_stage,STAGE,INPUTS,COMMAND). A stage runs again only when the content of an input changes, not its
# date. The stamp build/STAGE/inputs.sha256 holds the hash of every input and of the command line.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@{ sha256sum $(2) || echo missing; echo '$(3)' | sha256sum; } > $(BUILD_DIR)/$(1)/inputs.new
	@if cmp -s $(BUILD_DIR)/$(1)/inputs.new $(BUILD_DIR)/$(1)/inputs.sha256; then \
	  rm $(BUILD_DIR)/$(1)/inputs.new; \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD_DIR)/$(1)/inputs.sha256; \
	  echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(3) ) > $(BUILD_DIR)/$(1)/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD_DIR)/$(1)/$(1).log; \
	    echo "$(1): failed"; \
	    exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/$(1)/runtime.txt; \
	  mv $(BUILD_DIR)/$(1)/inputs.new $(BUILD_DIR)/$(1)/inputs.sha256; \
	fi
endef

.PHONY: all setup synth floorplan scan pdn global_place place
all: place

setup:
	$(call run_stage,setup,flow/setup.py $(KIT_SETUP),python3 flow/setup.py $(PLATFORM_DIR) $(BUILD_DIR)/platform)

synth:
	$(call run_stage,synth,flow/synth.tcl flow/lib.tcl $(RTL_FILES) $(KIT_LIBERTY),CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) -c flow/synth.tcl)

floorplan: setup synth
	$(call run_stage,floorplan,flow/floorplan.tcl flow/lib.tcl $(BUILD_DIR)/synth/pdec.v $(LIBRARIES),$(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call run_stage,scan,flow/scan.tcl flow/lib.tcl $(BUILD_DIR)/floorplan/pdec.odb $(LIBRARIES),$(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call run_stage,pdn,flow/pdn.tcl flow/lib.tcl $(BUILD_DIR)/scan/pdec.odb $(LIBRARIES),$(OPENROAD) flow/pdn.tcl)

# Global placement is a stage of its own, so that CI can stop there with a saved database.
global_place: pdn
	$(call run_stage,global_place,$(GLOBAL_PLACE_INPUTS),$(OPENROAD) flow/global_place.tcl)

place: global_place
	$(call run_stage,place,$(PLACE_INPUTS),$(OPENROAD) flow/place.tcl)

# PLACED FLOORPLAN PICTURE
# Macros and the placed cells coloured by unit, for the README.
.PHONY: placed_image
placed_image: place
	$(call run_stage,placed_image,flow/unit_image.py $(BUILD_DIR)/place/pdec.odb,openroad -python -exit flow/unit_image.py $(BUILD_DIR)/place/pdec.odb $(BUILD_DIR)/placed_image/pdec_units.png)

include flow/ci.mk
include flow/bench.mk

# CLOCK TREE, ROUTING AND FINISHING
KIT_FAST_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2*)
SDC_FILES := $(sort $(SDC_FILE) $(wildcard flow/*.sdc))
STITCH_INPUTS := flow/stitch.tcl flow/lib.tcl flow/check_floorplan.py $(BUILD_DIR)/place/pdec.odb $(LIBRARIES)
CTS_INPUTS := flow/cts.tcl flow/clock_report.tcl flow/lib.tcl $(BUILD_DIR)/stitch/pdec.odb $(LIBRARIES) \
  $(KIT_FAST_LIBERTY) $(SDC_FILES)
GROUTE_INPUTS := flow/groute.tcl flow/lib.tcl $(BUILD_DIR)/cts/pdec.odb $(LIBRARIES) $(KIT_FAST_LIBERTY) $(SDC_FILES)
ROUTE_INPUTS := flow/route.tcl flow/lib.tcl $(BUILD_DIR)/groute/pdec.odb $(LIBRARIES) $(KIT_FAST_LIBERTY) $(SDC_FILES)
ECO_INPUTS := flow/eco.tcl flow/extract.tcl flow/correlate.tcl flow/lib.tcl $(BUILD_DIR)/route/pdec.odb $(LIBRARIES) $(KIT_FAST_LIBERTY) $(SDC_FILES)
FINAL_INPUTS := flow/finish.tcl flow/lib.tcl flow/layout_image.py $(BUILD_DIR)/eco/pdec.odb $(LIBRARIES) \
  $(KIT_FAST_LIBERTY) $(SDC_FILES) $(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py \
  $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

# Detailed routing is the longest step and runs on twelve threads; the other stages run on eight. The router's
# result depends on its thread count, so a rebuild keeps these figures.
ROUTE_THREADS ?= 12

.PHONY: stitch cts groute route eco final
# The floorplan check follows, so that a chain or a port buffer that stitching missed stops the flow here.
stitch: place
	$(call run_stage,stitch,$(STITCH_INPUTS),$(OPENROAD) flow/stitch.tcl && openroad -python -exit flow/check_floorplan.py $(BUILD_DIR)/stitch/pdec.odb --floorplan $(BUILD_DIR)/floorplan/pdec.odb --tech-lef $(BUILD_DIR)/platform/asap7_tech_1x_201209.lef)

cts: stitch
	$(call run_stage,cts,$(CTS_INPUTS),$(OPENROAD) flow/cts.tcl)

groute: cts
	$(call run_stage,groute,$(GROUTE_INPUTS),$(OPENROAD) flow/groute.tcl)

route: groute
	$(call run_stage,route,$(ROUTE_INPUTS),openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/route.tcl)

# The last timing and slew misses are repaired on the routed database, from its own extraction. The global
# route estimate is compared with that extraction first (eco/correlation.txt), and the repaired block is extracted
# again at the end. ECO_ROUND=no passes the routed database on unchanged.
ECO_ROUND ?= yes
eco: route
ifeq ($(ECO_ROUND),yes)
	$(call run_stage,eco,$(ECO_INPUTS),EXTRACT_DB=$(BUILD_DIR)/route/pdec.odb EXTRACT_SPEF=$(BUILD_DIR)/eco/routed.spef $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/correlate.tcl && openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/eco.tcl && EXTRACT_DB=$(BUILD_DIR)/eco/pdec.odb EXTRACT_SPEF=$(BUILD_DIR)/eco/pdec.spef EXTRACT_LABEL="eco extracted" $(OPENROAD) flow/extract.tcl)
else
	$(call run_stage,eco,$(BUILD_DIR)/route/pdec.odb,cp $(BUILD_DIR)/route/pdec.odb $(BUILD_DIR)/eco/pdec.odb)
endif

final: eco
	$(call run_stage,final,$(FINAL_INPUTS),$(OPENROAD) flow/finish.tcl)

# SCAN FLUSH
.PHONY: scan_flush
scan_flush: final
	$(call run_stage,scan_flush,tests/scan/run_flush.sh tests/scan/scan_flush.cpp tests/scan/clock_gate_model.v tests/gatesim/netlist_models.sh $(BUILD_DIR)/final/pdec.odb $(BUILD_DIR)/stitch/chains.txt $(KIT_LIBERTY),tests/scan/run_flush.sh $(BUILD_DIR)/final/pdec.odb $(BUILD_DIR)/stitch/chains.txt $(BUILD_DIR)/scan_flush)

# RESET SIMULATION
.PHONY: reset
reset: synth
	$(call run_stage,reset,tests/reset/run_reset_sim.sh tests/reset/reset_tb.v tests/scan/clock_gate_model.v $(wildcard rtl/macros/*.sv) $(BUILD_DIR)/synth/pdec.v $(KIT_LIBERTY),tests/reset/run_reset_sim.sh $(BUILD_DIR)/synth/pdec.v $(BUILD_DIR)/reset/sim)

# IDLE POWER
# Standard-cell power in the workload run's idle window against its busy window, on the final netlist with its
# own extraction. The limit is 15%.
KIT_TYPICAL_LIBERTY := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*)
IDLE_POWER_INPUTS := $(wildcard tests/power/*) tests/gatesim/netlist_models.sh tests/scan/clock_gate_model.v \
  design.json tb/pdec_tb.sv rtl/pdec_pkg.sv $(wildcard rtl/macros/*.sv) $(wildcard tests/cases/workload_*.hex) \
  flow/lib.tcl flow/pdec_func.sdc flow/pdec.sdc $(BUILD_DIR)/final/pdec.odb $(BUILD_DIR)/final/pdec.spef \
  $(KIT_LIBERTY) $(KIT_TYPICAL_LIBERTY)

.PHONY: idle_power
idle_power: final
	$(call run_stage,idle_power,$(IDLE_POWER_INPUTS),tests/power/run_idle_power.sh $(BUILD_DIR)/final/pdec.odb $(BUILD_DIR)/idle_power/run $(BUILD_DIR)/final/pdec.spef)

# FLOORPLAN, SCAN AND SLVT CHECK OF THE FINAL DATABASE
.PHONY: final_check
final_check: final
	openroad -python -exit flow/check_floorplan.py $(BUILD_DIR)/final/pdec.odb --floorplan $(BUILD_DIR)/floorplan/pdec.odb \
	  --tech-lef $(BUILD_DIR)/platform/asap7_tech_1x_201209.lef

# SIGN-OFF
# The whole sign-off run and our own checks, each from its own stage, so that make rebuilds every result.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/full
SIGNOFF_JOBS ?= 4
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which the record check compares later runs with.
SIGNOFF_ARGS ?=

.PHONY: signoff
# The sign-off run and our own checks need only the final database, so make -j runs them side by side. The
# reports read the sign-off run's figures, so they follow it whatever its verdict, and make keeps the verdict.
.PHONY: signoff_run
signoff_run: final
	status=0; signoff run signoff/pdec.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=$$?; \
	echo $$status > $(SIGNOFF_OUT).status

signoff: signoff_run scan_flush reset idle_power final_check placed_image
	$(MAKE) reports
	exit $$(cat $(SIGNOFF_OUT).status)

include flow/handoff.mk
