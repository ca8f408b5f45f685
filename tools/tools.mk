# Tools of the flow

# Thread count, fixed so that runs repeat exactly
THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route, with OpenROAD's commands
PNR := laypnr -threads $(THREADS) -no_splash -exit

# Simulation
SIM := poppy

# Gate-level simulation of a netlist from X, with the kit's cell and memory models and no timing
# $(1) the build folder, $(2) the top module, $(3) the model and source files, $(4) an include folder.
# Exits non-zero on $error or $fatal; the log is $(1)/sim.log.
define sim_netlist
	printf '%s\n' -DFUNCTIONAL +incdir+$(4) $(3) > $(1)/sources.f
	$(SIM) sim -f $(1)/sources.f --timescale 1ns/1ps -nospecify --top $(2) 2>&1 | tee $(1)/sim.log
endef

# Equivalence
EQUIV := eqcheck
EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Equivalence of the placed netlist with the RTL, in two proofs
# $(1) the placed netlist, $(2) a work folder, $(3) the synthesized netlist, $(4) the synthesis hints (with its stages).
# The RTL is proved against the synthesized netlist with the stages as hints, registers free, and that netlist
# against the placed one register by register. One proof of the RTL against the placed netlist stayed
# undecided after 13 minutes, since repair rebuilds logic that the hints do not follow. The scan outputs leave
# every design and scan_en is held at 0, so both proofs cover functional mode. The reads past the end of an
# array that synthesis warns of (SV-276) are x in the reference, hence golden_x: dont_care. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder, inputs one level down.
drop_scan_out = sed -z -E 's/,\s*scan_out\s*\)/)/; s/\n\s*output \[8:0\] scan_out;/\n wire [8:0] scan_out;/' $(1) > $(2)
equiv_libs = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
comma := ,

define equiv_check
	rm -rf $(2)
	mkdir -p $(2)/rtl/ref $(2)/rtl/net $(2)/layout/synth $(2)/layout/net
	$(SYNTH) ref --top trch_mux $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/rtl/ref/findings.txt -o $(2)/rtl/ref/ref.v $(RTL)
	$(call drop_scan_out,$(3),$(2)/rtl/net/net.v)
	cp -r $(4) $(2)/rtl/st
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/net.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: 'trch_mux'" \
	  "verilog_design2_top: 'trch_mux'" \
	  "liberty_files: $(equiv_libs)" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'jtag_tck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "hints: ['st']" \
	  "budget_wall_s: 1200" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(2)/rtl/job.yaml
	@echo "equivalence: RTL against the synthesized netlist"
	cd $$(realpath $(2)/rtl) && $(EQUIV) --config job.yaml
	cp $(2)/rtl/net/net.v $(2)/layout/synth/synth.v
	cp $(2)/rtl/ref/ref.v.boxes $(2)/layout/synth/
	$(call drop_scan_out,$(1),$(2)/layout/net/net.v)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['synth/synth.v', 'synth/ref.v.boxes']" \
	  "  - ['net/net.v', 'synth/ref.v.boxes']" \
	  "verilog_design1_top: 'trch_mux'" \
	  "verilog_design2_top: 'trch_mux'" \
	  "liberty_files: $(equiv_libs)" \
	  "registers: paired" \
	  "clock: ['clk', 'jtag_tck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "budget_wall_s: 1200" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(2)/layout/job.yaml
	@echo "equivalence: synthesized netlist against the placed netlist"
	cd $$(realpath $(2)/layout) && $(EQUIV) --config job.yaml
endef

# Four-state simulation from x, with the kit's models and no timing
# $(1) file list, $(2) design sources, $(3) top module, $(4) log. Registers and memories keep the
# simulator's own x start, so no initialisation option is given.
SIM_THREADS := 4
define sim_four_state
	timeout 1800 $(SIM) sim -f $(1) $(2) --top $(3) --seed 1 --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads $(SIM_THREADS) 2>&1 | tee $(4)
endef

# Presence of the tools, for CI
.PHONY: check-tools
check-tools:
	@for tool in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; done

# Metal-only ECO: the patch mapped onto the spare cells' gate types, for a clock of this period between its ports
ECO_MAP := $(SYNTH) tools/eco_map.tcl
ECO1_MAP_PERIOD := 2.0

# Equivalence job of two netlists, register by register in functional mode
# $(1) the golden netlist, $(2) the candidate, $(3) a work folder. The scan output leaves both designs.
define eco_job
	rm -rf $(3)
	mkdir -p $(3)/in
	$(call drop_scan_out,$(1),$(3)/in/golden.v)
	$(call drop_scan_out,$(2),$(3)/in/candidate.v)
	printf '%s\n' \
	  "input_paths: ['in/golden.v', 'in/candidate.v']" \
	  "verilog_design1_top: 'trch_mux'" \
	  "verilog_design2_top: 'trch_mux'" \
	  "liberty_files: $(equiv_libs)" \
	  "registers: paired" \
	  "clock: ['clk', 'jtag_tck']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "budget_wall_s: 1200" \
	  "threads: $(THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(3)/job.yaml
endef

# Registers that differ between two syntheses: exit 1 (some differ) is the expected answer, 0 a patch with no
# effect, and anything else a comparison that did not end
define eco_compare
	$(call eco_job,$(1),$(2),$(3))
	cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml; status=$$?; test $$status -le 1; }
endef

# Proof that the ECO's netlist equals the patched synthesis
define eco_prove
	$(call eco_job,$(1),$(2),$(3))
	cd $$(realpath $(3)) && $(EQUIV) --config job.yaml
endef
