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
