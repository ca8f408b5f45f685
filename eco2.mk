# trch_mux release 1.4: ECO 1 and ECO 2 on release 1.2's RTL, laid out afresh

# ECO 2 moves the TAP's instruction update to the falling edge of jtag_tck. That needs new flip-flops on the
# falling edge, scanned at the head of the jtag_tck chain, and the spare flip-flops of release 1.3 are leaves of
# clk's tree with no scan input, so the patched copy takes the whole flow.
ECO2 := $(BUILD)/trch_mux_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/lane_choice.patch eco/tap_update.patch
ECO2_TREE := rtl tb tests model doc design.json
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))
ECO2_CONFIG := signoff/trch_mux_eco2.toml
ECO2_MAKE = $(MAKE) --no-print-directory DESIGN=$(ECO2) RTL='$(ECO2_RTL)' SIGNOFF_CONFIG=$(ECO2_CONFIG)

.PHONY: eco2-src eco2 eco2-gds eco2-views eco2-picture eco2-bench eco2-review eco2-unit signoff-eco2

# Patched copy of the repository with its own design.json
ECO2_TREE_FILES = $(shell find $(ECO2_TREE) -type f -not -name '*.pyc' | sort)
$(ECO2)/src.inputs: FORCE
	@mkdir -p $(ECO2)
	@sha256sum $(ECO2_PATCHES) $(ECO2_TREE_FILES) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco2-src: $(ECO2)/src.done
$(ECO2)/src.done: $(ECO2)/src.inputs
	rm -rf $(ECO2_SRC) $@
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO2_TREE) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --prefix $(ECO2_SRC) --design $(ECO2_SRC)/design.json \
	  --patches $(ECO2_SRC)/tests/faults/*.patch
	touch $@

# Layout of the patched copy with the main flow
eco2: $(ECO2)/src.done
	$(ECO2_MAKE) $(ECO2)/12_eco.odb

eco2-gds: $(ECO2)/src.done
	$(ECO2_MAKE) $(ECO2)/final.gds

eco2-views: $(ECO2)/src.done
	$(ECO2_MAKE) views

eco2-picture: $(ECO2)/src.done
	$(ECO2_MAKE) picture

# Steps of the main flow and its checks on the patched copy
ECO2_STEPS := place stitch equiv early check-floorplan xprop-sim-rtl
.PHONY: $(addprefix eco2-,$(ECO2_STEPS))
$(addprefix eco2-,$(ECO2_STEPS)): eco2-%: $(ECO2)/src.done
	$(ECO2_MAKE) $*

# Testbench and unit benches of the patched copy
eco2-bench: $(ECO2)/src.done
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/trch_mux_eco2_bench

eco2-review: $(ECO2)/src.done
	bash $(ECO2_SRC)/tests/review/run.sh

eco2-unit: $(ECO2)/src.done
	BUILD_DIR=build/eco2_front bash $(ECO2_SRC)/tests/unit/run_front.sh
	BUILD_DIR=build/eco2_infra bash $(ECO2_SRC)/tests/unit/run_infra.sh tap

# Sign-off of the new layout and every own check on it, with the main flow's recipe
# The frozen check reads release 1.2's final DEF, whose ports, pins and outline release 1.3 kept.
signoff-eco2: $(ECO2)/src.done $(DESIGN)/final.def
	$(ECO2_MAKE) signoff-design SIGNOFF_NAME=trch_mux_eco2
