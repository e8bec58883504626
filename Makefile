# Ibisbill-SIMRX build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
FLOW_BUILD ?= build/flow
export FLOW_BUILD

RTL := $(wildcard rtl/*.sv)
SETTINGS := flow/settings.tcl flow/lib/common.tcl
SDC := $(wildcard constraints/*.sdc)
NETLIST := $(FLOW_BUILD)/synth/simrx_synth.v
FLOORPLAN := $(FLOW_BUILD)/floorplan/floorplan.odb
PDN := $(FLOW_BUILD)/pdn/pdn.odb
PLACE_GLOBAL := $(FLOW_BUILD)/place_global/place_global.odb
PLACE_DETAIL := $(FLOW_BUILD)/place_detail/place_detail.odb

run_openroad = mkdir -p $(FLOW_BUILD)/$(1) && $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/$(1)/$(1).log flow/$(1).tcl

.PHONY: synth floorplan pdn place place_global place_detail timing flow-ci check-floorplan cts route finish views clean-flow

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
place_global: $(PLACE_GLOBAL)
place_detail: $(PLACE_DETAIL)
place: $(PLACE_DETAIL)

# Synthesis at the slow corner, with a count by unit
$(NETLIST): $(RTL) flow/synth.tcl flow/lib/abc_delay.script flow/settings.tcl
	mkdir -p $(FLOW_BUILD)/synth
	$(YOSYS) -q -l $(FLOW_BUILD)/synth/synth.log -c flow/synth.tcl
	@grep -A3 "Chip area for top module" $(FLOW_BUILD)/synth/stat_by_unit.txt

# Die, pad ring, SRAM rows and scan flops
$(FLOORPLAN): $(NETLIST) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan.tcl $(SETTINGS)
	$(call run_openroad,floorplan)

# Power grid
$(PDN): $(FLOORPLAN) flow/pdn.tcl $(SETTINGS)
	$(call run_openroad,pdn)

# Global placement and scan stitching
$(PLACE_GLOBAL): $(PDN) flow/place_global.tcl flow/scan.tcl $(SDC) $(SETTINGS)
	$(call run_openroad,place_global)

# Design repair and legal placement
$(PLACE_DETAIL): $(PLACE_GLOBAL) flow/place_detail.tcl $(SDC) $(SETTINGS)
	$(call run_openroad,place_detail)

# Setup timing at placement in each mode
timing: $(PLACE_DETAIL)
	for mode in func bist shift; do \
	  SDC_MODE=$$mode $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/place_detail/timing_$$mode.log flow/report_timing.tcl || exit 1; \
	done

# Continuous integration: the flow through global placement, then the floorplan and scan targets
flow-ci: $(PLACE_GLOBAL) check-floorplan

check-floorplan: $(PLACE_GLOBAL)
	CHECK_DB=$(PLACE_GLOBAL) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Clock trees, then setup and hold repair at both corners
CTS := $(FLOW_BUILD)/cts/cts.odb
SHIFT_HOLD := $(FLOW_BUILD)/shift_hold/shift_hold.odb
ROUTE_GLOBAL := $(FLOW_BUILD)/route_global/route_global.odb
ROUTE_DETAIL := $(FLOW_BUILD)/route_detail/route_detail.odb
ECO := $(FLOW_BUILD)/eco/eco.odb
FINISH := $(FLOW_BUILD)/finish/simrx_top.gds
BACKEND := flow/lib/backend.tcl $(SETTINGS)

.PHONY: shift_hold route_global route_detail eco

cts: $(CTS)
shift_hold: $(SHIFT_HOLD)
route_global: $(ROUTE_GLOBAL)
route_detail: $(ROUTE_DETAIL)
eco: $(ECO)
route: $(ECO)
finish: $(FINISH)

$(CTS): $(PLACE_DETAIL) flow/cts.tcl $(SDC) $(BACKEND)
	$(call run_openroad,cts)

# Hold repair of the paths that only scan shift times
$(SHIFT_HOLD): $(CTS) flow/shift_hold.tcl $(SDC) $(BACKEND)
	$(call run_openroad,shift_hold)

# Global routing, repair on its parasitics, and antenna diodes
$(ROUTE_GLOBAL): $(SHIFT_HOLD) flow/route_global.tcl $(SDC) $(BACKEND)
	$(call run_openroad,route_global)

# Detailed routing
$(ROUTE_DETAIL): $(ROUTE_GLOBAL) flow/route_detail.tcl $(BACKEND)
	$(call run_openroad,route_detail)

# Last repairs on the routed database, twice more on the wires they leave, then hold in scan shift, each in a
# session of its own
$(ECO): $(ROUTE_DETAIL) flow/eco.tcl flow/eco_routed.tcl flow/eco_shift.tcl $(SDC) $(BACKEND)
	$(call run_openroad,eco)
	$(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/eco/eco_routed.log flow/eco_routed.tcl
	$(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/eco/eco_routed_again.log flow/eco_routed.tcl
	$(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/eco/eco_shift.log flow/eco_shift.tcl

# Fillers, GDS with seal ring and metal fill
$(FINISH): $(ECO) flow/finish.tcl flow/stream.py flow/fill.py $(BACKEND)
	$(call run_openroad,finish)

# Hand-off views: GDS, abstract, netlists and mode SDCs, then SPEF and a timing model per corner
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

views: $(VIEWS)/simrx_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/simrx_top_$(corner).lib)

$(VIEWS)/simrx_top.lef: $(FINISH) flow/views.tcl $(SDC) $(BACKEND)
	$(call run_openroad,views)

# One session a corner, because a timing model written with several corners loaded takes the slow clock-to-output
$(VIEWS)/simrx_top_%.lib: $(FINISH) flow/views_corner.tcl $(SDC) $(BACKEND)
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(OPENROAD) -no_init -exit -log $(VIEWS)/views_$*.log flow/views_corner.tcl

# Hand-off views read back into a one-instance top, after make views
.PHONY: check-views check-views-bad
check-views:
	CHECK_OUT=build/checks/views $(OPENROAD) -no_init -exit scripts/check_views.tcl

# The view check on an abstract without the rst_n pin, where it must fail on that pin alone
VIEWS_BAD := build/checks/views_bad
check-views-bad:
	mkdir -p $(VIEWS_BAD)
	awk '/^  PIN rst_n$$/,/^  END rst_n$$/ {next} {print}' $(VIEWS)/simrx_top.lef >$(VIEWS_BAD)/simrx_top.lef
	! CHECK_LEF=$(VIEWS_BAD)/simrx_top.lef CHECK_OUT=$(VIEWS_BAD) $(OPENROAD) -no_init -exit scripts/check_views.tcl \
	  | tee $(VIEWS_BAD)/check_views.log
	grep -q '^FAIL views: 5 pin differences' $(VIEWS_BAD)/check_views.log

clean-flow:
	rm -rf $(FLOW_BUILD)

# Reference model and bench cases
.PHONY: model-test cases bench mutants ci signoff picture
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

# Bench and mutants under sign-off
bench:
	signoff run signoff/simrx.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/simrx.toml --only lock,design,bench,mutants --out build/signoff/mutants

# Long fades of one subcarrier (30 ms) and of all (20 ms) on the RTL, outside the sign-off bench for their length
.PHONY: long-fades
long-fades:
	scripts/long_fade_sim.sh build/long_fades

# Loop engine events of the RTL against the reference model
.PHONY: event-compare
event-compare:
	scripts/event_compare.sh build/event_compare

# Continuous integration, the README's test command
ci:
	scripts/ci.sh

# Layout pictures: the plan view without fill for the README, and the filled GDS
picture: $(FINISH)
	$$PYTHON_EXE scripts/layout_picture.py --plan $(FINISH) runs/simrx_plan.png 900
	$$PYTHON_EXE scripts/layout_picture.py $(FINISH) runs/simrx_layout.png 900

# Own checks after the sign-off command, on its final netlist, parasitics and currents
SIGNOFF_OUT ?= build/signoff/simrx
FINAL_ODB ?= $(FLOW_BUILD)/eco/eco.odb
NETSIM_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/place_global/scan_chains.txt
CHECK_SPEF ?= $(SIGNOFF_OUT)/parasitics
BIST_ACTIVITY ?= build/netsim/activity_bist/bist.activity
POWER_ODB ?= $(FLOW_BUILD)/finish/finish.odb
PHYSCHK ?= build/physchk
OWN_CHECKS := scan-sim bist-sim four-state check-pinout check-utilization check-clock-trunks check-routing-layers \
  check-clock-slew check-tm2-spacing check-static-ir check-supply-em check-loop-latency check-cell-vias
.PHONY: own-checks bist-activity density-map check-routing-layers-bad check-antenna-strict check-antenna-strict-bad \
  check-pad-drc check-pad-drc-bad check-cell-vias-bad $(OWN_CHECKS)

# The antenna check takes about 25 minutes and the pad ring DRC about 15, so they run in the background beside the
# others
ANTENNA_LOG := $(PHYSCHK)/antenna_strict.log
PAD_DRC_LOG := $(PHYSCHK)/pad_drc.log
own-checks:
	mkdir -p $(PHYSCHK)
	$(MAKE) --no-print-directory check-antenna-strict >$(ANTENNA_LOG) 2>&1 & antenna=$$!; \
	echo "check-antenna-strict started in the background, log $(ANTENNA_LOG)"; \
	$(MAKE) --no-print-directory check-pad-drc >$(PAD_DRC_LOG) 2>&1 & pad_drc=$$!; \
	echo "check-pad-drc started in the background, log $(PAD_DRC_LOG)"; \
	failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo "waiting for check-antenna-strict and check-pad-drc"; \
	wait $$antenna || failed="$$failed check-antenna-strict"; \
	wait $$pad_drc || failed="$$failed check-pad-drc"; \
	cat $(ANTENNA_LOG) $(PAD_DRC_LOG); \
	echo "own checks failed:$${failed:- none}"; [ -z "$$failed" ]

scan-sim:
	scripts/scan_shift_sim.sh $(NETSIM_NETLIST) $(SCAN_CHAINS) build/netsim/scan

bist-sim:
	scripts/bist_sim.sh $(NETSIM_NETLIST) build/netsim/bist

four-state:
	scripts/four_state_sim.sh build/netsim/four_state

check-pinout check-utilization check-clock-trunks check-routing-layers:
	CHECK_DB=$(FINAL_ODB) $(OPENROAD) -no_init -exit scripts/$(subst -,_,$@).tcl

# The layer check on a copy with one signal wire on TopMetal1, where it must fail on that wire alone
LAYERS_BAD := build/checks/routing_layers_bad
check-routing-layers-bad:
	mkdir -p $(dir $(LAYERS_BAD))
	CHECK_DB=$(FINAL_ODB) CHECK_OUT=$(LAYERS_BAD).odb $(OPENROAD) -no_init -exit scripts/tests/wire_on_top_metal.tcl
	! CHECK_DB=$(LAYERS_BAD).odb $(OPENROAD) -no_init -exit scripts/check_routing_layers.tcl | tee $(LAYERS_BAD).log
	grep -q '^FAIL routing_layers: 1 segments or vias outside Metal1 to Metal5, 0 nets not read' $(LAYERS_BAD).log

# The flow's taper step on a small routed case with another net's wire beside a taper: without repair rounds it must
# stop on the marker that names that net, and with the flow's rounds it must route that net again and leave none;
# with that net laid back after every route, it must leave the taper at the router's width and no marker
.PHONY: test-taper
test-taper:
	rm -rf build/tests/taper_stop build/tests/taper_mend build/tests/taper_keep
	mkdir -p build/tests
	TAPER_CASE=stop TEST_OUT=build/tests/taper_stop $(OPENROAD) -no_init -exit -log build/tests/taper_stop.log \
	  scripts/tests/taper_beside_wire.tcl > /dev/null
	grep '^TEST PASS' build/tests/taper_stop.log
	TAPER_CASE=mend TEST_OUT=build/tests/taper_mend $(OPENROAD) -no_init -exit -log build/tests/taper_mend.log \
	  scripts/tests/taper_beside_wire.tcl > /dev/null
	grep '^TEST PASS' build/tests/taper_mend.log
	TAPER_CASE=keep TEST_OUT=build/tests/taper_keep $(OPENROAD) -no_init -exit -log build/tests/taper_keep.log \
	  scripts/tests/taper_beside_wire.tcl > /dev/null
	grep '^TEST PASS' build/tests/taper_keep.log

check-clock-slew:
	CHECK_DB=$(FINAL_ODB) CHECK_SPEF=$(CHECK_SPEF) $(OPENROAD) -no_init -exit scripts/check_clock_slew.tcl

check-tm2-spacing:
	CHECK_DB=$(FINAL_ODB) $(OPENROAD) -python -exit scripts/check_tm2_spacing.py

# BIST activity of the final netlist, for the workload that the sign-off command does not run
bist-activity: $(BIST_ACTIVITY)

$(BIST_ACTIVITY): $(NETSIM_NETLIST) scripts/activity_sim.sh
	scripts/activity_sim.sh $(NETSIM_NETLIST) $(dir $(BIST_ACTIVITY)) bist

check-static-ir: $(BIST_ACTIVITY)
	CHECK_DB=$(POWER_ODB) CHECK_SPEF=$(CHECK_SPEF)/slow_1p08V_125C.spef CHECK_ACTIVITY=$(BIST_ACTIVITY) \
	  CHECK_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json CHECK_OUT=$(PHYSCHK)/ir_bist \
	  $(OPENROAD) -no_init -exit scripts/check_static_ir.tcl

# The EM check reads the current files of the IR check, which runs before it in the own checks
check-supply-em:
	CHECK_DB=$(POWER_ODB) CHECK_POWERS=$(PHYSCHK)/ir_bist/workloads.csv \
	  CHECK_CURRENTS="func:$(SIGNOFF_OUT)/ir bist:$(PHYSCHK)/ir_bist" \
	  $(OPENROAD) -python -exit scripts/check_supply_em.py

# Placement density picture of the final database, for the run record
density-map:
	mkdir -p $(PHYSCHK)
	CHECK_DB=$(FINAL_ODB) CHECK_PICTURE=$(PHYSCHK)/density.png $(OPENROAD) -python -exit scripts/density_map.py

check-loop-latency:
	CHECK_OUT=$(PHYSCHK)/latency $(PYTHON) scripts/check_loop_latency.py

# Stricter antenna deck on the final GDS
ANTENNA_GDS ?= $(FINISH)
ANTENNA_THREADS ?= 4
check-antenna-strict:
	CHECK_GDS=$(ANTENNA_GDS) CHECK_THREADS=$(ANTENNA_THREADS) CHECK_OUT=$(PHYSCHK)/antenna \
	  $(PYTHON) scripts/check_antenna_strict.py

# The antenna check on a layout with known long nets, where it must fail with their count
# Release 1.1's final GDS has 7 gates over the limit.
ANTENNA_BAD_GDS ?=
ANTENNA_BAD_GATES ?= 7
ANTENNA_BAD := build/checks/antenna_bad
check-antenna-strict-bad:
	@test -n "$(ANTENNA_BAD_GDS)" || { echo "FAIL antenna_strict_bad: give the layout as ANTENNA_BAD_GDS"; exit 1; }
	mkdir -p $(ANTENNA_BAD)
	! CHECK_GDS=$(ANTENNA_BAD_GDS) CHECK_THREADS=$(ANTENNA_THREADS) CHECK_OUT=$(ANTENNA_BAD) \
	  $(PYTHON) scripts/check_antenna_strict.py | tee $(ANTENNA_BAD)/check.log
	grep -q '^FAIL antenna_strict: $(ANTENNA_BAD_GATES) gates over 200 ' $(ANTENNA_BAD)/check.log

# The kit's main and extra DRC rules on the pad ring, cut out of the final GDS, beside a cut of the ring's cells alone
PAD_DRC_GDS ?= $(FINISH)
PAD_DRC_THREADS ?= 4
check-pad-drc:
	CHECK_GDS=$(PAD_DRC_GDS) CHECK_THREADS=$(PAD_DRC_THREADS) CHECK_OUT=$(PHYSCHK)/pad_drc \
	  $$PYTHON_EXE scripts/check_pad_drc.py

# The pad ring DRC on a copy of the final GDS with a TopVia2 cut too small and one too close inside a vdd pad, where it
# must fail and count both rules
PAD_DRC_BAD := build/checks/pad_drc_bad
check-pad-drc-bad:
	mkdir -p $(PAD_DRC_BAD)
	CHECK_GDS=$(PAD_DRC_GDS) CHECK_BAD_GDS=$(PAD_DRC_BAD)/bad.gds $$PYTHON_EXE scripts/tests/via_in_pad.py
	! CHECK_GDS=$(PAD_DRC_BAD)/bad.gds CHECK_THREADS=$(PAD_DRC_THREADS) CHECK_OUT=$(PAD_DRC_BAD) \
	  $$PYTHON_EXE scripts/check_pad_drc.py | tee $(PAD_DRC_BAD)/check.log
	grep -q '^FAIL pad_drc: [0-9]* markers of' $(PAD_DRC_BAD)/check.log
	sed -n '/^counted markers/,/^markers that/p' $(PAD_DRC_BAD)/check.log | grep -q '^  TV2.a: '
	sed -n '/^counted markers/,/^markers that/p' $(PAD_DRC_BAD)/check.log | grep -q '^  TV2.b: '

# Flow vias against the cuts of the same layer inside the SRAMs and pad ring cells, which the sign-off command does not
# read
CELL_VIAS_GDS ?= $(FINISH)
check-cell-vias:
	CHECK_GDS=$(CELL_VIAS_GDS) $$PYTHON_EXE scripts/check_cell_vias.py

# The same on a copy with the two TopVia2 cuts of make check-pad-drc-bad inside a vdd pad, where it must fail on
# TopVia2 alone
CELL_VIAS_BAD := build/checks/cell_vias_bad
check-cell-vias-bad:
	mkdir -p $(CELL_VIAS_BAD)
	CHECK_GDS=$(CELL_VIAS_GDS) CHECK_BAD_GDS=$(CELL_VIAS_BAD)/bad.gds $$PYTHON_EXE scripts/tests/via_in_pad.py
	! CHECK_GDS=$(CELL_VIAS_BAD)/bad.gds $$PYTHON_EXE scripts/check_cell_vias.py | tee $(CELL_VIAS_BAD)/check.log
	grep -q '^FAIL cell_vias: [0-9]* flow cuts on or beside a cut inside an SRAM or pad ring cell (TopVia2 [0-9]*)$$' \
	  $(CELL_VIAS_BAD)/check.log

# Whole sign-off from a clean checkout: the flow to GDS and the views, the command, then the own checks and the view check
.PHONY: signoff
signoff: $(FINISH) views
	status=0; signoff run signoff/simrx.toml -j 8 --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; $(MAKE) check-views || status=1; exit $$status
