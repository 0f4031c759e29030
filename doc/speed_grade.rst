Speed grade of 163.2 MHz
========================

The 30 frames/s part takes the same 1920 x 1200 cameras and raster format as the
25 frames/s part at a raster pixel clock of 81.6 MHz, so ``core_clk`` runs at
163.2 MHz (6.127 ns), memory BIST included. It is a drop-in for the slower part:
ports, register map and pixel timing (a result 18 cycles after its pixel, one pixel
every two cycles) are unchanged, and the frame pass must still end within 154,000
cycles. One layout serves both grades. It is built at 6.127 ns and signed off twice,
with ``signoff/road_refiner_163.toml`` and with ``signoff/road_refiner.toml`` at
7.352 ns.

Clocks and constraints
----------------------

``constraints/functional.sdc`` takes the core period from ``core_period``, 7.352 ns
unless a grade sets it. ``func_163.sdc``, ``mbist_163.sdc`` and ``flow_163.sdc`` set
6.127 ns. The resets and both ring crossings are bounded to one core period. The
BIST outputs, the test-mode reset, and the scan outputs keep 7.352 ns, the longest
bound of both grades. Ring, shift and capture clocks, every port budget in ns, the
uncertainties (0.22 ns setup, 0.05 ns hold) and the derates are those of the slower
grade. At 6.127 ns the census inputs keep 2.83 ns of the cycle after their 3.3 ns
budget, the result outputs 3.23 ns and the map stream 2.43 ns.

Where the time goes
-------------------

``runs/speed_grade_paths.rst`` tables the setup paths by family on two runs of
the 1.6 RTL at 6.127 ns (``g0`` with the 1.6 flow, ``g1`` with the SRAM clock
taps below). Every figure is at the slow corner with OCV.

.. list-table::
   :header-rows: 1

   * - family
     - worst path
     - g1 after the tree
     - g1 final
     - cure
   * - SRAM read
     - ``u_line_bank2.u_macro/A_DOUT[22]`` to ``a_dout[22]``
     - +0.758 (g0: -0.023)
     - +0.854
     - SRAM clock schedule
   * - SRAM input side
     - ``u_map_convert.slot_cycle[4]`` to ``u_current_bank1.u_macro/A_ADDR[1]``
     - +0.620
     - -0.182
     - repair of one long net, lead bounded
   * - frame pass multiplier
     - ``u_frame_pass.state[2]`` to ``product[45]``
     - -0.191
     - -0.341
     - operand select taken off the multiplier's front
   * - row setup multiplier
     - ``u_row_setup.step[0]`` to ``product[40]``
     - -0.172
     - -0.264
     - operand select taken off the multiplier's front
   * - cost lanes
     - ``u_window_centre.penalty_linear[1]`` to ``g_lane[5].u_cost_lane.cost[7]``
     - -0.052
     - -0.212
     - penalty registered a cycle early in the lane
   * - compare tree, refinement
     - ``g_lane[3].u_cost_lane.cost[1]`` to ``u_winner_select.least[3]``
     - +0.102
     - -0.002
     - repair, then retiming within the tree if routing still misses
   * - fusion, warp, map stream, BIST compare, ring crossing, ports
     - (see the record)
     - +0.12 to +1.10
     - -0.03 to +1.29
     - repair

SRAM read
~~~~~~~~~

The read is the one path whose delay the flow cannot change. At the slow corner the
macro takes 5.27 to 5.40 ns from its clock pin to ``A_DOUT`` (the clock slew moves it
by 0.13 ns, the load by less), 5.53 to 5.67 ns with the late derate. With the read
register's setup of 0.31 to 0.37 ns and the 0.22 ns of uncertainty, 6.127 ns leaves
-0.13 to +0.07 ns before any wire or clock skew. The read register (``a_dout``, ``b_dout`` or
``dout`` of each bank wrapper) takes the macro's output one cycle after the read, as
it does at 136 MHz.

We therefore clock each macro early. After the tree is built, each pair of macros
across a channel gets a tap buffer (``sg13g2_buf_16``) beside its clock pins, and all
four clock pins of both macros (``A_CLK``, ``B_CLK`` and the BIST clocks) move onto it.
A feed buffer (``sg13g2_buf_4``) beside the root of the scan group's tree drives the
long wire from the root net to each tap. Group 0's root then drives two tree branches
and four feeds, group 3's one branch and four feeds. Taps fed straight from the root
net (run ``g1``) made the leads too large: the map banks' input side kept +0.056 ns
after routing, and the largest lead that kept every macro's input side at the goal was
1.04 ns.

The lead of a macro is taken as setup sees it: the earliest of its read registers with
the early derate less the latest of its clock pins with the late derate. The layout
metrics judge it per macro in the func parts of ``make check-layout-metrics``:

- At the slow corner it must lie between 0 and 1.0 ns. Below 0 the macro would be
  clocked after one of its read registers, which the read cannot afford. Above 1.0 ns
  the input side of the map banks misses the goal (``g1``). Inside the window the read
  and input sides are judged by sign-off's setup figures, not by the lead.
- At the fast corner it must lie between 0 and 0.6 ns. The read side then keeps more
  than 1 ns of hold (the fastest clock to output is 1.76 ns with the early derate), and
  the macro pins gain hold from the lead.
- ``check-layout-metrics-bad`` sees a macro clocked from a read register's leaf fail.

