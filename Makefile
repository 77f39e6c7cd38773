# Mimas-ODC build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# Run settings
NUM_CORES ?= 8
PREFETCH_BLOCKS ?= 4
TOP := mimas_odc
OUT_DIR := build/flow
LOG_DIR := $(OUT_DIR)/logs
STAMP_DIR := $(OUT_DIR)/stamps
export OMP_NUM_THREADS := $(NUM_CORES)

# Sources in the order of design.json, package first
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Key of a stage: a digest of its input files and settings, so that a stage runs again
# when the content of its inputs changes, never for a date.
digest = $(shell { printf '%s\n' $(2); cat $(1); } | sha256sum | cut -c1-16)
TOOLS := $(shell { yosys -V; openroad -version; } | sha256sum | cut -c1-16)

SYNTH_KEY := $(call digest,flow/synth.tcl flow/settings.tcl $(SOURCES),$(TOOLS) $(TOP) $(PREFETCH_BLOCKS) $(SOURCES))
FLOORPLAN_KEY := $(call digest,flow/floorplan.tcl flow/settings.tcl,$(SYNTH_KEY))
GLOBAL_PLACE_KEY := $(call digest,flow/global_place.tcl flow/settings.tcl constraints/func.sdc,$(FLOORPLAN_KEY))
QUICK_PLACE_KEY := $(call digest,flow/global_place.tcl flow/settings.tcl constraints/func.sdc,quick $(FLOORPLAN_KEY))
PLACE_KEY := $(call digest,flow/place.tcl flow/settings.tcl constraints/func.sdc,$(GLOBAL_PLACE_KEY))
REPORT_KEY := $(call digest,flow/report_timing.tcl flow/image.tcl flow/settings.tcl constraints/func.sdc,$(PLACE_KEY))

# The clock tree starts from the placement named here: PLACE, or SCAN once the chains are stitched
CTS_FROM := SCAN
PLACE_DATABASE := $(OUT_DIR)/3_place.odb
SCAN_DATABASE := $(OUT_DIR)/3_scan.odb
SCAN_KEY := $(call digest,$(wildcard flow/scan.tcl) flow/settings.tcl,$(PLACE_KEY))
CTS_KEY := $(call digest,flow/cts.tcl flow/settings.tcl constraints/func.sdc,$(CTS_FROM) $($(CTS_FROM)_KEY))
CTS_REPORT_KEY := $(call digest,flow/report_timing.tcl flow/settings.tcl constraints/func.sdc,$(CTS_KEY))
GLOBAL_ROUTE_KEY := $(call digest,flow/global_route.tcl flow/settings.tcl constraints/func.sdc,$(CTS_KEY))
GLOBAL_ROUTE_REPORT_KEY := $(call digest,flow/report_timing.tcl flow/settings.tcl constraints/func.sdc,$(GLOBAL_ROUTE_KEY))
ROUTE_KEY := $(call digest,flow/route.tcl flow/settings.tcl,$(GLOBAL_ROUTE_KEY))
FINAL_KEY := $(call digest,flow/finish.tcl flow/settings.tcl,$(ROUTE_KEY))
ECO_KEY := $(call digest,flow/eco.tcl flow/settings.tcl constraints/func.sdc,$(FINAL_KEY))
CLOCK_ECO_KEY := $(call digest,flow/eco_clock.tcl flow/settings.tcl constraints/func.sdc,$(ECO_KEY))
FINAL_REPORT_KEY := $(call digest,flow/report_timing.tcl flow/image.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc,$(CLOCK_ECO_KEY))
GDS_KEY := $(call digest,flow/gds.py,$(CLOCK_ECO_KEY))

SYNTH_STAMP := $(STAMP_DIR)/1_synth.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMP_DIR)/2_floorplan.$(FLOORPLAN_KEY)
GLOBAL_PLACE_STAMP := $(STAMP_DIR)/3_global_place.$(GLOBAL_PLACE_KEY)
QUICK_PLACE_STAMP := $(STAMP_DIR)/3_global_place_quick.$(QUICK_PLACE_KEY)
PLACE_STAMP := $(STAMP_DIR)/3_place.$(PLACE_KEY)
REPORT_STAMP := $(STAMP_DIR)/3_reports.$(REPORT_KEY)
SCAN_STAMP := $(STAMP_DIR)/3_scan.$(SCAN_KEY)
CTS_STAMP := $(STAMP_DIR)/4_cts.$(CTS_KEY)
CTS_REPORT_STAMP := $(STAMP_DIR)/4_reports.$(CTS_REPORT_KEY)
GLOBAL_ROUTE_STAMP := $(STAMP_DIR)/5_global_route.$(GLOBAL_ROUTE_KEY)
GLOBAL_ROUTE_REPORT_STAMP := $(STAMP_DIR)/5_reports.$(GLOBAL_ROUTE_REPORT_KEY)
ROUTE_STAMP := $(STAMP_DIR)/5_route.$(ROUTE_KEY)
FINAL_STAMP := $(STAMP_DIR)/6_final.$(FINAL_KEY)
ECO_STAMP := $(STAMP_DIR)/6_eco.$(ECO_KEY)
CLOCK_ECO_STAMP := $(STAMP_DIR)/6_eco_clock.$(CLOCK_ECO_KEY)
FINAL_REPORT_STAMP := $(STAMP_DIR)/6_reports.$(FINAL_REPORT_KEY)
GDS_STAMP := $(STAMP_DIR)/6_gds.$(GDS_KEY)

