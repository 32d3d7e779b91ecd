# BENCH AT P = 8
# The package takes PE_COUNT from the macro PDEC_PE_COUNT, 4 when it is not defined. This bench runs on copies of
# design.json and of the signoff configuration that differ only in that define and in the design file's path.
BENCH_P8_DIR ?= $(BUILD_DIR)/bench_p8
BENCH_JOBS ?= 4

.PHONY: bench-p8

bench-p8:
	@mkdir -p $(BENCH_P8_DIR)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	design["defines"] = {"PDEC_PE_COUNT": 8}; json.dump(design, sys.stdout, indent=2)' > $(BENCH_P8_DIR)/design.json
	sed 's|^design = .*|design = "$(BENCH_P8_DIR)/design.json"|' signoff/pdec.toml > $(BENCH_P8_DIR)/pdec.toml
	grep -q '^design = "$(BENCH_P8_DIR)/design.json"' $(BENCH_P8_DIR)/pdec.toml
	signoff run $(BENCH_P8_DIR)/pdec.toml --only design,bench --out $(BENCH_P8_DIR)/signoff -j $(BENCH_JOBS)
	python3 -c 'import json, sys; figures = json.load(open("$(BENCH_P8_DIR)/signoff/report.json"))["figures"]; \
	sys.exit(0 if figures.get("bench_pe_count") == 8 else "the bench did not build with PE_COUNT = 8")'

# HAZARD BENCH
# Our own bench, tb/pdec_hazard_tb.sv, drives the top alone: schedule commits swept over a block in flight, and
# CTRL.enable across a core reset. Verilator builds it at each P, every run is played, and the target fails when
# any run fails. The clock gate cell takes the scan flush's model, since the signoff tool's cell models are its own.
HAZARD_DIR ?= $(BUILD_DIR)/bench_hazard
HAZARD_PE_COUNTS ?= 4 8
HAZARD_RUNS := commit_rate1 commit_last commit_pc enable_low enable_high

.PHONY: bench-hazard

bench-hazard:
	@start=$$(date +%s); status=0; \
	rtl=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1; \
	for file in $$rtl rtl/macros/*.sv tests/scan/clock_gate_model.v tb/pdec_hazard_tb.sv; do \
	  [ -f $$file ] || { echo "bench-hazard: $$file is missing"; exit 1; }; \
	done; \
	for pe in $(HAZARD_PE_COUNTS); do \
	  dir=$(HAZARD_DIR)/p$$pe; \
	  mkdir -p $$dir; \
	  rm -f $$dir/*.log; \
	  echo "bench-hazard: building at P = $$pe, log in $$dir/build.log"; \
	  verilator --binary --timing -j 2 +define+PDEC_PE_COUNT=$$pe --top-module pdec_hazard_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir $$dir/obj -o bench \
	    $$rtl rtl/macros/*.sv tests/scan/clock_gate_model.v tb/pdec_hazard_tb.sv > $$dir/build.log 2>&1 \
	    || { tail -n 20 $$dir/build.log; echo "bench-hazard: build failed at P = $$pe"; exit 1; }; \
	  for run in $(HAZARD_RUNS); do \
	    code=0; $$dir/obj/bench +test=$$run > $$dir/$$run.log 2>&1 || code=$$?; \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$dir/$$run.log && ! grep -q 'BENCH FAIL' $$dir/$$run.log; then \
	      echo "bench-hazard: P = $$pe $$run passed"; \
	    else \
	      echo "bench-hazard: P = $$pe $$run FAILED (exit $$code), log in $$dir/$$run.log"; \
	      grep -m 4 '^ERROR' $$dir/$$run.log; \
	      status=1; \
	    fi; \
	    grep -h 'commit times\|^FAIL' $$dir/$$run.log; \
	  done; \
	done; \
	echo "bench-hazard: done in $$(( $$(date +%s) - start )) s"; \
	exit $$status
