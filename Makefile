# Chaves-SFE build, check and sign-off targets

SHELL := /bin/bash
PYTHON ?= python3
# The sign-off run's parallel jobs; at 6 its DRC decks and LVS peak near 44 GB
SIGNOFF_JOBS ?= 6
SIGNOFF_CONFIG := signoff/sfe_chip.toml

.PHONY: all ci bench bench-mutants early check-floorplan model model-test reset-sim sram-assert signoff handoff clean \
  checks scan-sim clock-tree utilization ir-clock power-sources ir-estimate

all: place

include flow/Makefile.inc
-include model/murphi/Makefile.inc

# Test cases from the reference model
tests/cases/.stamp: tests/gen_cases.py model/frames.py model/sfe_model.py
	$(PYTHON) tests/gen_cases.py
	touch $@

# Reference model self-tests
model-test:
	$(PYTHON) -m pytest -q model

# Bench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Bench with coverage and mutants, as CI runs it
bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(MUTANT_THREADS) --out build/signoff/bench_mutants

MUTANT_THREADS ?= 6

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/3_place.odb

# Floorplan and scan targets on the placed database
check-floorplan: place
	openroad -python -exit scripts/check_floorplan.py

# Four-state reset simulation
reset-sim:
	$(PYTHON) scripts/reset_sim.py

# SRAM input assertions under clocks driven from a C++ main, as an integrator's Verilator model drives them: the
# wrapper alone with its inputs registered (must pass) and with one input changed between edges (must be caught),
# then sfe_core with table writes, rst_n across them and a BIST run
SRAM_ASSERT_BUILD := build/sram_assert
SRAM_ASSERT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_ASSERT_MODELS := $(SRAM_ASSERT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,256x64 512x64 256x48,$(SRAM_ASSERT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v)
SRAM_ASSERT_CORE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(name for name in json.load(open("design.json"))["files"] \
  if not name.startswith(("rtl/pad_", "rtl/sfe_chip"))))')
SRAM_ASSERT_VERILATOR := verilator --cc --exe --build -j 3 -Wno-fatal --assert --timescale 1ns/1ps -DFUNCTIONAL

sram-assert:
	mkdir -p $(SRAM_ASSERT_BUILD)
	$(SRAM_ASSERT_VERILATOR) --top-module wrapper_top -Mdir $(SRAM_ASSERT_BUILD)/wrapper rtl/sram_1p.sv \
	  tests/sram_assert/wrapper_top.sv tests/sram_assert/wrapper_main.cpp $(SRAM_ASSERT_MODELS) \
	  > $(SRAM_ASSERT_BUILD).log 2>&1 || { tail -20 $(SRAM_ASSERT_BUILD).log; exit 1; }
	$(SRAM_ASSERT_BUILD)/wrapper/Vwrapper_top good
	$(SRAM_ASSERT_BUILD)/wrapper/Vwrapper_top bad
	$(SRAM_ASSERT_VERILATOR) --top-module sfe_core -Mdir $(SRAM_ASSERT_BUILD)/core $(SRAM_ASSERT_CORE_RTL) \
	  $(SRAM_ASSERT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SRAM_ASSERT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(SRAM_ASSERT_MODELS) tests/sram_assert/core_main.cpp >> $(SRAM_ASSERT_BUILD).log 2>&1 || { tail -20 $(SRAM_ASSERT_BUILD).log; exit 1; }
	$(SRAM_ASSERT_BUILD)/core/Vsfe_core

# Project checks on the final database and netlist
scan-sim:
	$(PYTHON) scripts/scan_sim.py --threads 3

clock-tree:
	$(PYTHON) scripts/clock_tree.py --threads 3

utilization:
	openroad -python -exit scripts/utilization.py

# Drop at the clock buffers from the sign-off IR run, with pad currents and IR maps
ir-clock:
	openroad -python -exit scripts/ir_clock.py

# Feed points for the [power] sources of the sign-off configuration
power-sources:
	openroad -python -exit scripts/power_sources.py

# Workload power and static drop estimated on the placed database, and the clock-cell report on it
ir-estimate: place
	$(SFE_ORFS) run RUN_SCRIPT=$(SFE_ROOT)/scripts/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate
	openroad -python -exit scripts/ir_clock.py --odb $${SFE_IR_ODB:-build/flow/3_place.odb} --ir-dir build/ir_estimate \
	  --signoff-report build/ir_estimate/report.json --report-dir build/ir_estimate

checks: scan-sim clock-tree utilization ir-clock

# What CI runs on every landing, one step after another (.ci/run runs the mutants beside the flow)
ci: model-test reset-sim sram-assert bench-mutants place early check-floorplan

# Whole sign-off from a clean checkout, then the project checks, which read its IR run
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS); status=$$?; $(MAKE) -k checks || status=1; exit $$status

# Hand-off views under build/flow/views
handoff: views

clean:
	rm -rf build/flow build/signoff