# Forget a stage whose result is gone
forget = $(if $(wildcard $(2)),,$(shell rm -f $(STAMP_DIR)/$(1).*))
$(call forget,1_synth,$(OUT_DIR)/1_synth.v)
$(call forget,2_floorplan,$(OUT_DIR)/2_floorplan.odb)
$(call forget,3_global_place,$(OUT_DIR)/3_global_place.odb)
$(call forget,3_global_place_quick,$(OUT_DIR)/3_global_place_quick.odb)
$(call forget,3_place,$(OUT_DIR)/3_place.odb)
$(call forget,3_reports,$(OUT_DIR)/reports/3_place_func_SS.summary.txt)
$(call forget,3_scan,$(OUT_DIR)/3_scan.odb)
$(call forget,4_cts,$(OUT_DIR)/4_cts.odb)
$(call forget,4_reports,$(OUT_DIR)/reports/4_cts_func_SS.summary.txt)
$(call forget,5_global_route,$(OUT_DIR)/5_global_route.odb)
$(call forget,5_reports,$(OUT_DIR)/reports/5_global_route_func_SS.summary.txt)
$(call forget,5_route,$(OUT_DIR)/5_route.odb)
$(call forget,6_final,$(OUT_DIR)/6_fill.spef)
$(call forget,6_eco,$(OUT_DIR)/final.spef)
$(call forget,6_eco_clock,$(OUT_DIR)/final.odb)
$(call forget,6_reports,$(OUT_DIR)/reports/final_func_SS.summary.txt)
$(call forget,6_gds,$(OUT_DIR)/final.gds)

STAGE_ENV := TOP=$(TOP) OUT_DIR=$(OUT_DIR) NUM_CORES=$(NUM_CORES)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

# Run one stage: $(1) name, $(2) command; the log and the run time go beside the results
define run_stage
	@mkdir -p $(LOG_DIR) $(STAMP_DIR)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; echo "flow: $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); \
	rm -f $(STAMP_DIR)/$(1).*; \
	echo "$(1) $$seconds s" > $@; \
	echo "flow: $(1) done in $$seconds s"
endef

# handoff-step-* targets are not phony, since make searches no pattern rule for a phony target
.PHONY: hold-classes xcheck-depths gate-fault final-views synth floorplan global-place place reports scan cts global-route route finish eco eco-clock gds handoff signoff checks-final final-latency final-floorplan final-xcheck final-shift final-power ci-flow check-floorplan check-floorplan-fault check-floorplan-slvt-fault check-floorplan-chain-fault check-floorplan-layer-fault check-floorplan-pin-fault clean-flow ci cases function early checks saturate handoff-fault

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global-place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP) $(REPORT_STAMP)
reports: $(REPORT_STAMP)
scan: $(SCAN_STAMP)
cts: $(CTS_STAMP) $(CTS_REPORT_STAMP)
global-route: $(GLOBAL_ROUTE_STAMP) $(GLOBAL_ROUTE_REPORT_STAMP)
route: $(CTS_REPORT_STAMP) $(GLOBAL_ROUTE_REPORT_STAMP) $(CLOCK_ECO_STAMP) $(FINAL_REPORT_STAMP)
finish: $(FINAL_STAMP)
eco: $(ECO_STAMP)
eco-clock: $(CLOCK_ECO_STAMP)
gds: $(GDS_STAMP)

# Synthesis
$(SYNTH_STAMP):
	@mkdir -p $(OUT_DIR)
	@printf '%s\n' $(SOURCES) > $(OUT_DIR)/1_synth.files
	$(call run_stage,1_synth,$(STAGE_ENV) SOURCE_LIST=$(OUT_DIR)/1_synth.files PREFETCH_BLOCKS=$(PREFETCH_BLOCKS) yosys -c flow/synth.tcl)
	@cat $(OUT_DIR)/1_synth_cells.txt

# Floorplan, scan flops and power grid
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call run_stage,2_floorplan,$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl)

