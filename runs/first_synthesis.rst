First synthesis of the RTL
==========================

Synthesis (``make synth``) ran on the complete RTL as it stood in the working
tree, with the slow-corner Liberty, the technology LEF and the func SDC. The
units are kept apart, so every cell is counted in its unit. Logic cells are all
cells less buffers, tie cells and memories, flip-flops included.

Two versions of the RTL were synthesized. The first had LANES = 4 by default;
the second (RTL set ``ae4b624d``, the sha256 of the sorted file sums) had
LANES = 3, and was also synthesized with LANES = 4 by parameter for the
comparison below.

.. list-table:: Logic cells (flip-flops) by unit, RTL set ae4b624d
   :header-rows: 1

   * - unit
     - 3 lanes
     - 4 lanes
   * - each lane (g_lane[n].u_lane)
     - 17,320 to 17,416 (2,528)
     - 17,197 (2,528)
   * - u_ingress
     - 4,706 (978)
     - 4,806 (1,000)
   * - u_tti
     - 5,797 (1,144)
     - 6,000 (1,150)
   * - u_mux
     - 9,150 (1,975)
     - 9,132 (1,975)
   * - u_egress
     - 1,521 (266)
     - 1,506 (266)
   * - u_mbist
     - 336 (71)
     - 339 (71)
   * - u_tap
     - 348 (109)
     - 353 (109)
   * - u_status
     - 60 (26)
     - 59 (26)
   * - reset synchronizer, scan_out gates, top
     - 68 (2)
     - 85 (2)
   * - total
     - 74,075 (12,155)
     - 91,068 (14,711)

Buffers and ties came to 4,911 cells with three lanes and 5,987 with four. Both lane counts are far
above the planned 31,000 logic cells. Three lanes are nearer, and the RTL now
sets LANES = 3. The limit of the specification (cells = 62,000) admits 1.5
times that in the synthesized netlist, 93,000.

Inside a lane (first RTL version, hierarchy kept one level deeper in a
separate run): the loader 5,328 logic cells, the turbo interleaver 4,570, the
coder 1,450, the rate matcher 1,238, the packer 1,212, the setup 948 and the
lane's own TTI queue 3,220.

Synthesis estimated the first RTL version 6.16 ns short of the clock, on the
loader's CRC register; the second met the clock by 0.28 ns by its estimate.

Sign-off's own size check counts the same 74,075 logic cells in the
three-lane netlist (``placement.rst``). The four-lane netlist was not given to
it.

Reads past the end of tables (SV-276)
-------------------------------------

Synthesis of the RTL (``make synth``, LANES = 3) warns 27 times that a read
can pass the end of a table whose length is not a power of two. Its log shows
20 of them and a note of 7 more; the full list below comes from synthesis
runs of tm_lane, tm_mux, tm_tintlv and tm_ingress (LANES = 3) alone, with the
same libraries, and names the lines of the RTL with the index assertions::

   rtl/tm_ingress.sv:412   slot_valid [2:0], abort_hit [2:0]    index cur_lane
   rtl/tm_ingress.sv:416   in_ready [2:0]                       index cur_lane
   rtl/tm_ingress.sv:764   slot_words [0:2]                     index hit_lane
   rtl/tm_ingress.sv:914   slot_left [0:2]                      index cur_lane
   rtl/tm_ingress.sv:1013  slot_trch [0:2]                      index cur_lane
   rtl/tm_lane.sv:175      hit [2:0]                            index cd_idx
   rtl/tm_lane.sv:189      ent_loaded [2:0]                     index ord[i]
   rtl/tm_lane.sv:196      ent_ready [2:0]                      index ld_target
   rtl/tm_lane.sv:211      ent_coding [0:2]                     index ord[i]
   rtl/tm_lane.sv:216      ent_k [0:2]                          index ord[i]
   rtl/tm_lane.sv:257      leave [2:0]                          index ord[i]
   rtl/tm_lane.sv:573-578  ent_crc, ent_blocks, ent_size,
                           ent_count, ent_filler [0:2]          index ld_target
   rtl/tm_lane.sv:663-665  ent_punct, ent_ea, ent_eb [0:2]      index cd_idx
   rtl/tm_lane.sv:696-699  ent_trch, ent_buffer, ent_base,
                           ent_alloc [0:2]                      index cd_idx
   rtl/tm_mux.sv:791       col_tab [0:29]                       index p1_col
   rtl/tm_tintlv.sv:362    acc [0:19]                           index row
   rtl/tm_tintlv.sv:410    coef [0:8]                           index bcount

A line can carry more reads than the warning names (line 175 reads ``hit`` at
``cd_idx``, ``ld_idx`` and ``set_idx``; the descriptor tables are also read
at ``head``). The design plan (section "Table indices") gives the argument
for each table: every index is reset or loaded only from values within its
table. Each index has an assertion beside its unit's other assertions:
``ord_range``, ``idx_range`` and ``pick_range`` in tm_lane, ``lane_range``
and ``open_range`` in tm_ingress, ``col_range`` (with the older assertion on
``p1_col``) in tm_mux, ``row_range`` and ``bcount_range`` in tm_tintlv.

Runs on the RTL with the assertions: synthesis gave a netlist equal byte for
byte to the one without them (sha256 ac770e7b...); the RTL lint passed; the
unit runners passed (lane 13 of 13, front 2 of 2, back 2 of 2, infra 29 of
29); the testbench passed under the sign-off command (``make bench``); and
``tests/unit/run_index_faults.sh`` saw each assertion fail on a copy of the
RTL that forces its index past the end (tests/unit/README.rst).
