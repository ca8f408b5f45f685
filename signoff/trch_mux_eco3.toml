include = "signoff/trch_mux_eco1.limits.toml"
design = "build/trch_mux_eco3/src/design.json"

[vars]
layout = "build/trch_mux_eco3"

# The patched RTL's synthesis and its own layout
[files]
synth = "build/trch_mux_eco3/1_synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.2's layout as make rebuilds it is the start: release 1.3 kept its ports, pins and outline.
[frozen]
start = "build/trch_mux/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the patched RTL that the chip places where release 1.3 stood, so its ports, their pins and their order on each edge, the die and the core stay as they were"

# Throughput of whole TTIs sent back to back, the review's S8 traffic
[[goal]]
figure = "bench_back_to_back_coded_bits_per_cycle"
min = 5.4

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/trch_mux_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trch_mux_shift.sdc"]

# Scan inputs keep the tester timing in func mode, where scan_en holds them off
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 50

# Scan, stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "an outside pin, released through tm_reset_sync"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "scan mode hands rst_n straight to every clk register, so the tester drives the reset as data"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "an outside pin that clears the TAP registers directly, with no synchronizer; it is released while jtag_tms is 1, so every TAP register already holds its next value and none changes at the release"

# From clk to jtag_tck
[[crossing]]
scheme = "synchroniser"
from = ["u_status.flags_q", "u_status.busy_q", "u_mbist.done_q"]
reason = "sticky flags, lane busy and BIST done enter the TAP through u_tap.u_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q"]
reason = "the fail bits hold while BIST done is 1, and the TAP reads them only while the synchronized done is 1"

# From jtag_tck to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run_q", "u_tap.clear_toggle_q"]
reason = "the BIST start and the STATUS clear toggle enter clk through tm_sync in u_mbist and u_status"

[[crossing]]
scheme = "qualified"
from = ["u_tap.clear_mask_q"]
reason = "the mask is launched on the same jtag_tck edge as clear_toggle_q, and clk reads it only after the toggle has passed both stages of tm_sync and the change detection in tm_status, two clk cycles or more after that edge; set_max_delay 8.0 from jtag_tck to clk in constraints/trch_mux.sdc bounds the mask to 8 ns, so it has settled by then"

# Power on the peak workload, fed at the chip's TopMetal2 taps
# The window is the build of cell 0's frame 7 in peak.hex, from 645 to 2,905 clk cycles after its throughput window
# opens at 290,372 ns (tests/power/README.rst). In it every lane repeats while the build reads the TTI buffers and
# writes a frame buffer, and slot requests of all four cells are read, so it draws the most of the windows measured.
# The power bounds over the sustained workload (64 mW) and the BIST run are held by make signoff (backend.mk),
# since those runs take the power and ir checks alone.
# Each source is the middle of a supply pin, 10 um inside the die edge on the TopMetal1 strap under the tap.
# make signoff takes the sustained workload's window and the BIST run with copies of this file whose workload,
# from_ns and to_ns name those runs and their windows.
[power]
mode = "func"
workload = "+test=workload +case=build/trch_mux_eco3/src/tests/cases/peak.hex"
from_ns = 295621
to_ns = 314013
sources.VDD = [
  ["TopMetal1", 285.08, 1785.5],
  ["TopMetal1", 885.08, 10.0],
  ["TopMetal1", 1485.08, 1785.5],
  ["TopMetal1", 1985.08, 10.0],
  ["TopMetal1", 2585.08, 1785.5],
]
sources.VSS = [
  ["TopMetal1", 335.08, 10.0],
  ["TopMetal1", 835.08, 1785.5],
  ["TopMetal1", 1435.08, 10.0],
  ["TopMetal1", 2035.08, 1785.5],
  ["TopMetal1", 2635.08, 10.0],
]

# Faults special to this design
[[fault]]
patch = "build/trch_mux_eco3/src/tests/faults/crc16_polynomial.patch"
fails = "bench"

[[fault]]
patch = "build/trch_mux_eco3/src/tests/faults/tdo_rising_edge.patch"
fails = "bench"
