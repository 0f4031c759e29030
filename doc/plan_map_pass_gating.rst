Clock gating of the map pass and the ring registers
====================================================

The ring registers hold the configuration and the ego-motion shadow of
``road_refiner`` on ``ring_root_clk``. The map pass of ``frame_pass`` runs
convert, warp and stream, each in a unit behind its own clock gate, and the
three share one divider and one accumulator behind the arithmetic gate
(``arithmetic_clk``). Most data registers of these units load under an
enable. The kit has no enable flop, so synthesis gives each such bit a
recirculation mux, and the flop takes every edge of its clock although it
loads once in 40 cycles or once per register write.

This plan puts 51 clock gates, each a ``clock_gate`` with ``scan_en`` on
SCE, on 1,019 of these bits, 431 in ``ring_registers`` (30 gates) and 588
in the frame pass (21 gates). Each enable is the register's if-condition of
today, copied unchanged, so each gate passes exactly the edges at which its
register loads now. Names, widths and reset values stay as they are. The
plan is for the next release. Counts and figures come from the RTL of
release 1.1 and its routed database r17 unless a line names another run.

``u_frame_pass.motion``, ``u_ring_crossing.ego`` and the ``cache_write_*``
registers of ``row_setup`` are gated already, and ``row_setup`` as a whole
is left to its own plan.

Where the clocks run
--------------------

The unit gates open for their own step only, a third of the pass each. The
sign-off power of r17 (bench workload, typical corner) shows the share of
each clock in the cost per bit of today's enable registers.

=======================  ====================================  =====  ============
clock                    open while                            share  r17, uW/bit
=======================  ====================================  =====  ============
``ring_root_clk``        always, at 25 MHz                     0.184  0.93 to 1.08
unit ``gated_clk``       its own step, 40,962 to 40,993        0.233  1.18 to 1.31
                         cycles a pass
``arithmetic_clk``       the pass, 122,943 cycles              0.700  3.78 to 4.63
``clk`` of frame_pass    always                                1.000  5.85
=======================  ====================================  =====  ============

Shares are of the 175,560 cycles of a frame in the ``workload`` case, as
counted for release 1.0, whose costs per group r17 matches within 2%. The
three steps add up to the pass. In the sign-off activity of r17 the
arithmetic gate is open in 0.714 of the frame, because fusion opens it for
about 2,400 cycles of its own. The divider and accumulator gates stay
closed in those cycles, so the 0.700 used below understates their gain by
about 10 uW.

Gated groups
------------

A group whose enable is high in cycle t loads at the edge that ends cycle t,
as today. Unit starts (``convert_start``, ``warp_start``, ``stream_start``)
are flops of ``frame_pass``. Slot cycle 39 is ``LAST_SLOT_CYCLE`` and task
cycle 39 ``LAST_TASK_CYCLE``. All 1,019 bits have an asynchronous reset.
Bits are counted in the r17 netlist.

==============  ===============================  ====  =============================================  ======================
unit            registers                        bits  enable                                         loads in
==============  ===============================  ====  =============================================  ======================
ring_registers  ``configuration``, a gate for    367   ``register_write &&``                          data word of a write
                each of the 26 fields from             ``register_address == ADDRESS_<FIELD>``
                ``frame_width`` to
                ``inv_cell_aspect``
ring_registers  ``ego_shadow.yaw``, ``.pitch``,  64    the same with ``ADDRESS_EGO_<NAME>``           data word of a write
                ``.forward``, ``.lateral``, a
                gate each
