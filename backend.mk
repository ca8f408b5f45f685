# trch_mux back end: clock tree to hand-off views

BACKEND_SETTINGS := $(SETTINGS) flow/backend_settings.tcl flow/backend_common.tcl
KLAYOUT := QT_QPA_PLATFORM=offscreen klayout
DRC_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: cts spares groute route eco gds density drc picture views

# Layout stages
# stage name, database it reads, script, other inputs, parasitics for the slack report
define backend_stage
$(eval $(call stamp,$(1),$(2) $(3) $(4) $(SDC) $(BACKEND_SETTINGS) flow/report_slack.tcl,,$(2)))
$(DESIGN)/$(1).odb: $(DESIGN)/$(1).inputs
	$(PNR) -log $(DESIGN)/$(1).log $(3)
	@test -s $$@
	for mode in func shift; do \
	  STAGE=$(1) MODE=$$$$mode PARASITICS=$(5) $(PNR) -log $(DESIGN)/$(1)_slack_$$$$mode.log flow/report_slack.tcl; \
	done
endef

$(eval $(call backend_stage,8_spares,$(DESIGN)/7_dpl.odb,flow/spares.tcl,,placement))
$(eval $(call backend_stage,9_cts,$(DESIGN)/8_spares.odb,flow/cts.tcl,tools/cts_options.tcl,placement))
$(eval $(call backend_stage,10_groute,$(DESIGN)/9_cts.odb,flow/groute.tcl,,global))
$(eval $(call backend_stage,11_route,$(DESIGN)/10_groute.odb,flow/route.tcl,,extracted))
$(eval $(call backend_stage,12_eco,$(DESIGN)/11_route.odb,flow/eco.tcl,flow/skew_trim.tcl,extracted))

spares: $(DESIGN)/8_spares.odb
cts: $(DESIGN)/9_cts.odb
groute: $(DESIGN)/10_groute.odb
route: $(DESIGN)/11_route.odb
eco: $(DESIGN)/12_eco.odb

$(DESIGN)/final.def $(DESIGN)/final.v $(DESIGN)/final_pg.v $(DESIGN)/12_eco.spef: $(DESIGN)/12_eco.odb
$(DESIGN)/spare_cells.csv: $(DESIGN)/8_spares.odb

# Stream with the drawn cells and memories, and fill
$(eval $(call stamp,final_gds,$(DESIGN)/final.def flow/gds.py,,$(DESIGN)/12_eco.odb))
gds: $(DESIGN)/final.gds
$(DESIGN)/final.gds: $(DESIGN)/final_gds.inputs
	$(KLAYOUT) -zz -rd def_file=$(DESIGN)/final.def -rd gds_file=$@ -r flow/gds.py 2>&1 | tee $(DESIGN)/final_gds.log
	@test -s $@

# Density and a first DRC of the filled GDS, eight processes of one thread each
density: $(DESIGN)/final.gds
	rm -rf $(DESIGN)/density
	mkdir -p $(DESIGN)/density
	python3 $(DRC_DECK) --path=$(abspath $<) --topcell=trch_mux --density_only --density_thr=$(THREADS) \
	  --run_dir=$(abspath $(DESIGN)/density)

drc: $(DESIGN)/final.gds
	rm -rf $(DESIGN)/drc
	mkdir -p $(DESIGN)/drc
	python3 $(DRC_DECK) --path=$(abspath $<) --topcell=trch_mux --mp=$(THREADS) --density_thr=1 --disable_extra_rules \
	  --no_density --run_dir=$(abspath $(DESIGN)/drc)

# Picture of the routed layout
picture: $(DESIGN)/final.png
$(DESIGN)/final.png: $(DESIGN)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl
	@test -s $@

# Hand-off views, each timing model and parasitics file from a run with only its corner and mode loaded, and
# each mode's standalone constraints from a run with the slow and fast corners, as the flow's timing has them
VIEWS := $(DESIGN)/views
views: $(DESIGN)/final.gds $(DESIGN)/12_eco.odb
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(PNR) -log $(VIEWS)/views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	  done; \
	done
	for mode in func shift; do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_SDC=1 $(PNR) -log $(VIEWS)/views_$${mode}_sdc.log flow/views.tcl || exit 1; \
	done
	cp $(DESIGN)/final.gds $(VIEWS)/trch_mux.gds
	ls -l $(VIEWS)

# IR-drop summary and drop maps of one sign-off run's power and ir checks, into the views
SIGNOFF_OUT ?= build/signoff/trch_mux
.PHONY: ir-views
ir-views:
	python3 scripts/ir_views.py --signoff $(SIGNOFF_OUT) --def $(DESIGN)/final.def --config $(SIGNOFF_CONFIG) \
	  --out $(VIEWS)

# Pin, tap and macro tables of the integration guide, from the final DEF
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py --def $(DESIGN)/final.def --out-dir doc

# Clock latency from each clock port to the flip-flops and memories, at the slow and fast corners
.PHONY: clock-latency
clock-latency:
	for corner in slow fast; do \
	  CORNER=$$corner $(PNR) -log $(VIEWS)/clock_latency_$$corner.log scripts/clock_latency.tcl || exit 1; \
	done

