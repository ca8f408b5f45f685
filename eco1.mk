# trch_mux metal-only ECO 1: lane choice by load, on release 1.2's routed database

ECO1 := $(BUILD)/trch_mux_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/lane_choice.patch
ECO1_TREE := rtl tb tests model doc design.json
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO1_SETTINGS := $(BACKEND_SETTINGS) flow/report_slack.tcl
ECO1_ENV := ECO_DIR=$(ECO1) ECO_BASE=$(DESIGN)/12_eco.odb BUILD_DIR=$(ECO1)

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-masks eco1-bench eco1-views eco1-picture signoff-eco1

# Content stamps of the ECO's stages, as for the main flow
define eco1_stamp
$(ECO1)/$(1).inputs: $(3) FORCE
	@mkdir -p $(ECO1)
	@{ sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Patched copy of the repository with its own design.json
ECO1_TREE_FILES = $(shell find $(ECO1_TREE) -type f -not -name '*.pyc' | sort)
$(eval $(call eco1_stamp,src,$(ECO1_PATCH) $(ECO1_TREE_FILES) scripts/eco_design.py))
eco1-src: $(ECO1)/src.done
$(ECO1)/src.done: $(ECO1)/src.inputs
	rm -rf $(ECO1_SRC) $@
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREE) $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 scripts/eco_design.py --prefix $(ECO1_SRC) --design $(ECO1_SRC)/design.json \
	  --patches $(ECO1_SRC)/tests/faults/*.patch
	touch $@

# Synthesis of the patched RTL, with release 1.2's script and settings
$(eval $(call eco1_stamp,1_synth,$(ECO1_RTL) $(SDC) flow/settings.tcl $(SYNTH_SCRIPT) tools/tools.mk,$(ECO1)/src.done))
eco1-synth: $(ECO1)/1_synth.v
$(ECO1)/1_synth.v: $(ECO1)/1_synth.inputs
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO1) constraints/trch_mux_synth.sdc "" $(ECO1_RTL) 2>&1 | tee $(ECO1)/1_synth.log
	@test -s $@

# Registers whose next state differs between release 1.2's synthesis and the patched one
$(eval $(call eco1_stamp,compare,$(DESIGN)/1_synth.v $(ECO1)/1_synth.v tools/tools.mk,$(ECO1)/1_synth.v $(DESIGN)/1_synth.v))
$(ECO1)/compare/report.json: $(ECO1)/compare.inputs
	$(call eco_compare,$(DESIGN)/1_synth.v,$(ECO1)/1_synth.v,$(ECO1)/compare)

# The changed cones, cut where release 1.2's routed netlist already holds a net of the same value
$(eval $(call eco1_stamp,patch,$(ECO1)/compare/report.json $(DESIGN)/final.v $(DESIGN)/final.def flow/eco_patch.py,$(ECO1)/compare/report.json $(DESIGN)/12_eco.odb))
$(ECO1)/patch.v: $(ECO1)/patch.inputs
	python3 flow/eco_patch.py --liberty $(ECO1_LIB) --base $(DESIGN)/final.v --new $(ECO1)/1_synth.v \
	  --report $(ECO1)/compare/report.json --def $(DESIGN)/final.def --const scan_en=0 --const scan_mode=0 \
	  --patterns 8192 --out $@ --cuts $(ECO1)/cuts.txt

# The patch mapped onto the spare groups' gate types
$(eval $(call eco1_stamp,patch_mapped,$(ECO1)/patch.v tools/eco_map.tcl flow/backend_settings.tcl,$(ECO1)/patch.v))
$(ECO1)/patch_mapped.v: $(ECO1)/patch_mapped.inputs
	$(ECO_MAP) $(ECO1)/patch.v $@ $(ECO1_MAP_PERIOD) 2>&1 | tee $(ECO1)/patch_mapped.log
	@test -s $@

# Arrival at each tapped net and required time at each changed register, on release 1.2's layout
$(eval $(call eco1_stamp,timing,$(ECO1)/patch.v $(ECO1)/cuts.txt flow/eco1_timing.tcl $(ECO1_SETTINGS),$(ECO1)/patch.v))
$(ECO1)/timing.txt: $(ECO1)/timing.inputs
	$(ECO1_ENV) $(PNR) -log $(ECO1)/timing.log flow/eco1_timing.tcl
	@test -s $@

# The spare cells that take the patch, and their connections
$(eval $(call eco1_stamp,eco_cells,$(ECO1)/patch_mapped.v $(ECO1)/cuts.txt $(ECO1)/timing.txt $(DESIGN)/spare_cells.csv flow/eco_spares.py flow/eco_hold.py,$(ECO1)/patch_mapped.v $(ECO1)/timing.txt))
$(ECO1)/eco_cells.txt: $(ECO1)/eco_cells.inputs
	python3 flow/eco_spares.py --liberty $(ECO1_LIB) --base $(DESIGN)/final.v --def $(DESIGN)/final.def \
	  --map $(DESIGN)/spare_cells.csv --patch $(ECO1)/patch_mapped.v --cuts $(ECO1)/cuts.txt --out $@ \
	  --timing $(ECO1)/timing.txt --report $(ECO1)/spares_used.csv $(ECO1_LEFS) \
	  | tee $(ECO1)/eco_cells.log

# Wiring of the spares on release 1.2's database, the changed nets' wires taken off
$(eval $(call eco1_stamp,1_edit,$(ECO1)/eco_cells.txt flow/eco1_edit.tcl $(ECO1_SETTINGS),$(ECO1)/eco_cells.txt))
$(ECO1)/1_edit.def: $(ECO1)/1_edit.inputs
	$(ECO1_ENV) $(PNR) -log $(ECO1)/1_edit.log flow/eco1_edit.tcl
	@test -s $@

# Route the changed nets with every other wire held, and splice their routes into the edited layout
$(eval $(call eco1_stamp,4_splice,$(ECO1)/1_edit.def flow/eco_hold.py flow/eco1_route.tcl $(ECO1_SETTINGS),$(ECO1)/1_edit.def))
$(ECO1)/4_splice.def: $(ECO1)/4_splice.inputs
	python3 flow/eco_hold.py hold --input $(ECO1)/1_edit.def --changed $(ECO1)/changed_nets.txt \
	  --cells $(ECO1)/eco_cells.txt --released $(ECO1)/route_nets.txt $(ECO1_LEFS) --output $(ECO1)/2_hold.def
	$(ECO1_ENV) $(PNR) -log $(ECO1)/3_route.log flow/eco1_route.tcl
	python3 flow/eco_hold.py splice --input $(ECO1)/1_edit.def --changed $(ECO1)/route_nets.txt \
	  --routed $(ECO1)/3_route.def --output $@

# Database, netlists, parasitics and slack of the ECO's layout
$(eval $(call eco1_stamp,12_eco,$(ECO1)/4_splice.def flow/eco1_final.tcl $(ECO1_SETTINGS),$(ECO1)/4_splice.def))
eco1: $(ECO1)/12_eco.odb $(ECO1)/prove.done
$(ECO1)/12_eco.odb: $(ECO1)/12_eco.inputs
	$(ECO1_ENV) $(PNR) -log $(ECO1)/12_eco.log flow/eco1_final.tcl
	@test -s $@
	for mode in func shift; do \
	  STAGE=12_eco MODE=$$mode PARASITICS=extracted BUILD_DIR=$(ECO1) $(PNR) -log $(ECO1)/12_eco_slack_$$mode.log \
	    flow/report_slack.tcl; \
	done
$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final_pg.v $(ECO1)/12_eco.spef: $(ECO1)/12_eco.odb

# Proof that the ECO's netlist equals the patched synthesis, register by register in functional mode
$(ECO1)/prove.done: $(ECO1)/12_eco.odb
	$(call eco_prove,$(ECO1)/1_synth.v,$(ECO1)/final.v,$(ECO1)/prove)
	touch $@

# Stream with release 1.2's cells and fill flow
$(eval $(call eco1_stamp,final_gds,$(ECO1)/final.def flow/gds.py,$(ECO1)/12_eco.odb))
eco1-gds: $(ECO1)/final.gds
$(ECO1)/final.gds: $(ECO1)/final_gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(ECO1)/final.def -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(ECO1)/final_gds.log
	@test -s $@

# Masks that the ECO changed, layer by layer against release 1.2's GDS
eco1-masks: $(ECO1)/final.gds $(DESIGN)/final.gds
	python3 scripts/compare_gds.py --before $(DESIGN)/final.gds --after $(ECO1)/final.gds --threads $(THREADS) | tee $(ECO1)/masks.txt

# Testbench of the patched copy
eco1-bench: $(ECO1)/src.done
	signoff run signoff/trch_mux_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/trch_mux_eco1_bench

# Hand-off views of the ECO's layout, with the main flow's recipe
eco1-views: $(ECO1)/final.gds $(ECO1)/12_eco.odb
	mkdir -p $(ECO1)/views
	cp $(DESIGN)/spare_cells.csv $(ECO1)/spare_cells.csv
	$(MAKE) --no-print-directory views DESIGN=$(ECO1) -o $(ECO1)/final.gds -o $(ECO1)/12_eco.odb

# Picture of the ECO's layout
eco1-picture: $(ECO1)/final.png
$(ECO1)/final.png: $(ECO1)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO1) openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl
	@test -s $@

# Sign-off of the ECO's layout and every own check on it, with the main flow's recipes
# The own checks take the ECO's netlist and layout, release 1.2's scan chains, scan DEF and floorplan log,
# which the ECO does not change, and write into folders of their own.
ECO1_CONFIG := signoff/trch_mux_eco1.toml
ECO1_OVERRIDES := DESIGN=$(ECO1) -o $(ECO1)/final.gds -o $(ECO1)/12_eco.odb -o $(ECO1)/final.def -o $(ECO1)/final.v
ECO1_CHECKS := \
  "views-readback READBACK=build/views_readback_eco1" \
  "scan-sim NETLIST=$(ECO1)/final.v CHAINS=$(DESIGN)/scan_chains.rpt SCAN_SIM=build/scan_sim_eco1" \
  "xprop-sim NETLIST=$(ECO1)/final.v XPROP=build/xprop_eco1" \
  "xprop-sim-rtl RTL='$(ECO1_RTL)' XPROP=build/xprop_eco1" \
  "bist-fault-sim NETLIST=$(ECO1)/final.v BIST_FAULT=build/bist_fault_eco1" \
  "layout-checks DESIGN_DIR=$(ECO1) SCAN_DEF=$(DESIGN)/3_scan.def FLOORPLAN_LOG=$(DESIGN)/2_floorplan.log \
     CHECKS_DIR=build/layout_checks_eco1"
signoff-eco1: $(ECO1)/final.gds $(ECO1)/final.png $(ECO1)/prove.done eco1-views
	@status=0; \
	signoff run $(ECO1_CONFIG) -j $(THREADS) --record | tee build/signoff_eco1.log; \
	tail -n 1 build/signoff_eco1.log | grep -q '^SIGNOFF PASS' || status=1; \
	signoff run $(ECO1_CONFIG) --only power,ir -j $(THREADS) --out build/signoff/trch_mux_eco1_bist \
	  -D power_run=test=bist -D power_from=bist_start_ns -D power_to=bist_end_ns || status=1; \
	python3 scripts/check_figure.py build/signoff/trch_mux_eco1_bist/report.json power_mw --max $(BIST_POWER_MAX) \
	  --label "power over the BIST run of the ECO's layout" || status=1; \
	for run in trch_mux_eco1 trch_mux_eco1_bist; do \
	  echo "== ir-views $$run"; \
	  $(MAKE) --no-print-directory ir-views $(ECO1_OVERRIDES) SIGNOFF_OUT=build/signoff/$$run \
	    SIGNOFF_CONFIG=$(ECO1_CONFIG) || { echo "== ir-views FAILED"; status=1; }; \
	done; \
	echo "== eco1-masks"; \
	$(MAKE) --no-print-directory eco1-masks || { echo "== eco1-masks FAILED"; status=1; }; \
	echo "== clock-latency"; \
	$(MAKE) --no-print-directory clock-latency $(ECO1_OVERRIDES) || { echo "== clock-latency FAILED"; status=1; }; \
	for check in $(ECO1_CHECKS); do \
	  echo "== $$check"; \
	  eval $(MAKE) --no-print-directory $(ECO1_OVERRIDES) $$check || { echo "== $$check FAILED"; status=1; }; \
	done; \
	exit $$status
