Setup paths at 6.127 ns by family
=================================

We placed the RTL of release 1.6 (the frame tag in RTL) at the 163.2 MHz grade's
period and timed it at the slow corner with OCV (5% early and late), the setup
uncertainty of 0.22 ns and the scan flops and clock gates of the layout in. The
constraints are ``constraints/func_163.sdc``. Each endpoint is counted once, in the
family of its worst path, by ``scripts/path_families.tcl``; its tables are in
``runs/paths163/`` (generated, each with the stage and the constraints in its first
line). ``mbist_163.sdc`` gave the same tables at every stage, since the BIST paths
have more than 0.5 ns to spare.

Runs
----

- ``g0``: commit a6de57b, the flow of release 1.6 with the grade's constraints
  (``LAYOUT_JSON=design.json SYNTH_SDC=constraints/func_163.sdc
  FLOW_SDC=constraints/flow_163.sdc``), to the clock tree. Global placement is timed
  before any repair, with ideal clocks, detailed placement after repair with ideal
  clocks, the clock tree with propagated clocks on placement estimates.
- ``g1``: commit 67dcb2f, the same with the SRAM clock taps of
  ``flow/clock_tree.tcl``, taken to the final database. The final stage is timed
  on the flow's own extraction of the slow corner.
- ``g1b``: commit 08b53d6, the taps fed from beside the group roots and the BIST
  clock pins under the SRAM hold margin, still on the 1.6 RTL.
