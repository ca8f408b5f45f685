Equivalence of the placed netlist
=================================

The first job proved the RTL directly against the netlist after the scan
stitch, in mode replace with the synthesis stages as hints, as the checker's
reference job describes. On the three-lane RTL it ended undecided::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset ...
   diagnosis: points that differ, with registers paired by name or behaviour (2036): _24845_[0]:data, ...

Two causes were found. The reference writes reads past the end of an array
(synthesis warnings SV-276 in tm_lane, tm_tintlv and tm_mux) as x, and with
``golden_x: free`` the netlist had to match every value of them: with
``golden_x: dont_care`` the points that differed fell from 2036 to 165
undecided ones in u_ingress.head_data. Those stayed undecided, because
placement repair rebuilt the logic that the hints describe. Naming the resets
(mode reset) ran 23 minutes and stayed undecided; pairing the registers of the
RTL by name failed on registers that synthesis removed as constant.

Fix
---

The check is now two proofs: the RTL against the synthesized netlist (mode
replace, hints, ``golden_x: dont_care``), and the synthesized netlist against
the placed one, register by register, which the kept register names allow.

.. list-table::
   :header-rows: 1

   * - job
     - result
     - time
   * - RTL against placed netlist, golden_x free
     - undecided, 2036 points
     - 13 min
   * - the same, golden_x dont_care
     - undecided, 165 points
     - 13 min
   * - the same, mode reset with both resets
     - undecided
     - 23 min
   * - RTL against synthesized netlist
     - equivalent
     - 25 s
   * - synthesized against placed netlist, registers paired
     - equivalent
     - 1.2 s

An AND gate put in place of a NAND gate in the placed netlist
(u_egress._1447_) made the second proof fail with ``NOT-EQUIVALENT (exit 1)``.
Both proofs hold scan_en at 0 and drop scan_out, so the scan paths are not
covered by them.

CRC registers in the sign-off rtl check
---------------------------------------

The sign-off rtl check pairs the registers of the final netlist with those of
the RTL and proves each next state. On the last whole sign-off it passed, but
23 of its 39,278 compare points stayed undecided and rest on 20,000 random
cycles::

   note: not a full proof: 23 of 39278 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_loader.crc_reg[0], ...

All 23 are bits of crc_reg in the lane loader (``tm_lane_loader.sv``).

.. list-table::
   :header-rows: 1

   * - lane
     - undecided bits of u_loader.crc_reg
   * - g_lane[0]
     - 0, 2, 3, 5, 7, 11, 23
   * - g_lane[1]
     - 0, 1, 2, 3, 4, 5, 7, 11, 23
   * - g_lane[2]
     - 0, 2, 3, 5, 7, 11, 23

The next state of crc_reg is the 32-bit parallel update for one of the four
generator polynomials, chosen by crc_q. The RTL as the check reads it holds
four unrolled XOR networks and a multiplexer. Synthesis rebuilds them, and
the check's sweep finds too few equal internal points to close them. Every
undecided bit is a tap of one of the polynomials, where the feedback term is
added. The check gives each point 3,000 conflicts, and the
23 left over form a miter of 354 inputs and 10,118 AND nodes, 171 levels deep.
The conflict limit belongs to the sign-off command, and no key of the
configuration changes it. The random runs found no difference.

The netlist was synthesized again with the setting that leaves out the
rewrites that are hardest to prove without hints, and given to the rtl check
through a DEF written from it without placement. The same 23 points stayed
undecided, with crc_reg[6] of lane 0 in place of crc_reg[1] of lane 1.

.. list-table:: Synthesis estimates, slow corner, func SDC
   :header-rows: 1

   * - netlist
     - cells
     - logic cells
     - area (um2)
     - slack by the layout estimate (ns)
     - rtl check, undecided points
   * - as built
     - 79,052
     - 74,281
     - 2,508,258
     - 0.21
     - 23 (final netlist, last whole sign-off)
   * - hardest rewrites left out
     - 79,168
     - 74,257
     - 2,510,303
     - 0.18
     - 23 (594 s)

The setting was not kept. It gains nothing for the proof, costs 116 cells
and 0.03 ns, and would need a new layout.

Listing the loader under ``[[retimed]]`` does not help either. That table is
for registers that synthesis moved, and what they feed then rests on the
random runs. crc_reg keeps its names and its place in the netlist, so the
table does not apply, and the entry would only restate the note.

The project's own equivalence checker proves the RTL equal to the synthesized
netlist (registers free, outputs and memory pins compared) in 11 s, on the
netlist of this layout. The CRC is seen there through the parity bits that the
loader writes to the code-block memory, not register by register. A job that
pairs the registers one to one must treat an x of the RTL as a value of its
own, and it ended undecided after 98 s with 2,264 points that differ,
because the reference numbers its registers and names do not pair them.

The sign-off proof of the RTL therefore stays incomplete at these 23 points.
Two complete proofs still carry the CRC from the RTL to the final netlist:
the RTL against the synthesized netlist by the project's checker, at the
outputs and memory pins, and the synthesized netlist against the final one,
register by register, by the sign-off equiv check (12,158 of 12,158
registers). A netlist that keeps each polynomial's update apart, for example
in a module of its own that synthesis keeps, might let the check close them.
That is an RTL change and a new layout, and it was not tried.
