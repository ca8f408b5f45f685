# trch_mux build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build
DESIGN := $(BUILD)/trch_mux
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/trch_mux.sdc constraints/trch_mux_func.sdc constraints/trch_mux_shift.sdc constraints/trch_mux_synth.sdc
SETTINGS := flow/settings.tcl flow/common.tcl
LANES ?=
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

export BUILD_DIR := $(DESIGN)
export THREADS

.PHONY: all synth floorplan scan pdn place stitch dplace lint cases bench equiv early check-floorplan scan-sim test clean FORCE
all: dplace

# Content stamps
# Each stage keeps the sha256 of its inputs beside its output. The stamp file is rewritten only when the sums
# change, so a stage is redone when the content of an input changes and not when only its date does.
define stamp
$(DESIGN)/$(1).inputs: $(4) FORCE
	@mkdir -p $(DESIGN)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call stamp,1_synth,$(RTL) $(SDC) flow/settings.tcl $(SYNTH_SCRIPT) tools/tools.mk,LANES=$(LANES)))
synth: $(DESIGN)/1_synth.v
$(DESIGN)/1_synth.v: $(DESIGN)/1_synth.inputs
	$(SYNTH) $(SYNTH_SCRIPT) $(DESIGN) constraints/trch_mux_synth.sdc "$(LANES)" $(RTL) 2>&1 | tee $(DESIGN)/1_synth.log
	@test -s $@

# Layout stages
# stage name, database it reads, script
define layout_stage
$(eval $(call stamp,$(1),$(2) $(3) $(SDC) $(SETTINGS),,$(2)))
$(DESIGN)/$(1).odb: $(DESIGN)/$(1).inputs
	$(PNR) -log $(DESIGN)/$(1).log $(3)
	@test -s $$@
endef

$(eval $(call layout_stage,2_floorplan,$(DESIGN)/1_synth.v,flow/floorplan.tcl))
$(eval $(call layout_stage,3_scan,$(DESIGN)/2_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,4_pdn,$(DESIGN)/3_scan.odb,flow/pdn.tcl))
$(eval $(call layout_stage,5_gpl,$(DESIGN)/4_pdn.odb,flow/place.tcl))
$(eval $(call layout_stage,6_stitch,$(DESIGN)/5_gpl.odb,flow/scan_stitch.tcl))
$(eval $(call layout_stage,7_dpl,$(DESIGN)/6_stitch.odb,flow/detail_place.tcl))

floorplan: $(DESIGN)/2_floorplan.odb
scan: $(DESIGN)/3_scan.odb
pdn: $(DESIGN)/4_pdn.odb
place: $(DESIGN)/5_gpl.odb
stitch: $(DESIGN)/6_stitch.odb
dplace: $(DESIGN)/7_dpl.odb

