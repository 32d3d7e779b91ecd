# CONTINUOUS INTEGRATION
# The Makefile includes this file, and "make ci" is the test command. Every signoff run has a folder of its own,
# because a run empties its folder first.
CI_OUT ?= build/signoff
CI_JOBS ?= 4
CI_MUTANTS ?= yes
CI_PLACE_TARGET ?= global_place
CI_FLOORPLAN_DB ?= $(BUILD_DIR)/floorplan/pdec.odb
CI_PLACED_DB ?= $(BUILD_DIR)/global_place/pdec.odb

.PHONY: ci ci-files ci-function ci-mutants ci-place ci-early ci-floorplan

ci: ci-files ci-function bench-hazard ci-mutants ci-place ci-early ci-floorplan

# FUNCTION
# design.json lists the package first and then every other module in rtl/, in name order.
ci-files:
	python3 -c 'import glob, json, sys; listed = json.load(open("design.json"))["files"]; \
	wanted = ["rtl/pdec_pkg.sv"] + sorted(set(glob.glob("rtl/*.sv")) - {"rtl/pdec_pkg.sv"}); \
	sys.exit(0 if listed == wanted else "design.json files differ from rtl/*.sv: " + " ".join(sorted(set(listed) ^ set(wanted))))'

ci-function: ci-files
	signoff run signoff/pdec.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci-function -j $(CI_JOBS)

# Mutants are drawn only after every bench run has passed. CI_MUTANTS=no leaves them out.
ci-mutants: ci-function
ifeq ($(CI_MUTANTS),yes)
	signoff run signoff/pdec.toml --only mutants --out $(CI_OUT)/ci-mutants -j $(CI_JOBS)
else
	@echo "ci: mutants left out (CI_MUTANTS=$(CI_MUTANTS))"
endif

# FLOW TO GLOBAL PLACEMENT
# CI stops after global placement. Repair and detailed placement, which take most of the placement time, run in
# the full flow only. The flow does not wait for the bench, coverage and mutant runs, so "make -j 3 ci" runs them
# beside it.
ci-place: ci-files
	$(MAKE) $(CI_PLACE_TARGET)

# The early run fails on an unconstrained endpoint or a constraint that matches nothing, and the floorplan check
# on an illegal macro, an unconnected supply, a pin on the wrong side or a plain flop left after scan.
ci-early: ci-place
	signoff run signoff/pdec.toml --early $(CI_PLACED_DB) --out $(CI_OUT)/ci-early -j $(CI_JOBS)

ci-floorplan: ci-place
	openroad -python -exit flow/check_floorplan.py $(CI_PLACED_DB) --floorplan $(CI_FLOORPLAN_DB) \
	  --tech-lef $(BUILD_DIR)/platform/asap7_tech_1x_201209.lef