With the feeds (run ``g2a``, final database) the leads are 0.07 to 0.72 ns at the slow
corner and 0.06 to 0.37 ns at the fast one. The read family keeps +0.229 ns and the
input side +0.228 ns at the slow corner.

What the schedule costs:

- Setup on the input side drops by the lead. The BIST pins, whose clock pins had stayed
  on late leaves, lose the most (from 3.9 to 4.5 ns down to 3.0 to 3.7 ns after the tree
  in ``g1``), which they can afford.
- Hold at the macro pins gains the lead. The flow's extra 0.1 ns of hold uncertainty at
  the SRAM clock pins covers the BIST clock pins too, since they share the taps.
- In shift and capture the same taps carry the test clocks. The macros are deselected,
  but the read registers' paths are still timed, with their hold reduced by the lead
  (+0.814 ns at 1.65 V on ``g1``). Shift skew is judged between flops.
- Cells: eight feeds and eight taps added, and the tree buffers that fed the macros
  alone removed (8 to 23 by run). The root nets carry more wire (0.09 to 0.53 pF on
  group 0 in ``g1``), and the clock power did not rise.
- The Liberty views have no arc from the BIST clocks to the read data, so the BIST read
  is timed from ``A_CLK`` and ``B_CLK``. It is timed right only because all four clock
  pins of a macro share one tap.

Multipliers and lanes
~~~~~~~~~~~~~~~~~~~~~

The frame pass shares one 33 x 19 multiplier between convert, warp, stream and
fusion, and the row setup one 25 x 17 multiplier between its steps. In both, the
operands were chosen by the state (``state``, ``stream_running``; ``phase``,
``step``, ``pass``) in front of the multiplier, and the select took 1.5 to 1.9 ns of
the 5.3 to 5.4 ns path. Each launch register also sits in another scan group than
its capture register, which with OCV costs 0.3 to 0.5 ns on paths that share only
the trunk. No cycle changes in either cure:

- Frame pass (commit 460036e): the owner of the multiplier is a one-hot register
  loaded from the next state and the stream's ``running_next``, on the arithmetic
  clock like ``product``, and feeds an AND-OR. ``map_stream`` decodes its task-cycle
  operand select and ``map_convert`` its quotient half a cycle early. Assertions tie
  each to the live decode in every cycle that loads ``product``.
- Row setup (commit af9af78): ``operand_a`` and ``operand_b`` are registers loaded
  in the cycle before their step from the kind of the next step, with values
  written in that cycle forwarded. An assertion shows that every product used had
  its operands loaded for its kind.

Synthesis spent part of the time freed on smaller multipliers, so the gain after
the tree was 0.21 ns (frame pass) and 0.34 ns (row setup) rather than the whole
select. Together they took the layout from -0.276 ns (``g2a``) to +0.100 ns on
the flow's extraction (``g2b``).

Two more cures were built and measured after the tree, and left out because ``g2b``
closes without them: the lanes' penalty formed a cycle early and registered in
each lane (lanes +0.441 ns, 48 flops and a clock gate more), and registered
saturation flags of the serial divider for the quotient's users (warp from -0.068
to +0.329 ns, two flops). The far half's penalty cannot be formed a cycle early
after ``window_centre``'s stage-5 multiplier, so the lane cure moves the operand
pipeline a stage earlier instead.

Other families
~~~~~~~~~~~~~~

The compare tree, refinement, fusion, warp, map stream, BIST compare, ring crossing
and ports keep 0.1 to 1.3 ns after the tree and are left to repair. After routing,
single nets routed long cost up to 0.4 ns (a ``xor2_1`` driving 0.12 pF into the line
buffer, a ``nand3_1`` into a map bank's address), which the ECO rounds must repair.
A family that still misses after routing gets its own cure in the next run rather
than a wider repair.

Modes, corners and the slower grade
-----------------------------------

- ``func`` and ``mbist`` are timed at 6.127 ns from placement on (``flow_163.sdc``).
  ``mbist`` gave the same families as ``func`` in ``g0`` and ``g1``: the BIST
  compare keeps more than 0.5 ns.
- Hold is repaired at the slow and fast corners of the flow. The stress corners
  (1.35 V and 1.65 V) are timed in shift and capture only, where the SRAM taps do
  not matter.
- At 7.352 ns every path gains 1.225 ns of setup. Hold does not depend on the
  period. The SRAM leads are the same at both rates.

Cells and power
---------------

``g2b`` places 37,187 standard cells without the 1,074 spare cells (goal 38,000;
release 1.6: 36,169 without the spares that its ECO used). The runs that missed
timing placed up to 39,546 (``g2a``): the repair adds buffers for as long as paths
fail, so closing the multipliers in RTL also gave back about 2,300 cells. Power on
the workload at 6.127 ns is 11.59 mW at sign-off (goal 20 mW), and the full-rate row
takes 45.73 mW at 163.2 MHz; the row target is judged at 136 MHz.

What stays from release 1.6
---------------------------

- The spare plan, re-applied by the flow, with its reach measured again by
  ``make check-spares``.
- ``REVISION`` reads 1 on the new base. Software reads it to learn whether the
  frame tag is there (0 on release 1.5, 1 from release 1.6's metal revision on), and
  the new base has the tag in its RTL, so it keeps 1 and the tie pairs stay for a
  later metal revision, which counts on from 1.
- The frame tag's registers are ordinary RTL registers on the scan chains.
