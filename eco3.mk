# trch_mux release 1.5: ECO 1, ECO 2 and ECO 3 on release 1.2's RTL, laid out afresh

# ECO 2 moves the TAP's instruction update to the falling edge of jtag_tck, with new flip-flops on that edge
# scanned at the head of the jtag_tck chain; ECO 3 lets a queued frame build start at its turn while cell writes
# are checked. The patched copy takes the whole flow.
ECO3 := $(BUILD)/trch_mux_eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := eco/lane_choice.patch eco/tap_update.patch eco/build_queue.patch
ECO3_TREE := rtl tb tests model doc design.json
ECO3_RTL := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL))
ECO3_CONFIG := signoff/trch_mux_eco3.toml
# The BIST fault run on the copy's netlist takes the copy's bench, whose source list eco_design.py moves
ECO3_MAKE = $(MAKE) --no-print-directory DESIGN=$(ECO3) RTL='$(ECO3_RTL)' SIGNOFF_CONFIG=$(ECO3_CONFIG) \
  BIST_FAULT_SOURCES=$(ECO3_SRC)/tests/bist_fault/netlist.f

.PHONY: eco3-src eco3 eco3-gds eco3-views eco3-picture eco3-bench eco3-review eco3-unit signoff-eco3

# Patched copy of the repository with its own design.json
ECO3_TREE_FILES = $(shell find $(ECO3_TREE) -type f -not -name '*.pyc' | sort)
$(ECO3)/src.inputs: FORCE
	@mkdir -p $(ECO3)
	@sha256sum $(ECO3_PATCHES) $(ECO3_TREE_FILES) scripts/eco_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco3-src: $(ECO3)/src.done
$(ECO3)/src.done: $(ECO3)/src.inputs
	rm -rf $(ECO3_SRC) $@
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO3_TREE) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --prefix $(ECO3_SRC) --design $(ECO3_SRC)/design.json \
	  --patches $(ECO3_SRC)/tests/faults/*.patch --lists $(ECO3_SRC)/tests/bist_fault/netlist.f
	touch $@

# Layout of the patched copy with the main flow
eco3: $(ECO3)/src.done
	$(ECO3_MAKE) $(ECO3)/12_eco.odb

eco3-gds: $(ECO3)/src.done
	$(ECO3_MAKE) $(ECO3)/final.gds

eco3-views: $(ECO3)/src.done
	$(ECO3_MAKE) views

eco3-picture: $(ECO3)/src.done
	$(ECO3_MAKE) picture

# Steps of the main flow and its checks on the patched copy
ECO3_STEPS := place stitch equiv early check-floorplan xprop-sim-rtl bist-fault-sim
.PHONY: $(addprefix eco3-,$(ECO3_STEPS))
$(addprefix eco3-,$(ECO3_STEPS)): eco3-%: $(ECO3)/src.done
	$(ECO3_MAKE) $*

# Testbench and unit benches of the patched copy
eco3-bench: $(ECO3)/src.done
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/trch_mux_eco3_bench

eco3-review: $(ECO3)/src.done
	bash $(ECO3_SRC)/tests/review/run.sh

eco3-unit: $(ECO3)/src.done
	BUILD_DIR=build/eco3_front bash $(ECO3_SRC)/tests/unit/run_front.sh
	BUILD_DIR=build/eco3_infra bash $(ECO3_SRC)/tests/unit/run_infra.sh tap

# Sign-off of the new layout and every own check on it, with the main flow's recipe
# The frozen check reads release 1.2's final DEF, whose ports, pins and outline release 1.3 kept.
signoff-eco3: $(ECO3)/src.done $(DESIGN)/final.def
	$(ECO3_MAKE) signoff-design SIGNOFF_NAME=trch_mux_eco3