# Readback of the views in the tools that consume them: abstract and models in the router, the GDS in KLayout
# against the abstract, and netlist, parasitics and constraints in the open timer against the ECO's own slack
READBACK := build/views_readback
MODELS := $(foreach mode,func shift,$(foreach corner,slow typical fast,trch_mux_$(mode)_$(corner)))
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
.PHONY: views-readback
views-readback:
	@mkdir -p $(READBACK)
	@failed=0; \
	for model in $(MODELS); do \
	  echo "== $$model"; \
	  VIEWS_DIR=$(VIEWS) READBACK_DIR=$(READBACK) MODEL=$$model LAYOUT_DEF=$(DESIGN)/final.def \
	    $(PNR) -log $(READBACK)/abstract_$$model.log scripts/readback_abstract.tcl | grep -E '^(readback|Error)' \
	    || failed=$$((failed + 1)); \
	done; \
	echo "== GDS"; \
	python3 scripts/readback_gds.py --gds $(VIEWS)/trch_mux.gds --lef $(VIEWS)/trch_mux.lef --map $(LAYER_MAP) \
	  | tee $(READBACK)/gds.log || failed=$$((failed + 1)); \
	for mode in func shift; do \
	  echo "== timing $$mode"; \
	  VIEWS_DIR=$(VIEWS) MODE=$$mode SLACK_REPORT=$(DESIGN)/12_eco_slack_$$mode.rpt \
	    sta -no_splash -exit -threads $(THREADS) scripts/readback_timing.tcl 2>&1 | tee $(READBACK)/timing_$$mode.log \
	    && ! grep -q -E '^(Warning|Error)' $(READBACK)/timing_$$mode.log || failed=$$((failed + 1)); \
	done; \
	echo "views readback: $$((2 + $(words $(MODELS)) + 1 - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off from a clean checkout
# Every step runs even after one fails, and the target fails if any did. Only a verdict of SIGNOFF PASS
# passes, since an open item also exits 0. The whole run records its figures in runs/signoff.csv; its power
# window is the peak workload's. Two more runs take the power and drop over the sustained workload's window,
# which holds coding alone, and with BIST running, each against its own power bound. The three runs' drop maps then join the views, and the
# views are read back.
SIGNOFF_CONFIG := signoff/trch_mux.toml
SIGNOFF_NAME := trch_mux
.PHONY: signoff signoff-design signoff-trch_mux
# Power over the sustained workload, at most 21% below release 1.1's 80.94 mW over the same window, the aim of the
# clock gates that synthesis infers, and over the BIST run, at most 40% below release 1.1's 79.79 mW. These runs
# take the sign-off's power and ir checks alone (--only), which leave the configuration's goals out, so the bounds
# are held here.
WORKLOAD_POWER_MAX := 64
BIST_POWER_MAX := 47.8

# Copy of the configuration with another power run and window
# $(1) the run, $(2) and $(3) the FIGUREs that open and close its window, $(4) the copy's name
POWER_CONFIGS := build/signoff_configs
power_config = mkdir -p $(POWER_CONFIGS) && sed -E -e 's/^workload = .*/workload = "$(1)"/' \
  -e 's/^from_ns = .*/from_ns = "$(2)"/' -e 's/^to_ns = .*/to_ns = "$(3)"/' $(SIGNOFF_CONFIG) > $(POWER_CONFIGS)/$(4).toml \
  && test $$(grep -c -E '^(workload|from_ns|to_ns) = "' $(POWER_CONFIGS)/$(4).toml) -eq 3

signoff-design: $(DESIGN)/final.gds $(DESIGN)/final.png views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record | tee build/signoff_$(SIGNOFF_NAME).log; \
	tail -n 1 build/signoff_$(SIGNOFF_NAME).log | grep -q '^SIGNOFF PASS' || status=1; \
	$(call power_config,test=bist,bist_start_ns,bist_end_ns,$(SIGNOFF_NAME)_bist) || status=1; \
	signoff run $(POWER_CONFIGS)/$(SIGNOFF_NAME)_bist.toml --only power,ir -j $(THREADS) \
	  --out build/signoff/$(SIGNOFF_NAME)_bist || status=1; \
	python3 scripts/check_figure.py build/signoff/$(SIGNOFF_NAME)_bist/report.json power_mw --max $(BIST_POWER_MAX) \
	  --label "power over the BIST run" || status=1; \
	$(call power_config,test=workload$(comma)case=workload.hex,burst_start_ns,burst_end_ns,$(SIGNOFF_NAME)_workload) \
	  || status=1; \
	signoff run $(POWER_CONFIGS)/$(SIGNOFF_NAME)_workload.toml --only power,ir -j $(THREADS) \
	  --out build/signoff/$(SIGNOFF_NAME)_workload || status=1; \
	python3 scripts/check_figure.py build/signoff/$(SIGNOFF_NAME)_workload/report.json power_mw \
	  --max $(WORKLOAD_POWER_MAX) --label "power over the sustained workload" || status=1; \
	for run in $(SIGNOFF_NAME) $(SIGNOFF_NAME)_workload $(SIGNOFF_NAME)_bist; do \
	  echo "== ir-views $$run"; \
	  $(MAKE) --no-print-directory ir-views SIGNOFF_OUT=build/signoff/$$run || { echo "== ir-views FAILED"; status=1; }; \
	done; \
	for check in clock-latency views-readback scan-sim xprop-sim xprop-sim-rtl bist-fault-sim layout-checks; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "== $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Release 1.2's layout and its sign-off
signoff-trch_mux:
	$(MAKE) --no-print-directory signoff-design

# Release 1.5: the patched copy's layout and its sign-off (eco3.mk)
signoff:
	$(MAKE) --no-print-directory signoff-eco3
