# courante-pet build and test

SHELL := /bin/bash
PYTHON ?= python3
BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: test test-model test-units test-top lint synth pnr full model vectors long

# Run what CI runs. The stages do not depend on each other, so make -j runs
# them side by side, longest first, and TOP_JOBS, UNIT_JOBS and MUTANT_JOBS
# share out the cores inside them (see .ci/run).
test: test-top pack mutants test-units lint test-model test-pins test-timebase test-clocking test-cdc-fifo test-crossings
	@echo "make test: all stages finished"

# Check the model and its figures
test-model:
	$(PYTHON) -m pytest -q tests

-include flow/Makefile.inc
-include formal/Makefile.inc
-include tb/Makefile.inc
-include tb/top/Makefile.inc
-include tb/netlist/Makefile.inc
-include tb/xcheck/Makefile.inc
-include mutate.mk

# Export test vectors from the model
vectors:
	$(PYTHON) -m model.export_vectors --out $(BUILD)/vectors

# Full-size runs outside CI: four seeds side by side, the long run and coverage
SEEDS ?= 1 2 3 4
full: synth
	mkdir -p $(BUILD)/full
	cp $(BUILD)/synth/courante.json $(BUILD)/full/courante.json
	status=0; \
	for seed in $(SEEDS); do \
	  flow/pnr.sh $(BUILD)/full/courante.json $(BUILD)/full/seed$$seed $$seed \
	    > $(BUILD)/full/seed$$seed.out 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for seed in $(SEEDS); do tail -3 $(BUILD)/full/seed$$seed.out; done; \
	$(MAKE) long || status=1; \
	$(MAKE) coverage-top || status=1; \
	exit $$status