# RTL lint
# The kit's simulation models raise warnings of their own that a configuration file does not silence, so the
# lint fails on any error and on every warning outside the kit, and lists the rest in the log.
LINT_MODELS := $(foreach macro,2P_512x16 1P_256x16 1P_512x64 1P_64x64,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-MULTITOP --timescale 1ns/1ps --top-module trch_mux \
	  tests/unit/kit_models.vlt $(RTL) $(LINT_MODELS) 2>&1 | tee $(BUILD)/lint/lint.log
	@! grep -E '^%(Warning|Error)' $(BUILD)/lint/lint.log | grep -v -F '$(KIT)/'
	@echo "lint: no warning outside the kit's models"

# Test cases from the reference model
cases:
	$(MAKE) -f model/cases.mk cases

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Equivalence of the placed netlist with the RTL
equiv: $(DESIGN)/6_stitch.v
	$(call equiv_check,$(DESIGN)/6_stitch.v,$(DESIGN)/equiv,$(DESIGN)/1_synth.v,$(DESIGN)/hints)

$(DESIGN)/6_stitch.v: $(DESIGN)/6_stitch.odb

# Sign-off of constraints and taps on the placed design
PLACED ?= $(DESIGN)/6_stitch.def
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

$(DESIGN)/6_stitch.def: $(DESIGN)/6_stitch.odb
$(DESIGN)/7_dpl.def: $(DESIGN)/7_dpl.odb
$(DESIGN)/3_scan.def: $(DESIGN)/3_scan.odb

# Floorplan and scan targets
check-floorplan: $(PLACED) $(DESIGN)/3_scan.def
	PLACED_DEF=$(PLACED) FLOORPLAN_DEF=$(DESIGN)/3_scan.def FLOORPLAN_PNG=$(basename $(PLACED)).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Scan shift through every chain of the routed netlist (tests/scan/README.rst)
NETLIST ?= $(DESIGN)/final.v
CHAINS ?= $(DESIGN)/scan_chains.rpt
SCAN_SIM := $(BUILD)/scan_sim
scan-sim:
	@mkdir -p $(SCAN_SIM)
	python3 tests/scan/gen_scan_tb.py --netlist $(NETLIST) --chains $(CHAINS) --out $(SCAN_SIM)
	$(call sim_netlist,$(SCAN_SIM),tb,$(LINT_MODELS) $(NETLIST) tests/scan/scan_shift_tb.sv,$(SCAN_SIM))
	@grep -q '^SCAN PASS' $(SCAN_SIM)/sim.log

# Unknown outputs after reset, on the routed netlist or the RTL (tests/xprop/README.rst)
XPROP := $(BUILD)/xprop
XPROP_RUN = $(XPROP)/$(basename $(notdir $(NETLIST)))
.PHONY: xprop-sim xprop-sim-rtl
xprop-sim:
	@test -s $(NETLIST) || { echo "xprop: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(XPROP_RUN)
	cp $(NETLIST) $(XPROP_RUN)/netlist.v.new
	mv $(XPROP_RUN)/netlist.v.new $(XPROP_RUN)/netlist.v
	$(call sim_four_state,tests/xprop/sources.f,$(XPROP_RUN)/netlist.v,xprop_tb,$(XPROP_RUN)/sim.log)
	@grep -q '^XPROP PASS' $(XPROP_RUN)/sim.log || { echo "xprop: no pass line in $(XPROP_RUN)/sim.log"; exit 1; }

xprop-sim-rtl:
	@mkdir -p $(XPROP)/rtl
	$(call sim_four_state,tests/xprop/sources.f,$(RTL),xprop_tb,$(XPROP)/rtl/sim.log)
	@grep -q '^XPROP PASS' $(XPROP)/rtl/sim.log || { echo "xprop: no pass line in $(XPROP)/rtl/sim.log"; exit 1; }

# BIST on the routed netlist with a stuck bit in every 512x64 memory (tests/bist_fault)
BIST_FAULT := $(BUILD)/bist_fault_netlist
BIST_FAULT_SOURCES ?= tests/bist_fault/netlist.f
.PHONY: bist-fault-sim
bist-fault-sim:
	@test -s $(NETLIST) || { echo "bist-fault-sim: no netlist at $(NETLIST)"; exit 1; }
	@mkdir -p $(BIST_FAULT)
	$(call sim_four_state,$(BIST_FAULT_SOURCES),+test=bist +expect_fail=7e00 $(NETLIST),trch_mux_tb,$(BIST_FAULT)/sim.log)
	@grep -q '^bist: done after about [0-9]* cycles, fail bits 7e00$$' $(BIST_FAULT)/sim.log \
	  || { echo "bist-fault-sim: BIST_RESULT did not show fail bits 7e00"; exit 1; }
	@grep -q '^BENCH PASS' $(BIST_FAULT)/sim.log || { echo "bist-fault-sim: no BENCH PASS in $(BIST_FAULT)/sim.log"; exit 1; }
	@echo "bist-fault-sim: PASS, fail bits 9 to 14 and no others on $(NETLIST)"

# Traffic cases of the design review's findings on the RTL (tests/review/README.rst)
.PHONY: review-traffic
review-traffic:
	bash tests/review/run.sh

test:
	bash scripts/test.sh

clean:
	rm -rf $(DESIGN)

FORCE:
include backend.mk

# Layout checks
# They read the layout in DESIGN_DIR as it stands and build nothing, so that a check never starts a flow stage.
DESIGN_DIR ?= $(DESIGN)
LAYOUT_DEF ?= $(DESIGN_DIR)/final.def
LAYOUT_SPEF ?= $(DESIGN_DIR)/12_eco.spef
SCAN_DEF ?= $(DESIGN_DIR)/3_scan.def
FLOORPLAN_LOG ?= $(DESIGN_DIR)/2_floorplan.log
SPARE_MAP ?= $(DESIGN_DIR)/views/trch_mux_spare_cells.csv
CHECKS_DIR ?= $(BUILD)/layout_checks

.PHONY: layout-checks layout-checks-selftest
layout-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	python3 scripts/check_utilization.py --def $(SCAN_DEF) --log $(FLOORPLAN_LOG) | tee $(CHECKS_DIR)/utilization.log \
	  || failed=$$((failed + 1)); \
	python3 scripts/check_spares.py --def $(LAYOUT_DEF) --map $(SPARE_MAP) | tee $(CHECKS_DIR)/spares.log \
	  || failed=$$((failed + 1)); \
	python3 scripts/check_decap.py --def $(LAYOUT_DEF) | tee $(CHECKS_DIR)/decap.log || failed=$$((failed + 1)); \
	for corner in slow fast; do \
	  CORNER=$$corner LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) $(PNR) -log $(CHECKS_DIR)/clocks_$$corner.log \
	    scripts/check_clocks.tcl | grep -v -E '^(read |\[INFO|generated-by)' || failed=$$((failed + 1)); \
	done; \
	echo "layout checks: $$((5 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Damaged copies of the layout, on each of which a check must fail
layout-checks-selftest:
	python3 scripts/layout_checks_selftest.py --def $(LAYOUT_DEF) --spef $(LAYOUT_SPEF) --scan-def $(SCAN_DEF) \
	  --floorplan-log $(FLOORPLAN_LOG) --map $(SPARE_MAP) --work $(CHECKS_DIR)/selftest --router "$(PNR)"
include eco3.mk
