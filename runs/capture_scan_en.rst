Capture setup at scan_en, r38 to r42
====================================

The capture setup at ``scan_en`` did not fall between r38 and r42. It rose
from +3.220 ns to +3.797 ns at the slow corner (1.08 V, 125 C). The
+0.527 ns of r42 is the recovery of ``core_rst_n`` under its 7.352 ns bound,
which is a different check. Sign-off's figure
``setup_slack_capture_slow_1p08V_125C_ns``, the hand-off check's
``capture_slow: setup`` line and the setup row of the README's targets all
give the worst of setup and recovery in the mode. On r38 that worst was
also the reset, at +1.490 ns, so the pair +3.220 and +0.527 compares a setup
item of one layout with a recovery item of the other.

Sign-off's slack check lists the two apart:

.. code-block:: text

   so38r  recovery/capture/slow_1p08V_125C  1.4904 ns, core_rst_n to u_frame_pass.u_map_stream.skid_data[35]$_DFF_PN0_/RESET_B
   so38r  setup/capture/slow_1p08V_125C     3.2204 ns, scan_en to u_map_fusion.u_measure_gate.u_gate/SCE
   so42q  recovery/capture/slow_1p08V_125C  0.52725 ns, core_rst_n to u_winner_select.winner_disparity[9]$_DFF_PN0_/RESET_B
   so42q  setup/capture/slow_1p08V_125C     3.7965 ns, scan_en to g_map[1].u_map_collar.u_clock_gate.u_gate/SCE

The effective SDCs of capture at this corner are the same in so38r, so42q
and e1's sign-off run (``build/signoff``) apart from the reference register
that ``at_mean_arrival`` picks. ``constraints/capture.sdc`` has one hash in
all three. Every run reads 30 ns of input delay on the 40 ns period (the
10 ns window), 1.2 ns of setup uncertainty and the 5% early and late
derates, and no constraint was corrected between r38 and r42.

Worst paths at scan_en
----------------------

Both paths of each run start at ``scan_en`` and end at the SCE pin of a
clock gate (``sg13g2_slgcp_1``). Times are in ns, from the capture
``setup.rpt`` of each run. The clock arrival at launch is that of the
reference register of the input delay, late derated, and at capture that of
the gate's CLK pin, early derated.

========  =============================================  =======  ========  ========  ========  ======
run       endpoint                                       launch   data      capture   required  slack
                                                         clock    arrival   clock
========  =============================================  =======  ========  ========  ========  ======
so38r     ``u_map_fusion.u_measure_gate.u_gate``          3.0103  36.9919    41.9744   40.2123   3.2204
so38r     ``g_map[5].u_map_collar.u_clock_gate.u_gate``   3.0103  37.0841    42.1613   40.4764   3.3922
so42q     ``g_map[1].u_map_collar.u_clock_gate.u_gate``   2.8659  36.6869    42.0848   40.4834   3.7965
so42q     ``g_map[2].u_map_collar.u_clock_gate.u_gate``   2.8659  36.6616    42.1135   40.5260   3.8644
e1        ``g_map[1].u_map_collar.u_clock_gate.u_gate``   2.8652  36.6867    42.0848   40.4835   3.7967
e1        ``g_map[2].u_map_collar.u_clock_gate.u_gate``   2.8652  36.6614    42.1136   40.5261   3.8647
========  =============================================  =======  ========  ========  ========  ======

The reference register is ``u_ring_registers.ego_pitch[4]`` on r38,
``u_prior_bank1.dout[56]`` on r42 and ``u_ring_crossing.config_hold[67]`` on
e1. The metal ECO leaves the paths within 1 ps.

Parts of the slack
------------------

The slack is the window less the offset of the reference register from the
gate's clock, the ``scan_en`` tree from the port to SCE, the uncertainty and
the library setup time. For the worst path of each layout:

=========================================================  =======  =======  =============
part                                                       r38      r42      slack change
=========================================================  =======  =======  =============
window, 40 ns period less 30 ns input delay                10.000   10.000   0
reference register clock arrival (late)                    3.0103   2.8659   +0.144
capture clock at the gate's CLK (early)                    1.9744   2.0848   +0.110
``scan_en`` tree, port to SCE (late)                       3.9816   3.8210   +0.161
library setup time at SCE                                  0.5621   0.4014   +0.161
clock uncertainty                                          1.2000   1.2000   0
clock reconvergence pessimism credit                       0        0        0
slack                                                      3.2204   3.7965   +0.576
=========================================================  =======  =======  =============

The derates are inside the clock and tree figures. At 5% they take 0.437 ns
from the slack on r38 (0.143 on the reference clock, 0.104 on the capture
clock, 0.190 on the tree) and 0.428 ns on r42, so they explain 0.009 ns of
the change.