- ``g2a``: the RTL of commit 460036e (the frame pass multiplier's registered owner)
  with the spare clusters' scan_en taps of 5390e1f, on a die of 2516.0 x 1797.1 um.
- ``g2b``: commit af9af78, adding the row setup's registered operands. This is the
  layout that is signed off (``runs/speed_grade.rst``).

Families before the cures
-------------------------

Endpoints failing, worst slack and total negative slack (ns). The worst path of
each family is named in the tables.

.. list-table::
   :header-rows: 1

   * - family
     - g0 global placement
     - g0 clock tree
     - g1 clock tree
     - g1 final
   * - SRAM read to its register (``sram_read``)
     - 39, -0.090, -2.01
     - 112, -0.023, -0.90
     - 0, +0.758
     - 0, +0.854
   * - write, address and BIST side into the macros (``sram_input``)
     - 15, -2.739, -30.85
     - 0, +0.446
     - 0, +0.620
     - 1, -0.182
   * - frame pass multiplier (``frame_multiplier``)
     - 36, -0.363, -6.82
     - 0, +0.046
     - 31, -0.191, -3.35
     - 37, -0.341, -8.46
   * - row setup multiplier (``row_multiplier``)
     - 9, -0.145, -0.54
     - 0, +0.138
     - 19, -0.172, -1.43
     - 27, -0.264, -4.51
   * - cost lanes, penalty to cost (``lanes``)
     - 1, -0.016
     - 0, +0.198
     - 3, -0.052, -0.11
     - 15, -0.212, -1.97
   * - census rotator into the lanes (``rotator_lanes``)
     - 0, +1.010
     - 0, +0.667
     - 0, +0.736
     - 0, +0.563
   * - 16-way compare tree and runner-up (``compare_tree``)
     - 0, +0.234
     - 0, +0.322
     - 0, +0.102
     - 1, -0.002
   * - parabolic refinement and uniqueness (``refinement``)
     - 0, +0.552
     - 0, +0.474
     - 0, +0.554
     - 0, +0.274
   * - fusion read-add-write (``fusion``)
     - 2, -0.118, -0.15
     - 0, +0.236
     - 0, +0.404
     - 0, +0.086
   * - warp, divider quotient to the warp (``warp``)
     - 1, -0.110
     - 0, +0.304
     - 0, +0.220
     - 1, -0.027
   * - ring crossing and ring registers (``ring_crossing``)
     - 0, +1.705
     - 0, +1.046
     - 0, +1.002
     - 0, +1.293
   * - BIST compare (``bist_compare``)
     - 0, +0.820
     - 0, +0.773
     - 0, +0.685
     - 0, +0.514
   * - map stream (``map_stream``)
     - 0, +1.344
     - 0, +0.732
     - 0, +1.103
     - 0, +1.077
   * - ports (``ports``)
     - 0, +0.127
     - 0, +0.220
     - 0, +0.124
     - 1, -0.012
   * - line buffer addresses (``line_buffer``)
     - 3, -1.783, -4.52
     - 0, +0.419
     - 0, +0.355
     - 3, -0.183, -0.39
   * - census input (``census_input``)
     - 0, +0.198
     - 0, +0.377
     - 0, +0.225
     - 1, -0.092
   * - all
     - 106, -2.739, -45.00
     - 112, -0.023, -0.90
     - 53, -0.191, -4.88
     - 87, -0.341, -15.65

Attempts
--------

Endpoints failing and worst slack (ns) of each family on the final database of each
run, slow corner, ``func_163.sdc``. ``mbist_163.sdc`` gives the same figures on
``g2b`` (``runs/paths163/g2b_final_mbist.tsv``).

.. list-table::
   :header-rows: 1

   * - family
     - g1 (taps)
     - g1b (fed taps)
     - g2a (frame pass RTL)
     - g2b (and row setup RTL)
   * - ``frame_multiplier``
     - 37, -0.341
     - 14, -0.049
     - 0, +0.337
     - 0, +0.100
   * - ``row_multiplier``
     - 27, -0.264
     - 17, -0.098
     - 26, -0.276
     - 0, +0.197
   * - ``lanes``
     - 15, -0.212
     - 0, +0.014
     - 10, -0.145
     - 0, +0.160
   * - ``warp``
     - 1, -0.027
     - 0, +0.168
     - 23, -0.142
     - 0, +0.182
   * - ``ports``
     - 1, -0.012
     - 0, +0.291
     - 6, -0.131
     - 0, +0.147
   * - ``compare_tree``
     - 1, -0.002
     - 0, +0.141
     - 6, -0.072
     - 0, +0.281
   * - ``line_buffer``
     - 3, -0.183
     - 0, +0.030
     - 0, +0.063
     - 0, +0.216
   * - ``census_input``
     - 1, -0.092
     - 0, +0.128
     - 0, +0.286
     - 0, +0.150
   * - ``window_rotator``
     - 0, +0.100
     - 0, +0.142
     - 2, -0.028
     - 0, +0.161
   * - ``frame_pass``
     - 0, +0.052
     - 1, -0.012
     - 0, +0.093
     - 0, +0.114
   * - ``fusion``
     - 0, +0.086
     - 0, +0.049
     - 0, +0.078
     - 0, +0.105
   * - ``row_setup``
     - 0, +0.060
     - 0, +0.081
     - 0, +0.054
     - 0, +0.145
   * - ``window_centre``
     - 0, +0.103
     - 0, +0.149
     - 0, +0.026
     - 0, +0.159
   * - ``sram_input``
     - 1, -0.182
     - 0, +0.268
     - 0, +0.228
     - 0, +0.146
   * - ``sram_read``
     - 0, +0.854
     - 0, +0.498
     - 0, +0.229
     - 0, +0.321
   * - all
     - 87, -0.341
     - 32, -0.098
     - 73, -0.276
     - 0, +0.100

- The fed taps (``g1b``) cut the leads by about 0.3 ns. The read family kept
  +0.498 ns and the input side went from -0.182 to +0.268 ns.
- The frame pass cure (``g2a``) took its family from -0.049 to +0.337 ns, but the
  same run lost 0.1 to 0.2 ns on the lanes, the warp, the ports and the row
  multiplier. Synthesis spent the time freed in front of the multiplier on a slower
  multiplier, and the clock tree moved the capture clocks by up to 0.4 ns between
  runs, so a family's slack moves by about 0.2 ns from run to run where its RTL does
  not change.
- With the row setup cure (``g2b``) every family keeps the goal of +0.10 ns on the
  flow's extraction. The worst path is ``u_map_convert.high_half`` into
  ``u_frame_pass.product`` at +0.100 ns.
- The lanes' penalty registered a cycle early was built and measured after the tree
  (+0.441 ns for the lane family, 48 more flops and a clock gate, every bench run
  passing), but it is not in the layout, since ``g2b`` closes the lanes at +0.160 ns
  without it. The same holds for the serial divider's registered saturation flags
  for the quotient's users, which took the warp family from -0.068 to +0.329 ns
  after the tree on ``g2a``'s RTL (two more flops, every bench run passing).
- ``g2b`` places 37,187 standard cells without the 1,074 spare cells, under the goal
  of 38,000. ``g1`` and ``g2a``, which missed timing, placed 38,959 and 39,546: the
  repair adds buffers for as long as paths fail.

Findings of g0 and g1
---------------------

- Global placement shows the unrepaired netlist. Its large misses are nets of high
  fanout that the flow's fanout trees and repair take apart (``u_frame_pass.state[1]``
  into the prior banks' addresses, ``u_window_centre.window_base`` into the line
  buffer's address). After repair only the SRAM read family failed.
- The SRAM read takes 5.70 ns from ``u_line_bank2.u_macro/A_CLK`` to ``A_DOUT[22]``
  with the late derate, at a clock slew of 0.52 ns. In ``g0`` the macro's clock pin
  was reached 0.05 ns after its read register's clock, and 112 of the 1,024 read
  bits failed. With the taps of ``g1`` the macros read their clock 0.98 to 1.24 ns
  ahead at the slow corner, and the family has +0.76 ns.
- With the SRAM read out of the way, the repair left three families of long logic
  below zero after the tree: the frame pass multiplier (``state[2]`` to ``product[45]``,
  5.29 ns of data of which 1.9 ns is the operand select), the row setup multiplier
  (``step[0]`` to ``product[40]``, 5.41 ns) and the lanes (``penalty_linear`` to
  ``cost[7]``, 5.17 ns). In ``g0`` the same families passed by 0.05 to 0.20 ns: the
  repair spends area until a step gains less than it costs, and the misses of these
  families move by that much between runs. Each launch register is clocked 0.3 to
  0.5 ns after its capture register with OCV, since the two sit in different scan
  groups and share only the trunk.
- Routing took another 0.1 to 0.2 ns from each of them, and the ECO rounds of
  ``g1`` made no progress past -0.344 ns. Two paths lost time to single nets whose
  route came out long (a ``xor2_1`` into ``u_census_line_buffer.bank_read`` at 1.56 ns
  of slew, a ``nand3_1`` into ``u_current_bank1.u_macro/A_ADDR[1]`` at 1.64 ns).
- ``g1`` places 38,959 standard cells without the 871 spare cells, over the goal of
  38,000. Against the ECO layout of release 1.6 it has 1,516 more logic cells and
  1,734 more setup and electrical repair buffers, and 421 fewer hold buffers.