# Global placement, timing-driven
$(GLOBAL_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	$(call run_stage,3_global_place,$(STAGE_ENV) TIMING_DRIVEN=1 $(OPENROAD) flow/global_place.tcl)

# Global placement for integration checks, without the timing-driven passes
$(QUICK_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	$(call run_stage,3_global_place_quick,$(STAGE_ENV) TIMING_DRIVEN=0 $(OPENROAD) flow/global_place.tcl)

# Repair and legalization
$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	$(call run_stage,3_place,$(STAGE_ENV) $(OPENROAD) flow/place.tcl)

# Setup at SS and hold at FF, one corner a session, and the layout picture
$(REPORT_STAMP): | $(PLACE_STAMP)
	$(call run_stage,3_reports,$(STAGE_ENV) DATABASE=$(OUT_DIR)/3_place.odb MODE=func CORNER=SS $(OPENROAD) flow/report_timing.tcl && \
	  $(STAGE_ENV) DATABASE=$(OUT_DIR)/3_place.odb MODE=func CORNER=FF $(OPENROAD) flow/report_timing.tcl && \
	  $(STAGE_ENV) $(OPENROAD) flow/image.tcl)
	@cat $(OUT_DIR)/reports/3_place_func_SS.summary.txt $(OUT_DIR)/reports/3_place_func_FF.summary.txt

# Scan chains stitched by location
$(SCAN_STAMP): | $(PLACE_STAMP)
	$(call run_stage,3_scan,$(STAGE_ENV) $(OPENROAD) flow/scan.tcl)

# Clock tree, then setup and hold repair
$(CTS_STAMP): | $($(CTS_FROM)_STAMP)
	$(call run_stage,4_cts,$(STAGE_ENV) INPUT_DATABASE=$($(CTS_FROM)_DATABASE) $(OPENROAD) flow/cts.tcl)
	@cat $(OUT_DIR)/reports/4_cts_tree.txt $(OUT_DIR)/reports/4_cts_repair.txt

# Timing with the tree, one corner a session; TT for the clock-pin slew
$(CTS_REPORT_STAMP): | $(CTS_STAMP)
	$(call run_stage,4_reports,for corner in SS FF TT; do \
	  $(STAGE_ENV) DATABASE=$(OUT_DIR)/4_cts.odb MODE=func CORNER=$$corner CLOCK_TREE=1 $(OPENROAD) flow/report_timing.tcl || exit 1; \
	done)
	@cat $(OUT_DIR)/reports/4_cts_func_SS.summary.txt $(OUT_DIR)/reports/4_cts_func_FF.summary.txt

# Global routing and repair on its parasitics
$(GLOBAL_ROUTE_STAMP): | $(CTS_STAMP)
	$(call run_stage,5_global_route,$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl)
	@grep '^global_route: ' $(LOG_DIR)/5_global_route.log

# Timing on the global routes' parasitics, one corner a session
$(GLOBAL_ROUTE_REPORT_STAMP): | $(GLOBAL_ROUTE_STAMP)
	$(call run_stage,5_reports,for corner in SS FF; do \
	  $(STAGE_ENV) DATABASE=$(OUT_DIR)/5_global_route.odb MODE=func CORNER=$$corner CLOCK_TREE=1 PARASITICS=global_routing \
	    $(OPENROAD) flow/report_timing.tcl || exit 1; \
	done)
	@cat $(OUT_DIR)/reports/5_global_route_func_SS.summary.txt $(OUT_DIR)/reports/5_global_route_func_FF.summary.txt

# Detailed routing
$(ROUTE_STAMP): | $(GLOBAL_ROUTE_STAMP)
	$(call run_stage,5_route,$(STAGE_ENV) $(OPENROAD) flow/route.tcl)

# Fill and extraction
$(FINAL_STAMP): | $(ROUTE_STAMP)
	$(call run_stage,6_final,$(STAGE_ENV) $(OPENROAD) flow/finish.tcl)

# Hold and slew ECO on the extracted routes, then the final database, DEF, netlist and parasitics
$(ECO_STAMP): | $(FINAL_STAMP)
	$(call run_stage,6_eco,$(STAGE_ENV) $(OPENROAD) flow/eco.tcl)
	@grep '^eco: ' $(LOG_DIR)/6_eco.log

# Faster clock buffers on the branch of any port register too far from the mean clock arrival
$(CLOCK_ECO_STAMP): | $(ECO_STAMP)
	$(call run_stage,6_eco_clock,$(STAGE_ENV) $(OPENROAD) flow/eco_clock.tcl)
	@grep '^eco_clock: ' $(LOG_DIR)/6_eco_clock.log

# Timing on the extracted parasitics in both modes, one corner a session, and the layout picture
$(FINAL_REPORT_STAMP): | $(CLOCK_ECO_STAMP)
	$(call run_stage,6_reports,{ for run in func:SS func:FF func:TT shift:SS shift:FF; do \
	  $(STAGE_ENV) DATABASE=$(OUT_DIR)/final.odb MODE=$${run%:*} CORNER=$${run#*:} CLOCK_TREE=1 PARASITICS=$(OUT_DIR)/final.spef \
	    $(OPENROAD) flow/report_timing.tcl || exit 1; \
	done && $(STAGE_ENV) IMAGE=final $(OPENROAD) flow/image.tcl; })
	@cat $(OUT_DIR)/reports/final_func_SS.summary.txt $(OUT_DIR)/reports/final_func_FF.summary.txt

# GDS from KLayout with the platform's layer map, the cells kept as instances
$(GDS_STAMP): | $(CLOCK_ECO_STAMP)
	$(call run_stage,6_gds,$(STAGE_ENV) FLOW_HOME=$(FLOW_HOME) klayout -b -r flow/gds.py)
	@grep '^gds: ' $(LOG_DIR)/6_gds.log

# Continuous integration: through the quick global placement, then the checks in both modes
ci-flow: $(QUICK_PLACE_STAMP)
	@for mode in func shift; do \
	  $(STAGE_ENV) DATABASE=$(OUT_DIR)/3_global_place_quick.odb MODE=$$mode $(OPENROAD) flow/verify.tcl \
	    > $(LOG_DIR)/verify_$$mode.log 2>&1 || { grep '^verify:' $(LOG_DIR)/verify_$$mode.log; exit 1; }; \
	  grep '^verify:' $(LOG_DIR)/verify_$$mode.log; \
	done

# Floorplan, scan and layer targets on the placed design with its stitched chains
FLOORPLAN_CHECK := $(STAGE_ENV) CHAIN_TABLE=$(OUT_DIR)/3_scan_chains.tsv
check-floorplan: $(SCAN_STAMP)
	$(FLOORPLAN_CHECK) DATABASE=$(SCAN_DATABASE) $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one west bank turned to R0: it must fail on that bank
check-floorplan-fault: $(SCAN_STAMP)
	@mkdir -p $(OUT_DIR)/fault
	@printf '%s\n' 'read_db $(SCAN_DATABASE)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] isBlock] && [$$inst getOrient] eq "MY"} break' \
	  '}' \
	  '$$inst setPlacementStatus PLACED' \
	  '$$inst setOrient R0' \
	  'puts "fault: [$$inst getName] turned from MY to R0"' \
	  'write_db $(OUT_DIR)/fault/3_scan_turned.odb' > $(OUT_DIR)/fault/turn_bank.tcl
	$(OPENROAD) $(OUT_DIR)/fault/turn_bank.tcl
	@if $(FLOORPLAN_CHECK) DATABASE=$(OUT_DIR)/fault/3_scan_turned.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(OUT_DIR)/fault/check_floorplan.log 2>&1; then \
	  cat $(OUT_DIR)/fault/check_floorplan.log; \
	  echo "check-floorplan-fault: FAIL, the check passed a turned bank"; exit 1; \
	fi
	@grep '^check_floorplan: ' $(OUT_DIR)/fault/check_floorplan.log | grep -v ', farthest pin'
	@if grep -q 'is R0, planned MY' $(OUT_DIR)/fault/check_floorplan.log; then \
	  echo "check-floorplan-fault: PASS, the check failed on the turned bank"; \
	else \
	  echo "check-floorplan-fault: FAIL, the check failed without naming the turned bank"; exit 1; \
	fi

# The same check on a copy with 30% of the standard cells swapped to SLVT: it must fail on the share
check-floorplan-slvt-fault: $(SCAN_STAMP)
	@mkdir -p $(OUT_DIR)/fault
	$(STAGE_ENV) DATABASE=$(SCAN_DATABASE) FAULT_DATABASE=$(OUT_DIR)/fault/3_scan_slvt.odb $(OPENROAD) scripts/slvt_fault.tcl
	@if $(FLOORPLAN_CHECK) DATABASE=$(OUT_DIR)/fault/3_scan_slvt.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(OUT_DIR)/fault/check_floorplan_slvt.log 2>&1; then \
	  cat $(OUT_DIR)/fault/check_floorplan_slvt.log; \
	  echo "check-floorplan-slvt-fault: FAIL, the check passed an SLVT share over its limit"; exit 1; \
	fi
	@grep '^check_floorplan: ' $(OUT_DIR)/fault/check_floorplan_slvt.log | grep -v ', farthest pin'
	@if grep -q 'SLVT share .* is over' $(OUT_DIR)/fault/check_floorplan_slvt.log; then \
	  echo "check-floorplan-slvt-fault: PASS, the check failed on the SLVT share"; \
	else \
	  echo "check-floorplan-slvt-fault: FAIL, the check failed without naming the SLVT share"; exit 1; \
	fi

# Run the check on a fault and require it to fail naming each pattern: $(1) settings and database,
# $(2) log, $(3) target, $(4) patterns separated by |
floorplan_fault = if $(FLOORPLAN_CHECK) $(1) $(OPENROAD) scripts/check_floorplan.tcl > $(2) 2>&1; then \
	  cat $(2); echo "$(3): FAIL, the check passed the fault, see $(2)"; exit 1; \
	fi; \
	grep '^check_floorplan: ' $(2) | grep -v -e ', farthest pin' -e ' channel ' -e '^check_floorplan: chain .* flops, '; \
	IFS='|' read -ra patterns <<< '$(4)'; \
	for pattern in "$${patterns[@]}"; do \
	  grep -q -e "$$pattern" $(2) || { echo "$(3): FAIL, the check failed without naming $$pattern, see $(2)"; exit 1; }; \
	done

# The same check on a copy where flop 300 of chain 5 takes its scan input from chain 4: it must fail on chain 5
check-floorplan-chain-fault: $(SCAN_STAMP)
	@mkdir -p $(OUT_DIR)/fault
	$(STAGE_ENV) DATABASE=$(SCAN_DATABASE) FAULT_DATABASE=$(OUT_DIR)/fault/3_scan_chain.odb FAULTS=chain \
	  CHAIN_TABLE=$(OUT_DIR)/3_scan_chains.tsv $(OPENROAD) scripts/floorplan_fault.tcl
	@$(call floorplan_fault,DATABASE=$(OUT_DIR)/fault/3_scan_chain.odb,$(OUT_DIR)/fault/check_floorplan_chain.log,check-floorplan-chain-fault,^check_floorplan: chain 5 runs into flop .* of chain 4$$)
	@echo "check-floorplan-chain-fault: PASS, the check failed on chain 5"

# The same check with a copy of the settings that routes signals up to M8, on a copy without the
# M8 stripes of VSS: it must fail on both
check-floorplan-layer-fault: $(SCAN_STAMP)
	@mkdir -p $(OUT_DIR)/fault
	sed 's/^set signal_layers .*/set signal_layers {M2 M8}/' flow/settings.tcl > $(OUT_DIR)/fault/settings_m8.tcl
	@grep -q '^set signal_layers {M2 M8}$$' $(OUT_DIR)/fault/settings_m8.tcl || { echo "check-floorplan-layer-fault: no signal_layers in flow/settings.tcl"; exit 1; }
	$(STAGE_ENV) DATABASE=$(SCAN_DATABASE) FAULT_DATABASE=$(OUT_DIR)/fault/3_scan_mesh.odb FAULTS=mesh $(OPENROAD) scripts/floorplan_fault.tcl
	@$(call floorplan_fault,SETTINGS=$(OUT_DIR)/fault/settings_m8.tcl DATABASE=$(OUT_DIR)/fault/3_scan_mesh.odb,$(OUT_DIR)/fault/check_floorplan_layer.log,check-floorplan-layer-fault,signal routing layer M8 in the flow settings is outside M1 to M7|supply VSS has no stripe on M8)
	@echo "check-floorplan-layer-fault: PASS, the check failed on the M8 signal layer and on the missing VSS stripes"

# The same check on a copy with the first west pin moved out of its span and an east pin moved to
# within 2 um of the last pin on its layer: it must fail on both
check-floorplan-pin-fault: $(SCAN_STAMP)
	@mkdir -p $(OUT_DIR)/fault
	$(STAGE_ENV) DATABASE=$(SCAN_DATABASE) FAULT_DATABASE=$(OUT_DIR)/fault/3_scan_pins.odb FAULTS=pins $(OPENROAD) scripts/floorplan_fault.tcl
	@$(call floorplan_fault,DATABASE=$(OUT_DIR)/fault/3_scan_pins.odb,$(OUT_DIR)/fault/check_floorplan_pins.log,check-floorplan-pin-fault,pin pix_in_valid at .* um lies outside its span|pins pix_out_.* stand .* um apart on the east edge)
	@echo "check-floorplan-pin-fault: PASS, the check failed on the pin out of its span and on the two pins too close"

# Test cases: regenerate them and require the committed files to match
cases:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases

# Lock, design, bench, coverage and mutants, on the sources alone
function:
	signoff run signoff/mimas_odc.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# Constraints and taps on the placed design, in every mode and corner
early: $(PLACE_STAMP)
	signoff run signoff/mimas_odc.toml --early $(OUT_DIR)/3_place.odb -j $(NUM_CORES) --out build/signoff/early

# The project's own checks on the synthesized netlist, each with its scripted fault
# A fault run passes only when the check ends in its own FAIL line.
expect_fail = $(1) > $(2) 2>&1; status=$$?; tail -3 $(2); \
	if [ $$status -ne 1 ] || ! tail -1 $(2) | grep -q '^FAIL'; then echo "checks: the fault was not caught, see $(2)"; exit 1; fi; \
	echo "checks: the fault was caught, as it must be"

checks: $(SYNTH_STAMP)
	@mkdir -p build/checks
	python3 scripts/xcheck.py
	@$(call expect_fail,python3 scripts/xcheck.py --fault,build/checks/xcheck_fault.log)
	python3 scripts/lookup_latency.py $(OUT_DIR)/1_synth.v
	@$(call expect_fail,python3 scripts/lookup_latency.py --fault $(OUT_DIR)/1_synth.v,build/checks/latency_fault.log)

# Band unit bench past the interval counter's saturation (33.5 million cycles, about 30 s), on
# the RTL, then on a copy whose saturation compare reads interval_count bit 12 as 1: that must fail
SATURATE_DIR := build/saturate
SATURATE_FILES := rtl/odc_pkg.sv model/icg_model.sv rtl/odc_clock_gate.sv
SATURATE_MUTANT := end else if ((interval_count | 25'h1000) != COUNT_MAX) begin
saturate_bench = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(NUM_CORES) \
	--top-module odc_band_saturate_tb -Mdir $(SATURATE_DIR)/$(1) $(SATURATE_FILES) $(2) \
	tb/odc_band_saturate_tb.sv > $(SATURATE_DIR)/$(1)_build.log 2>&1 || { tail -5 $(SATURATE_DIR)/$(1)_build.log; exit 1; }; \
	$(SATURATE_DIR)/$(1)/Vodc_band_saturate_tb > $(SATURATE_DIR)/$(1).log 2>&1; grep '^odc_band_saturate_tb\|^BENCH' $(SATURATE_DIR)/$(1).log

saturate:
	@rm -rf $(SATURATE_DIR); mkdir -p $(SATURATE_DIR)
	@$(call saturate_bench,rtl,rtl/odc_band.sv)
	@grep -qx 'BENCH PASS' $(SATURATE_DIR)/rtl.log && ! grep -q 'BENCH FAIL' $(SATURATE_DIR)/rtl.log || { echo "saturate: FAIL on the RTL, see $(SATURATE_DIR)/rtl.log"; exit 1; }
	@sed "s/end else if (interval_count != COUNT_MAX) begin/$(SATURATE_MUTANT)/" rtl/odc_band.sv > $(SATURATE_DIR)/odc_band_mutant.sv
	@grep -qF "$(SATURATE_MUTANT)" $(SATURATE_DIR)/odc_band_mutant.sv || { echo "saturate: the saturation compare was not found in rtl/odc_band.sv"; exit 1; }
	@$(call saturate_bench,mutant,$(SATURATE_DIR)/odc_band_mutant.sv)
	@grep -qx 'BENCH FAIL' $(SATURATE_DIR)/mutant.log && ! grep -q 'BENCH PASS' $(SATURATE_DIR)/mutant.log || { echo "saturate: the mutant was not caught, see $(SATURATE_DIR)/mutant.log"; exit 1; }
	@echo "saturate: PASS on the RTL, and the bench failed on the saturation-compare mutant, as it must"

# The project's own checks on the final netlist and routed database, each with its scripted fault
# Each is a target of its own, so that make -k runs them all.
FINAL_CHECKS := build/checks_final
FINAL_CHECK_TARGETS := final-latency final-floorplan final-xcheck xcheck-depths gate-fault final-shift final-power final-views
checks-final: $(FINAL_CHECK_TARGETS)

final-latency: $(CLOCK_ECO_STAMP)
	@mkdir -p $(FINAL_CHECKS)
	python3 scripts/lookup_latency.py --work $(FINAL_CHECKS)/latency $(OUT_DIR)/final.v
	@$(call expect_fail,python3 scripts/lookup_latency.py --fault --work $(FINAL_CHECKS)/latency $(OUT_DIR)/final.v,$(FINAL_CHECKS)/latency_fault.log)

# The floorplan check on the routed database, then on a copy where chain 5 is broken, chain 9 lost
# its scan_mode gate, a signal net has wire on M8, one pin left its span and two came within 2 um:
# it must fail on each
final-floorplan: $(CLOCK_ECO_STAMP)
	@mkdir -p $(FINAL_CHECKS)
	$(FLOORPLAN_CHECK) CHAIN_TABLE=$(OUT_DIR)/4_cts_chains.tsv DATABASE=$(OUT_DIR)/final.odb ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl
	$(STAGE_ENV) DATABASE=$(OUT_DIR)/final.odb FAULT_DATABASE=$(FINAL_CHECKS)/final_fault.odb FAULTS="chain gate wire pins" \
	  CHAIN_TABLE=$(OUT_DIR)/4_cts_chains.tsv $(OPENROAD) scripts/floorplan_fault.tcl
	@$(call floorplan_fault,CHAIN_TABLE=$(OUT_DIR)/4_cts_chains.tsv DATABASE=$(FINAL_CHECKS)/final_fault.odb ROUTED=1,$(FINAL_CHECKS)/floorplan_fault.log,final-floorplan,^check_floorplan: chain 5 runs into flop .* of chain 4$$|chain 9 reaches scan_out\[9\] without the gate|signal net scan_out\[0\] has wiring on M8|pin pix_in_valid at .* um lies outside its span|pins pix_out_.* stand .* um apart on the east edge)
	@rm -f $(FINAL_CHECKS)/final_fault.odb
	@echo "checks: the fault was caught, as it must be"

# Hold buffers of each stage by the endpoint class that they serve, from the build's databases
hold-classes: $(CLOCK_ECO_STAMP)
	@mkdir -p $(OUT_DIR)/reports
	HOLD_STAGE=cts HOLD_BEFORE=$(SCAN_DATABASE) HOLD_AFTER=$(OUT_DIR)/4_cts.odb HOLD_FINAL=$(OUT_DIR)/final.odb \
	  HOLD_REPORT=$(OUT_DIR)/reports/hold_cts.txt NUM_CORES=$(NUM_CORES) $(OPENROAD) scripts/hold_classes.tcl
	HOLD_STAGE=global_route HOLD_BEFORE=$(OUT_DIR)/4_cts.odb HOLD_AFTER=$(OUT_DIR)/5_global_route.odb HOLD_FINAL=$(OUT_DIR)/final.odb \
	  HOLD_REPORT=$(OUT_DIR)/reports/hold_global_route.txt NUM_CORES=$(NUM_CORES) $(OPENROAD) scripts/hold_classes.tcl
	HOLD_STAGE=eco HOLD_BEFORE=$(OUT_DIR)/6_fill.odb HOLD_SPEF=$(OUT_DIR)/6_fill.spef HOLD_AFTER=$(OUT_DIR)/final.odb HOLD_FINAL=$(OUT_DIR)/final.odb \
	  HOLD_REPORT=$(OUT_DIR)/reports/hold_eco.txt NUM_CORES=$(NUM_CORES) $(OPENROAD) scripts/hold_classes.tcl

# The testbench against write_pending held while level_write_low is low, as a clock gate on the TW_LO
# fields would hold it: the table and configuration runs must fail, and pass on the RTL as it is
gate-fault:
	@mkdir -p build/checks
	python3 scripts/gate_fault.py --work build/checks/gate_fault

# Four-state check on netlists synthesized at PREFETCH_BLOCKS 4, 8 and 16, each in its own work
# folder, then on a copy of the depth-8 netlist whose pix_out_valid register loses its reset: that must fail
xcheck-depths:
	@mkdir -p build/checks
	python3 scripts/xcheck.py --prefetch-blocks 4 --threads 2
	python3 scripts/xcheck.py --prefetch-blocks 8 --threads 2
	python3 scripts/xcheck.py --prefetch-blocks 16 --threads 2
	@$(call expect_fail,python3 scripts/xcheck.py --prefetch-blocks 8 --fault,build/checks/xcheck_prefetch_8_fault.log)

final-xcheck: $(CLOCK_ECO_STAMP)
	@mkdir -p $(FINAL_CHECKS)
	python3 scripts/xcheck.py --netlist $(OUT_DIR)/final.v --work $(FINAL_CHECKS)/xcheck
	@$(call expect_fail,python3 scripts/xcheck.py --netlist $(OUT_DIR)/final.v --fault --work $(FINAL_CHECKS)/xcheck_fault,$(FINAL_CHECKS)/xcheck_fault.log)

final-shift: $(CLOCK_ECO_STAMP)
	@mkdir -p $(FINAL_CHECKS)
	python3 scripts/scan_shift.py --netlist $(OUT_DIR)/final.v --chains $(OUT_DIR)/4_cts_chains.tsv --work $(FINAL_CHECKS)/shift
	@$(call expect_fail,python3 scripts/scan_shift.py --netlist $(OUT_DIR)/final.v --chains $(OUT_DIR)/4_cts_chains.tsv --fault 9 --work $(FINAL_CHECKS)/shift_fault,$(FINAL_CHECKS)/shift_fault.log)
	@grep -q 'failed, and no other' $(FINAL_CHECKS)/shift_fault.log || { echo "checks: the shift fault failed other chains too"; exit 1; }

final-power: $(CLOCK_ECO_STAMP)
	@mkdir -p $(FINAL_CHECKS)
	python3 scripts/idle_power.py --netlist $(OUT_DIR)/final.v --spef $(OUT_DIR)/final.spef --work $(FINAL_CHECKS)/power
	@$(call expect_fail,python3 scripts/idle_power.py --netlist $(OUT_DIR)/final.v --spef $(OUT_DIR)/final.spef --fault --work $(FINAL_CHECKS)/power,$(FINAL_CHECKS)/power_fault.log)

# The timing models against the flat timing of the routed design at every port, then the uncorrected
# write_timing_model output in their place, which must fail (it takes the flat figures of the first run)
final-views: $(CLOCK_ECO_STAMP)
	@mkdir -p $(FINAL_CHECKS)
	python3 scripts/try_views.py --work $(FINAL_CHECKS)/views
	@$(call expect_fail,python3 scripts/try_views.py --fault --work $(FINAL_CHECKS)/views,$(FINAL_CHECKS)/views_fault.log)

# Hand-off views from the final database, one openroad session of two threads a step, NUM_CORES / 2
# steps at a time
# The layout step copies the GDS and SPEF and writes the netlists, the abstract LEF and the pin order,
# an SDC step writes a stand-alone SDC of each mode, a model step writes write_timing_model's model of
# one mode at one corner and the flat timing of every port, and a views step corrects that model into
# the early and the late model (see flow/handoff.tcl).
HANDOFF_DIR ?= build/handoff
HANDOFF_CASES := func_SS func_FF shift_SS shift_FF
HANDOFF_JOBS := $(shell echo $$(( $(NUM_CORES) / 2 > 1 ? $(NUM_CORES) / 2 : 1 )))
handoff: $(GDS_STAMP) $(CLOCK_ECO_STAMP)
	@rm -rf $(HANDOFF_DIR)/logs; mkdir -p $(HANDOFF_DIR)/logs
	@$(MAKE) --no-print-directory -O -j $(HANDOFF_JOBS) $(addprefix handoff-step-views_,$(HANDOFF_CASES)) handoff-step-sdc_func handoff-step-sdc_shift

define handoff_step
	@start=$$(date +%s); \
	$(STAGE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) STEP=$(@:handoff-step-%=%) $(OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/logs/$(@:handoff-step-%=%).log 2>&1 || \
	  { tail -40 $(HANDOFF_DIR)/logs/$(@:handoff-step-%=%).log; echo "handoff: $(@:handoff-step-%=%) failed, see $(HANDOFF_DIR)/logs/$(@:handoff-step-%=%).log"; exit 1; }; \
	grep '^handoff: ' $(HANDOFF_DIR)/logs/$(@:handoff-step-%=%).log; \
	echo "handoff: $(@:handoff-step-%=%) done in $$(( $$(date +%s) - start )) s"
endef
$(addprefix handoff-step-views_,$(HANDOFF_CASES)): handoff-step-views_%: handoff-step-model_% handoff-step-layout
	$(handoff_step)
handoff-step-%:
	$(handoff_step)

# Guards in flow/handoff.tcl, each made to fail once: the layout step on database copies where VDD
# has a pin shape on M8 and where cur_tready has one inside the die, and the SS model step on a copy
# of constraints/func.sdc without set_driving_cell. Not part of make signoff.
HANDOFF_FAULT_DIR := build/handoff_fault
handoff_fault = rm -rf $(HANDOFF_FAULT_DIR)/$(1); mkdir -p $(HANDOFF_FAULT_DIR)/$(1)/flow $(HANDOFF_FAULT_DIR)/$(1)/views; \
	ln -s ../../../flow/final.gds $(HANDOFF_FAULT_DIR)/$(1)/flow/final.gds; \
	ln -s ../../../flow/final.spef $(HANDOFF_FAULT_DIR)/$(1)/flow/final.spef; \
	DATABASE=$(OUT_DIR)/final.odb FAULT_DATABASE=$(HANDOFF_FAULT_DIR)/$(1)/flow/final.odb FAULTS=$(1) \
	  $(OPENROAD) scripts/handoff_fault.tcl > $(HANDOFF_FAULT_DIR)/$(1)/fault.log 2>&1 || { tail -5 $(HANDOFF_FAULT_DIR)/$(1)/fault.log; exit 1; }; \
	grep '^handoff_fault: ' $(HANDOFF_FAULT_DIR)/$(1)/fault.log; \
	TOP=$(TOP) OUT_DIR=$(HANDOFF_FAULT_DIR)/$(1)/flow NUM_CORES=$(NUM_CORES) HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/$(1)/views STEP=layout \
	  $(OPENROAD) flow/handoff.tcl > $(HANDOFF_FAULT_DIR)/$(1)/layout.log 2>&1; status=$$?; \
	grep '^handoff: ERROR' $(HANDOFF_FAULT_DIR)/$(1)/layout.log; \
	if [ $$status -ne 1 ] || ! grep -q '^handoff: ERROR $(2)' $(HANDOFF_FAULT_DIR)/$(1)/layout.log; then \
	  echo "handoff-fault: the $(1) fault was not caught, see $(HANDOFF_FAULT_DIR)/$(1)/layout.log"; exit 1; fi

handoff-fault: $(GDS_STAMP) $(CLOCK_ECO_STAMP)
	@$(call handoff_fault,supply,VDD is not a POWER pin on M9)
	@$(call handoff_fault,edge,pin cur_tready lies on no edge)
	@rm -rf $(HANDOFF_FAULT_DIR)/driver; mkdir -p $(HANDOFF_FAULT_DIR)/driver/constraints $(HANDOFF_FAULT_DIR)/driver/views
	@ln -s $(CURDIR)/flow $(HANDOFF_FAULT_DIR)/driver/flow
	@grep -v '^set_driving_cell ' constraints/func.sdc > $(HANDOFF_FAULT_DIR)/driver/constraints/func.sdc
	@cd $(HANDOFF_FAULT_DIR)/driver && TOP=$(TOP) OUT_DIR=$(CURDIR)/$(OUT_DIR) NUM_CORES=$(NUM_CORES) HANDOFF_DIR=views STEP=model_func_SS \
	  $(OPENROAD) flow/handoff.tcl > model.log 2>&1; status=$$?; grep '^handoff: ERROR' model.log; \
	if [ $$status -ne 1 ] || ! grep -q '^handoff: ERROR constraints/func.sdc has no set_driving_cell' model.log; then \
	  echo "handoff-fault: the model step did not stop on an SDC without set_driving_cell, see $(HANDOFF_FAULT_DIR)/driver/model.log"; exit 1; fi
	@echo "handoff-fault: PASS, the layout step stopped on the supply pin off M9 and on the pin inside the die, and the model step on an SDC without set_driving_cell"

# Sign-off: the flow to GDS and the final reports, every check of the command, then the project's own
# checks on the final netlist and layout beside it; all of them run, and any failure fails the target
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: $(GDS_STAMP) $(FINAL_REPORT_STAMP) handoff
	@mkdir -p build/signoff
	@status=0; \
	{ $(MAKE) --no-print-directory -k checks-final > build/signoff/checks_final.log 2>&1; echo $$? > build/signoff/checks_final.status; } & \
	signoff run signoff/mimas_odc.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff/run.log || status=1; \
	wait; \
	[ "$$(cat build/signoff/checks_final.status)" = 0 ] || status=1; \
	{ echo "Sign-off command:"; tail -1 build/signoff/run.log; \
	  echo "Own checks on the final netlist and layout:"; grep -E '^(PASS|FAIL)|^check_floorplan: (PASS|FAIL)|^checks: ' build/signoff/checks_final.log; \
	} > build/signoff/summary.txt; \
	cat build/signoff/summary.txt; \
	exit $$status

# Continuous integration, in order; any failure stops it
ci:
	@echo "ci: model tests"
	python3 -m pytest -q model/test_odc_model.py
	@echo "ci: test cases"
	$(MAKE) --no-print-directory cases
	@echo "ci: function checks"
	$(MAKE) --no-print-directory function
	@echo "ci: flow through global placement"
	$(MAKE) --no-print-directory ci-flow
	@echo "ci: reset and lookup-latency checks"
	$(MAKE) --no-print-directory checks
	@echo "ci: band unit bench past the interval counter's saturation"
	$(MAKE) --no-print-directory saturate
	@echo "ci: placement, early sign-off, scan stitching and floorplan checks"
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory scan
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fault
	$(MAKE) --no-print-directory check-floorplan-slvt-fault
	$(MAKE) --no-print-directory check-floorplan-chain-fault
	$(MAKE) --no-print-directory check-floorplan-layer-fault
	$(MAKE) --no-print-directory check-floorplan-pin-fault
	@echo "ci: 14 passed, 0 failed"

clean-flow:
	rm -rf $(OUT_DIR)/stamps $(OUT_DIR)/logs $(OUT_DIR)/reports $(OUT_DIR)/fault $(OUT_DIR)/*.odb $(OUT_DIR)/*.def $(OUT_DIR)/1_synth* \
	  $(OUT_DIR)/final.*