map_convert     ``height_register``              32    ``slot_cycle == 6'd2``                         slot cycle 2
map_convert     ``cell_index``                   10    ``start | (running &&``                        start, slot cycle 39
                                                       ``slot_cycle == 6'(LAST_SLOT_CYCLE))``
map_warp        ``forward_cells``,               80    ``prologue && slot_cycle == 6'd16``            once a pass
                ``lateral_cells``,                     (17, 18 and 19 for the others)
                ``yaw_range``, ``yaw_lateral``,
                a gate each
map_warp        ``range_position``,              78    ``slot_cycle == 6'd22``                        once a slot
                ``lateral_position``,                  (23, 26 and 6 for the others)
                ``corner_weight``,
                ``mean_interpolated``, a gate
                each
map_warp        ``cell_index``                   10    ``start | (running && !prologue &&``           start, slot cycle 39
                                                       ``slot_cycle == 6'(LAST_SLOT_CYCLE))``
map_stream      ``mean_register``,               48    ``task_cycle == 6'd2``                         task cycle 2
                ``variance_register``
map_stream      ``variance_high``                22    ``task_cycle == 6'd36``                        task cycle 36
map_stream      ``map_tdata``, ``map_tlast``,    66    ``take ? (skid_valid | push) :``               a push or a take
                ``map_tuser``                          ``(push & ~map_tvalid)``
map_stream      ``skid_data``, ``skid_last``,    66    ``push & map_tvalid``                          a push behind a full
                ``skid_user``                                                                         output
map_stream      ``stream_clear_cell``            10    ``eligible_take``                              a counted take
map_stream      ``cell_index``                   10    ``start | task_push``                          start, task cycle 39
serial_divider  ``divisor``                      32    ``start`` (``divide_start`` of frame_pass)     first cycle of a
                                                                                                      division
serial_divider  ``remainder``, ``quotient``      64    ``start | busy``                               33 of 40 cycles
frame_pass      ``accumulator``                  52    ``accumulate_load | accumulate_add``           2, 8 and 2 of 40
                                                                                                      cycles
frame_pass      ``init_address``                 8     ``state == INIT_WRITE``                        256 cycles after reset
==============  ===============================  ====  =============================================  ======================

That makes 30 ring gates and 21 frame pass gates (2 in convert, 9 in warp,
6 in stream, 2 in the divider, the accumulator and ``init_address``).
The ring gates hang on ``ring_root_clk``, those of the units on the unit's
``gated_clk``, those of the divider (``u_serial_divider``) and the
accumulator on ``arithmetic_clk``, and the gate of ``init_address`` on the
free ``clk``. ``CONTROL`` (``fuse_enable``, ``prior_enable``) stays on its
mux.

``register_write`` is ``ring_in_valid & data_expected & write_hit`` of
``ring_slave``. It is high for one ring cycle in the data word that follows
a write header, so data words are at least two ring cycles apart and each
field enable is a single-cycle pulse. A read, a write to another node and
the commit address open no gate. The ``map_stream`` enables with ``take``
also read the ``map_tready`` pin. The ``divide_start`` and accumulate
enables are today's muxes of ``frame_pass`` over ``state``,
``stream_running`` and the step's slot or task decode. All other enables are
decodes of registers of the same unit, at most four gate levels deep.
``init_address`` sits on the free clock and costs 46.8 uW in r17 for a
decode of ``state``, so it joins the list.

Where a group keeps a choice of data, that select stays in its D path
(``start ? 0 : cell_index + 1``, the skid or push word of ``map_tdata``, the
start operand of the divider, and load or add for the accumulator). Each
gated group moves to its own ``always_ff`` on its gate's clock. All ring
flops are in scan group 2, and the frame pass gates nest inside lumps that
the scan stitch keeps together already, so no flop changes group.

``ring_registers`` gets a ``scan_en`` input. ``serial_divider`` is also
``row_setup``'s ``u_divider``. It gets a parameter ``CLOCK_GATES`` (default
0, today's code) and a ``scan_en`` input, which ``u_divider`` must then
connect, a one-line change to be agreed with the ``row_setup`` work. If
``row_setup.sv`` has to stay untouched, one gate in ``frame_pass`` around
the whole divider takes its place, with the enable ``divide_start |
divider_busy | divider_done``. It saves about 50 uW but removes no mux.

Registers that stay free
------------------------

==============  ===================================================  ====  ==================
unit            registers                                            bits  reason
==============  ===================================================  ====  ==================
ring_registers  ``configuration.fuse_enable``, ``.prior_enable``     2     too small
map_stream      ``stale_from`` (``cut``), ``taken_count``            21    ``map_tready`` slack
                (``start | eligible_take``)
map_stream      ``task_cycle``, ``running``, ``task_active``,        18    enable sources
                ``stale_valid``, ``map_tvalid``, ``skid_valid``,
                ``clear_valid``, ``map_held``, ``skid_held``,
                ``close_count``
map_warp        ``slot_cycle``, ``running``, ``prologue``            8     enable sources
map_convert     ``slot_cycle``, ``running``                          7     enable sources
serial_divider  ``step``, ``busy``, ``saturate``                     8     enable sources
==============  ===================================================  ====  ==================

The enables of ``stale_from`` and ``taken_count`` contain ``map_tready``.
At the slow corner of r17 their paths from that pin have 0.783 and
0.997 ns of setup slack. Behind a gate that leads its flops by up to 1 ns
they would come close to the 0.10 ns goal, for 21 bits and few cells.

Ring hold at the fast corner
----------------------------

Taking the mux off the 431 ring bits shortens their data paths, and the
gates move the clock of all 431. Every figure in this section comes from
the routed r17 database, timed with the fast corner alone, the ``func``
constraints and the flow's fast extraction (``final_fast.spef``), using
``report_arrival`` for latencies and ``report_checks -path_delay min`` for
slack. Sign-off extracts again and may pick another port reference pin, so
its figures differ by a few ps (0.186 ns against our 0.177 ns on the worst
path below).

Clock latency today
~~~~~~~~~~~~~~~~~~~

Early rise latency of ``ring_clk`` at the register clock pins:

======================================================================  =====  ======================
flops                                                                   count  latency, ns (mean)
======================================================================  =====  ======================
``configuration`` fields (planned)                                      367    0.553 to 0.573 (0.567)
``ego_shadow`` (planned)                                                64     0.561 to 0.568 (0.565)
``configuration`` CONTROL and ``status``                                12     0.561 to 0.568
``ring_slave`` (header, address, ``ring_out_*``)                        28     0.562 to 0.568
``ring_crossing`` free flops (``ego_hold``, handshake, synchronizers)   76     0.562 to 0.569
``ring_crossing.config_hold``, behind ``u_config_hold_gate``            369    0.571 to 0.585 (0.579)
``u_config_hold_gate``, CLK and GCLK pins                               1      0.248 and 0.346
======================================================================  =====  ======================

All 918 ring register sinks lie within 0.032 ns. The ring has one gated
branch already. The tree taps ``u_config_hold_gate`` 0.32 ns ahead of the
leaves, and its 369 flops land 0.011 ns after the ``configuration`` flops
that feed them.

Hold slack today
~~~~~~~~~~~~~~~~

Worst hold slack of each kind of path into and out of the 431 bits, one
path per endpoint:

======================================================  =========  ========  =================================
paths                                                   endpoints  worst ns  after the plan
======================================================  =========  ========  =================================
``ring_in_data`` to D                                   431        0.177     lose the mux and the clock offset
``ring_in_valid`` to D                                  431        0.409     move to the gate enables
``ring_slave`` flops to D                               431        0.469     move to the gate enables
own Q to D (recirculation)                              431        0.257     removed
scan chain to SCD, from free flops                      108        0.144     lose the clock offset
scan chain to SCD, from planned flops                   323        0.162     lose the offset between gates
the 431 bits to ``config_hold``                         449        0.140     gain, both ends gated
the 431 bits to ``ego_hold``, ``ring_out_data``, more   106        0.177     gain the clock offset
======================================================  =========  ========  =================================

The worst path runs from ``ring_in_data[8]`` through its input buffer, an
``a22oi_1`` and an ``inv_1`` to ``configuration[24]`` (``cell_aspect[8]``).
The mux cells on the ``ring_in_data`` paths take 0.047 to 0.161 ns, and
0.094 ns on that path. Release 1.0 had 0.209 ns on this path, and the mux
was taken as 0.08 ns. Paths into the D pins hold at least 0.181 ns in shift
and capture too.

What a gate adds
~~~~~~~~~~~~~~~~

The kit's ``sg13g2_slgcp_1`` at the fast corner takes 0.053 ns from CLK to
GCLK (rise) with a 0.019 ns input slew and 1 fF, and 0.121 ns with 0.097 ns
and 23 fF. The 95 gates of r17 take 0.060 to 0.106 ns (mean 0.073). The
tree builder balances each gated branch against the free ones by tapping
the gate earlier, so the gated flops land close to their free neighbours
(early latency, ns):

=======================================  =====  =====  ===========  ==========  ======
gate                                     CLK    GCLK   gated flops  free flops  offset
=======================================  =====  =====  ===========  ==========  ======
``u_census_input.u_accept_gate``         0.505  0.583  0.845        0.844       +0.001
``u_window_centre.u_window_gate``        0.629  0.702  0.833        0.814       +0.018
``u_lane_gate``                          0.642  0.722  0.852        0.839       +0.013
``u_winner_select.u_stage8_gate``        0.638  0.712  0.852        0.820       +0.032
``u_map_fusion.u_input_gate``            0.574  0.671  0.884        0.806       +0.079
``u_ring_crossing.u_config_hold_gate``   0.248  0.346  0.579        0.565       +0.013
=======================================  =====  =====  ===========  ==========  ======

Free flops are those of the same module on the same group root, or of the
whole root where the module has fewer than three. Over all 95 gates the
offset is −0.011 to +0.079 ns (mean +0.019), 92 of them are within
0.05 ns, and the 28 pixel pipeline gates average +0.017 ns.

Hold cells
~~~~~~~~~~

A deficit can only arise on the data paths from ``ring_in_data`` and on the
scan chain. The enable paths move to the gate pins, where the tree's lead
adds to hold (0.509 ns at ``u_config_hold_gate`` today), the recirculation
paths go, and the paths out of the 431 bits launch later. We took today's
slack of each ``ring_in_data`` path, removed its mux cells and moved its
capture by the offset of the gated leaves, with the port reference held:

=============================================  =======  ==========  ==========  =========  ========
offset of the gated leaves                     below 0  below 0.02  below 0.04  data bits  worst ns
=============================================  =======  ==========  ==========  =========  ========
none                                           0        0           0           0          0.083
+0.013, ``u_config_hold_gate`` today           0        0           0           0          0.070
+0.019, mean of the 95 gates                   0        0           0           0          0.064
+0.079, worst of the 95 gates                  0        8           24          10         0.004
+0.106, one gate delay, not balanced           10       33          38          13         −0.024
+0.170, gate and a leaf buffer, not balanced   38       38          40          13         −0.088
=============================================  =======  ==========  ==========  =========  ========

With the tree as r17 builds it, the plan needs no hold cell. At the worst
offset seen in r17 no path fails, but the repair margins of the flow
(0.04 ns at the global route, 0.02 ns in the ECO) would add up to 24 cells
on 10 data bits. The scan chain paths into the 431 bits keep 0.038 ns even
at +0.106 ns. Only a tree that hangs the gates below its leaves would call
for cells, 10 to 38, and never 431, because one cell ahead of the fanout of
a ``ring_in_data`` bit serves every field of that bit.

The port budget helps as well. The ring ports refer to the ring register
nearest the mean latency (``at_mean_arrival ring_clk`` in ``func.sdc``),
which the flow measures again after the tree, and sign-off on the final
database. After the plan 800 of the 918 ring sinks are behind a gate, so the
reference moves with them, and at +0.079 ns the worst path keeps 0.041 ns.
This holds in ``func`` alone. In shift and capture the ring ports refer to
``scan_clk2``, which also clocks the 571 registers of core group 2, so the
reference moves with only 431 of its 1,489 sinks. Capture starts from 0.181 ns
with the same mux cells, and at +0.079 ns its worst path keeps 0.030 ns,
with 4 paths on 3 data bits under 0.04 ns.

A trial tree bears this out. We put the 51 gates in front of their flops in
the placed r17 database and ran the flow's tree step on it and on the same
database without them, timed on placement parasitics. The leaves of each
ring gate landed within −0.007 and +0.012 ns of the ``ring_slave`` leaves at
the fast corner (−0.014 and +0.024 ns at the slow one), and the hold slack
of the ``ring_in_data`` paths changed by −0.025 to +0.018 ns, −0.024 to
+0.020 ns in capture. Taken off r17's 0.082 ns without the mux, that leaves
about 0.057 ns, above the repair margin.

To keep the count at zero, the next release does the following:

- Each ring gate sits in ``ring_registers`` on ``ring_root_clk``, one level
  deep like ``u_config_hold_gate``, and is placed with its flops.
- ``flow/clock_tree.tcl`` gives ``clock_tree_synthesis`` the option
  ``-balance_levels``, and the skew limit stays at ``cts_max_skew`` (0.2 ns).
  Our tree builder balances branches behind gates whether or not the option
  is given, so it only matters for another builder, and the check below is
  what holds the margin.
- The clock tree stage reports, for each ring gate, the mean latency of its
  leaves against that of the ``ring_slave`` leaves, and stops if any gate is
  more than 0.04 ns later. A mean over all 431 leaves is not enough, because
  the gates of r17 differ by up to 0.09 ns among themselves and one late
  field would hide in it.
- ``func.sdc`` keeps the ring port budgets on ``at_mean_arrival ring_clk``.
- The crossing keeps its own latch gate. ``config_hold`` loads on
  ``config_idle`` through ``u_config_hold_gate``, so after the plan both ends
  of the path from ``configuration`` are gated, and its 0.140 ns grows with
  the later launch. The ring gates are latch gates too, and their enables
  are timed to their early CLK pin.
- Should the trial layout leave a path under the margin, the repair puts
  the cell on the ``ring_in_data`` bit after its port buffer, ahead of the
  fanout, so at most 16 cells.

Before the RTL lands, the trial layout must show at least 0.04 ns on every
``ring_in_data`` path into the 431 bits at the fast corner alone, in
``func``, shift and capture.

Hazards
-------

Scan shift and capture
  ``scan_en`` on SCE opens every new gate in shift. In capture each gate
  follows its enable. The ring enables come from ``ring_slave`` flops and
  the ``ring_in_valid`` pin, which the tester drives on ``scan_clk2``, so
  they stay in group 2. The frame pass enables come from flops of their own
  lump, except ``divide_start``, the accumulate enable and the ``state``
  decode of ``init_address``, which may cross groups as the arithmetic
  gate's enable does today and are timed by ``capture.sdc``. No enable comes
  from a macro output or a latch.

Memory BIST entry and exit
  ``bist_hold`` pulls ``functional_rst_n`` low, which clears every gated
  frame pass group and its enable sources without a clock. ``cfg_valid`` is
  on ``core_reset_n`` and stays high, and ``state`` rests in
  ``WAIT_CONFIG``, so ``divide_start`` stays high during the hold. The
  divider gate is then open while the divider is held in reset, as the
  arithmetic gate is today, and the first edge after release starts the
  initial division exactly as now. The ring registers do not see BIST.

Core reset alone
  ``core_reset_n`` clears the frame pass as above and ``cfg_valid`` in
  ``ring_crossing`` as well. ``divide_start`` and the enables of the
  arithmetic and divider gates then stay low from the release until the
  crossing has sent the configuration again, after the 32 cycles in which
  the core side settles and one handshake. The initial division starts at
  the first edge after ``cfg_valid`` rises and uses the new copy. The ring
  registers keep their values.

Ring reset alone
  ``configuration`` and ``ego_shadow`` return to ``CONFIG_DEFAULT`` and zero
  without a clock. Their enables come from ``data_expected``, ``write_hit``
  and ``register_address``, which the same reset clears, so no gate opens
  before a new header. The first header is taken at the third ring edge
  after ``ring_rst_n`` rises, so the earliest write lands at the fourth. A
  copy to the core that the reset cuts short is sent again by the crossing,
  which no ring gate takes part in. No core-side enable reads ``cfg``.

Pass start and back-to-back writes
  The first edge of each step comes from the start flop, which is in both
  the unit's enable and the nested ``cell_index`` enable. A pass that starts
  while the stream runs cuts it through ``stale_from``, ``close_count`` and
  the held flags ``map_held`` and ``skid_held``, which stay free. A latch
  gate needs no idle cycle between enable pulses, so two writes to one field
  two ring cycles apart give two edges.

Enable setup at the slow corner
  In r17 the ring gate leads its leaves by 0.74 ns and the arithmetic gate
  by 0.63 ns, and we allow 1 ns. Flop enables have at most four levels
  against about 5.7 ns, and the ring enables about 17 ns (14.25 ns at the
  configuration D pins today). The ``map_tready`` paths into ``map_tdata``
  and ``stream_clear_cell`` have 0.761 and 1.335 ns. They lose the lead and
  save the select tree and the mux (about 0.4 ns), which leaves at least
  0.16 and 0.74 ns. ``divisor`` (0.170 ns at sign-off, 0.086 ns on the
  flow's extraction) and ``accumulator`` (0.290 ns) lose the hold term from
  their D cone.

Small and nested gated clocks
  Fourteen gates drive fewer flops than the smallest gated branch of r17
  (15). They are the five frame pass gates of 8 to 10 flops (the three
  ``cell_index``, ``stream_clear_cell`` and ``init_address``), the ring
  gates of ``uniqueness_margin`` and ``max_cost`` (9) and the seven ring
  fields of 11 bits. If the tree builder leaves such a net without a tree,
  ``flow/clock_tree.tcl`` buffers it.

  Every gate of r17 hangs from a group root. The 20 frame pass gates other
  than that of ``init_address`` sit behind a unit gate or the arithmetic
  gate, so they are the first second level. Late leaves behind them cost
  setup on the paths to registers that stay on the parent clock. At the slow
  corner of r17 these paths have 0.275 ns from ``quotient`` and
  ``remainder`` to ``product``, 0.328 ns from ``height_register`` to
  ``product`` and 0.345 ns from the convert ``cell_index`` to the address
  pins of the map banks, and a gate alone takes 0.16 to 0.24 ns from CLK to
  GCLK there. A leaf offset of 0.2 ns would leave ``quotient`` to
  ``product`` under the 0.10 ns goal. In the trial tree the leaves of each
  second-level gate landed within −0.035 and +0.045 ns of the free leaves
  of their parent gate at the slow corner, and the path from ``quotient``
  to ``product`` lost 0.026 ns. The clock tree stage still reports, for
  each second-level gate at the slow corner, the mean latency of its leaves
  against the free leaves of its parent gate, and stops if it is more than
  0.15 ns later. The trial layout must show at least 0.10 ns of setup at
  the slow corner out of ``quotient``, ``remainder``, ``height_register``
  and the three ``cell_index`` groups. Hold into these groups is at least
  0.20 ns at the fast corner today and gains from the later capture.

RTL simulation in test mode
  ``scan_en`` opens the new gates in shift, so the gated groups load their
  functional D where today they hold. All have an asynchronous reset, and
  the testbench asserts both resets before ``test_mode`` falls, so none of
  it survives test mode. The ports are not checked in test mode, but
  ``map_tdata``, ``map_tlast`` and ``map_tuser`` now change in shift while
  a beat waits, so the stream's rule that a waiting beat holds still is
  disabled under ``scan_en`` as well as reset, like the new rules. The
  ``test_mode`` case enters during the convert with the stream idle, and
  ``scan_exit`` enters during a stream with ``map_tready`` low and cell 16
  waiting, so it reaches the rule. A copy of today's RTL that rotates
  ``map_tdata`` under ``scan_en`` fails the rule in ``scan_exit``.

Estimated gain
--------------

We take 5.4 uW for a register clocked in every cycle and 1.0 uW for a gated
one, scaled by the share of its clock and the share of that time in which
its gate stays closed. A mostly closed gate costs about 2 uW on a free clock
(2.05 uW for each ``row_prior_cache`` gate in r17), scaled the same way. As
a second figure we take the sign-off power of the same flops in r17 and
keep only the share in which the new gate is open.

==========================================  =====  =====  ============  ==========  ==========  =============
groups                                      bits   clock  gate closed   model, uW   r17, uW     r17 left, uW
==========================================  =====  =====  ============  ==========  ==========  =============
ring_registers                              431    0.184  1.00          349         455         0
map_convert                                 42     0.233  0.975         42          55          1.4
map_warp                                    168    0.233  0.975 to 1    170         198         2.6
map_stream                                  222    0.233  0.975         222         286         7.1
divider ``divisor``                         32     0.700  0.975         96          121         3.0
divider ``remainder``, ``quotient``         64     0.700  0.175         35          296         244.2
``accumulator``                             52     0.700  0.90          144         205         20.5
``init_address``                            8      1.000  1.00          35          47          0
51 gate cells                                                           −26                     26
saving                                      1,019                       1.07 mW                 1.36 mW
==========================================  =====  =====  ============  ==========  ==========  =============

Of the 1,663 uW that these flops draw in r17, 279 uW remain, and with the
26 uW of the gates the second figure is 1.36 mW. Against the 10.92 mW of
r17 on the bench workload, we expect 1.1 to 1.4 mW less. The clock buffers
below the new gates stop as well, which neither figure counts.

Both figures hold for the bench frame alone. At 1920 x 1200 and 25 frames/s
a frame lasts 5.44 M cycles, a step 0.75% of them and the pass 2.26%, and
the same model gives 349 uW for the ring, 35 uW for ``init_address`` and
23 uW for all 588 frame pass bits, less 14 uW for the gates, or 0.39 mW.
The ring gates carry the power. The 21 frame pass gates stand on the muxes
they remove.

In the r17 netlist the hold term of 506 of these bits is an ``a22oi_1`` with
an ``inv_1``, and 89 bits use an ``a22oi_1`` alone. These are the 88 ring
bits that reset to 1 and ``lateral_position[22]`` of ``map_warp``. Those
1,101 cells go, but the 88 ring bits then need the inverse of
``ring_in_data`` (88 or 16 inverters), which leaves 1,013 to 1,085. The
other 424 bits have the hold term merged into their data logic, where a
smaller cell may remain. We add 51 gates, about 10 enable cells, up to 5
buffers on small gated nets and the tree buffers below the new gates, and
the select buffers of the muxes (about 86 in release 1.0) may go. A clock
tree built by the flow's tree step on the placed r17 database, with the 51
gates put in front of their flops, had 61 more tree cells than one built
on the same database without them. Its clock pins of the current map
banks 2 and 3 landed 0.10 ns later, and before repair it left 35 more SRAM
pins (747 against 712, most of the new ones data pins of those banks)
under the hold margin, so the hold buffers may grow by a few dozen. We
expect 0.9k to 1.5k fewer placed cells than the 41,186 of r17, to be fixed
by ``make cell-count`` on the trial layout.

Verification
------------

For each group in the table we add two assertions on the clock the group
uses today (``ring_root_clk``, the unit's ``gated_clk`` or
``arithmetic_clk``), with C written as today's if-condition and N as today's
next value, not as the new enable net:

- ``C |=> G == $past(N)``
- ``!C |=> $stable(G)``

Both are disabled under ``!rst_n || scan_en``. In ``ring_registers`` C and N
come from a function that keeps today's case statement. The assertions hold
on today's RTL, so they go in first and run on it as the baseline.

================================  ==================================================================
hazard                            covered by
================================  ==================================================================
function of each group            the assertions in every bench case, sign-off ``rtl``, ``gatesim``
                                  and ``equiv``, with the old RTL proved against the new netlist and
                                  registers paired by name, or else the changed modules
                                  (``ring_registers``, ``map_convert``, ``map_warp``, ``map_stream``,
                                  ``serial_divider``, ``frame_pass`` and the ``scan_en`` wiring of
                                  ``road_refiner``) proved with a latch model of ``clock_gate``
normal pass                       ``workload``, ``ego_motion``, ``frame_length``, ``map_edges``,
                                  ``penalty``, ``random``, ``roi_row0``, ``protocol``
fields and consecutive writes     ``map_fields``, which writes ``inv_cell_length``,
                                  ``inv_cell_width``, ``cell_aspect``, ``inv_cell_aspect`` and
                                  ``inv_height`` as header, data, header, data with no idle cycle,
                                  reads ``inv_height`` back in the next two words, and shows the
                                  four warp fields in the second streamed map
core reset in the pass            ``reset_in_pass``, a core reset near cell 500 of the warp and of
                                  the convert (61,000 and 20,000 cycles after the last pixel), with
                                  pixels on the first three edges after each release
BIST entry in the pass            ``bist_in_pass``, BIST entry at the same two points
stalls, skid, cut, closing beat   ``backpressure``
scan shift and capture            case ``test_mode``, ``make check-chains``, ``check-scan``,
                                  ``check-scan-bad``, sign-off ``slack`` in shift and capture
BIST entry in the stream          ``mbist``, ``mbist_fault``, ``make check-bist``,
                                  ``check-bist-bad``, ``slack`` in mbist mode
resets elsewhere                  ``core_reset``, ``ring_reset``, ``make check-four-state``
back-to-back ring writes          ``ego_motion``, ``ring_reset`` (94 writes and 100 reads back)
ring hold at the fast corner      the latency check of each ring gate in the clock tree stage, the
                                  trial layout's ``ring_in_data`` paths at 0.04 ns or more in
                                  ``func``, shift and capture, sign-off ``slack``
nested gates, setup at slow       the latency check of each second-level gate in the clock tree
                                  stage, the trial layout's setup out of ``quotient``,
                                  ``remainder``, ``height_register`` and the ``cell_index`` groups
                                  at 0.10 ns or more, sign-off ``slack`` and ``goals``
enable setup and hold             sign-off ``slack`` (gating checks of each gate, all modes and
                                  corners), goals of 0.10 ns setup and 0 ns hold
size and power                    sign-off ``power`` and ``goals``, ``make cell-count``
================================  ==================================================================

Judged unsafe or not worth it
-----------------------------

- Gating ``stale_from`` and ``taken_count``, for the ``map_tready`` slack.
- Sharing one gate between groups with different enables, such as the four
  frame terms of ``map_warp`` or two configuration fields. The shared gate
  would need the mux back.
- Putting gates into ``row_setup``'s divider through ``serial_divider``.
- Registered copies of the slot decodes, so that every enable comes straight
  from a flop. The decodes are two levels deep and have ns of slack, and the
  copies would add flops.

Outside this plan, ``u_ring_crossing.status_hold`` (9 bits, enable
``status_send``) runs on the free core clock and costs 52.9 uW in r17.
``u_ring_crossing.ego_hold`` (64 bits, enable ``commit_request``) loads as
rarely as ``ego_shadow`` on ``ring_root_clk`` and costs 59.8 uW in r17. Its
D comes from ``ego_shadow``, not from a port, so a gate there would save
about 55 uW with no hold path of the kind above.

Built
-----

The 51 gates are in the RTL of commit 6876430 and laid out in r34 and r36
(``runs/placement_trees.rst``). The worst hold of the ``ring_in_data``
paths into the ring registers at the fast corner is 0.207 ns on r36's
extracted wires in the flow's own timing (``ring_in_data[10]`` to
``height_gate[10]``, through the port buffer and one inverter, with no hold
cell), against the 0.057 to 0.083 ns that the plan expected before repair;
the ``ring_in_valid`` paths keep 0.232 ns. On r34 the same figure was
0.150 ns (``ring_in_data[14]`` to ``inv_cell_aspect[14]``). Where the
difference from the plan's figures arises was not traced. The 168 hold cells
from input ports in r36 (33 in r18) were not traced to their ports.
