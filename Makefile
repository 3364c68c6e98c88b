SHELL := /bin/bash
CONFIG := signoff/qe_engine.toml
JOBS ?= 8

.PHONY: all bench mutants coverage early ci signoff lock sim clean

all: bench

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# quick own run of one bench test
TEST ?= peak
SIM_DIR := build/sim
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

sim:
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module qe_engine_tb -Mdir $(SIM_DIR)/obj \
	  $(BENCH_FILES) $(RTL_FILES) macros/*.sv tb/cells/*.sv
	$(SIM_DIR)/obj/Vqe_engine_tb +test=$(TEST) +period_ns=0.943

-include flow/flow.mk

signoff:
	signoff run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/signoff build/sim