- The mean capture clock arrival over the registers fell from 2.867 ns
  (so38r's ``clock_arrival_capture_clk_capture_slow_1p08V_125C_ns``) to
  2.729 ns on e1, and the reference register of the 30 ns input delay
  moved with it.
- Both gates hang under the ``u_core_clock_mux3`` branch (net ``_01333_``).
  r42's gate is reached 0.110 ns later, through slower buffers at the
  ``scan_clk0`` root and the scan clock mux.
- The ``scan_en`` tree is five levels on both layouts. r38's leaf
  ``fanout_tree_1595`` is an ``sg13g2_buf_1`` with 0.289 pF and a slew of
  1.83 ns at SCE. r42's leaf ``fanout_tree_1919`` is the same cell with
  0.141 pF and 0.89 ns, which shortens the tree and the setup time of the
  gate together.
- No reconvergence pessimism is credited in either run. On r42 the
  reference register and the gate share the tree down to
  ``clkbuf_leaf_1__01333_``, where the late and early arrivals differ by
  0.210 ns (0.039 ns on r38, down to ``clkbuf_leaf_0_scan_clk0``).

Of the 10 ns window r42 uses 6.20 ns. The gain is general and not a move of
the worst gate. In our own timing of both layouts (below), r38's worst gate
has +5.229 ns on r42 and r42's worst gate +4.001 ns on r38.

What fell is the reset
----------------------

The capture recovery of ``core_rst_n`` fell by 0.963 ns. Its bound and the
recovery time are nearly the same on both layouts, and the reset arrives
1.0 ns later:

=================================================  =======  =======
part (so38r and so42q ``setup.rpt``, ns)           r38      r42
=================================================  =======  =======
``set_max_delay -ignore_clock_latency``            7.352    7.352
library recovery time                              0.2945   0.2550
port to the reset mux output                       0.6101   1.2832
reset mux output to RESET_B                        4.9570   5.2865
arrival at RESET_B                                 5.5671   6.5697
cells between port and RESET_B                     22       37
slack                                              1.4904   0.5272
=================================================  =======  =======

The reset mux is ``_26800_`` on r38 and ``_27033_`` on r42. By the DEFs of
the layouts, the mux of r38 is 491 um from the port and is reached by the
port buffer, an ``sg13g2_buf_8`` and an ``sg13g2_buf_4``. The mux of r42 is
590 um from the port and is reached by the port buffer and seven
``sg13g2_buf_1`` and ``sg13g2_buf_2`` (``load_slew`` and ``rebuffer``
cells), most of them with a single load. The rest of the tree got slower as
well. Over the 2,400 RESET_B pins of ``core_rst_n`` our own timing gives a
mean arrival of 3.175 ns on r38 and 4.477 ns on r42 (latest 5.566 and
6.573 ns), and 385 pins of r42 have less slack than r38's worst. In func
the reset synchronizer's tree moved the same way, from +1.366 to +0.839 ns
of recovery, and its worst end moved into ``u_winner_select`` as well.

The reset trees are left to the repairs since r34 (``placement_trees.rst``),
and the repairs work only on paths under their setup margins of 0.1 to
0.3 ns (``flow/settings.tcl``). Their recovery in capture therefore lands
where placement and repair put it, at +0.183 ns on r40 (``so40``),
+1.490 ns on r38 and +0.527 ns on r42. Neither constraint nor derate
changed.

Result
------

- The ``scan_en`` figure is +3.797 ns on r42 and e1, 0.576 ns better than
  r38's +3.220 ns, so there is no margin to restore.
- The +0.527 ns is right for r42. It is the recovery of a reset tree that
  the flow leaves free, and it meets the README's bar of +0.10 ns with
  0.43 ns to spare. We propose no flow or constraint change for it.
  Holding the reset trees was tried in r31 and missed recovery.
- The README's setup row should give capture as +3.797 ns setup at
  ``scan_en`` and +0.527 ns recovery at ``core_rst_n``, as its stress row
  already does.

Runs and checks
---------------

The path figures come from the capture ``setup.rpt`` at slow_1p08V_125C of
``so38r`` (r38, identical in ``so38``), ``so42q`` (r42) and e1's sign-off
run, and the slack items from their ``report.json``. The effective SDCs
were compared with the reference pins masked.

Our own timing read sign-off's exported DEF and slow SPEF of so38r and
so42q in the router's timer (``$(RUN_LAYOUT)``) with
``constraints/capture.sdc``, for the endpoint reports of ``scan_en`` and
``core_rst_n`` and for each layout's worst endpoints on the other. It reads
+3.2274 and +3.8038 ns at ``scan_en`` and +0.5239 ns of recovery on r42,
within 8 ps of sign-off. These own figures rank paths and were not taken as
sign-off figures.

Not checked:

- the other corners and the stress corners, beyond the items of
  ``report.json``
- e1 in our own timing (its sign-off report alone was read)
- why the reset trunk of r42 came out as chains of small slew buffers,
  since no stage log of the repairs was read
- the hold side of ``scan_en`` and of the resets
