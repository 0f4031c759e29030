Runs
====

Each row is a run that decided something. Setup and hold are the worst
slacks at the slow and fast corner respectively; "own" figures come from the
flow's own extraction, "sign-off" figures from the sign-off command's timing
group on the same database. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um²)
   * - r1, first synthesis, WINDOW 16
     - detailed placement
     - +0.705
     - 0
     - 
     - 
     - 
     - 708,000
   * - r2, WINDOW 12
     - detailed placement
     - +0.035
     - 0
     - 
     - 
     - 
     - 689,942
   * - r3, clock tree with 160 um buffer distance
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
   * - r4, layer adjustments 0.65/0.5/0.15
     - global route
     - -0.42
     - -6.9
     - 
     - 11,753 tracks
     - 
     - 
   * - r5, first GDS, WINDOW 16
     - finish
     - +0.36 own
     - 0
     - +0.06 own
     - 2,956 edges
     - 48 (off grid)
     - 774,250
   * - r6, extraction with the kit's rules
     - finish
     - -0.198 sign-off
     - 
     - +0.13
     - 0
     - 0
     - 793,423
   * - r8, ECO design-rule round, WINDOW 16
     - finish
     - +0.118 sign-off
     - 0
     - +0.072 sign-off
     - 0 (4 after repair)
     - 0
     - 790,333
   * - r9, WINDOW 12, rebuilt from synthesis
     - finish
     - +0.107 own
     - 0
     - see signoff.rst
     - 0
     - 0
     - 760,163

   * - r10, die 2532 x 1808.6, map channels 80 um
     - global route
     - 
     - 
     - 
     - 25 edges
     - 
     - 
   * - r11, map channels 90 um
     - finish
     - -0.066 sign-off
     - 
     - +0.086 sign-off
     - 0 (10 after repair)
     - 0
     - 750,436
   * - r11b, ECO on corner-scaled parasitics
     - finish
     - +0.112 own
     - 0
     - +0.093 own
     - 0 (10 after repair)
     - 0
     - 759,074 (52.02%)
   * - r12, die 2540 x 1814.3
     - finish
     - +0.178 sign-off
     - 0
     - +0.091 sign-off
     - 0 (9 after repair)
     - 0
     - 761,738
   * - release 1.0, r12 rebuilt from a clean checkout of 70f5629
     - finish, ``make signoff`` and ``--release`` (SIGNOFF PASS)
     - +0.178 sign-off
     - 0
     - +0.091 sign-off
     - 0 (9 after repair)
     - 0
     - 761,738
   * - r13, shared tie cells, kit SRAM views, hold margin at the SRAM pins
     - finish
     - +0.100 own
     - 0
     - +0.052 own
     - 0
     - 0
     - 726,063
   * - r13a, placement without its own buffering
     - global route
     - 
     - 
     - 
     - 36 edges
     - 
     - 
   * - r14, outline solved from r13, 2512.1 x 1794.3
     - finish
     - +0.075 own
     - 0
     - +0.054 own
     - 0 (20 after repair)
     - 0
     - 742,904 (52.5%)
   * - r14b, hold repaired on global routes only
     - finish
     - +0.180 own
     - 0
     - +0.056 own
     - 0
     - 0
     - 741,279
   * - r15, clock gating RTL, new strip cut, map channels 100 um
     - finish
     - +0.103 own
     - 0
     - +0.048 own
     - 0 (3 after repair)
     - 0
     - 739,530
   * - r16, outline 2522.1 x 1801.5
     - global route
     - 
     - 
     - 
     - 44 edges
     - 
     - 
   * - r16b, map channels 110 um, macro halo 8 um
     - finish
     - +0.112 own
     - 0
     - +0.056 own
     - 0 (9 after repair)
     - 0
     - 748,768 (52.2%)
   * - r17, outline 2527.5 x 1805.3
     - finish, whole sign-off run
     - +0.170 sign-off
     - 0
     - +0.059 sign-off
     - 0 (8 after repair)
     - 0
     - 725,615 (51.5%)
   * - release 1.1, r17 rebuilt from a clean checkout of 05036d4
     - finish, ``make signoff`` (SIGNOFF OPEN) and ``--release`` (SIGNOFF
       FAIL on the placed cell goal)
     - +0.170 sign-off
     - 0
     - +0.059 sign-off
     - 0 (8 after repair)
     - 0
     - 725,615
   * - r18, map stream fix of release 1.2, whole flow on r17's settings
     - finish, whole sign-off run ``so13``
     - +0.161 sign-off
     - 0
     - +0.042 sign-off
     - 0 (1 after repair)
     - 0
     - 745,417 (51.9%)
   * - release 1.2, r18 rebuilt from a clean checkout of 8c252b8
     - finish, ``make signoff`` (SIGNOFF OPEN) and ``--release`` (SIGNOFF
       FAIL on the placed cell goal)
     - +0.161 sign-off
     - 0
     - +0.042 sign-off
     - 0 (1 after repair)
     - 0
     - 745,417
   * - r19 to r27, fanout trees, clock trees and SRAM clocks on r18's netlist
     - global route; table in ``placement_trees.rst``
     - +0.003 to +0.383 own
     - 0
     - 
     - 0 to 26 after repair
     - 
     - 
   * - r26, r19 to r25's changes kept, SRAM clock pins up 4 levels
     - finish
     - +0.103 own
     - 0
     - 
     - 1 after repair
     - 
     - 747,054
   * - r28, capture on one clock, flow of r26
     - global route
     - -0.060 own
     - -0.331
     - 
     - 0
     - 
     - 
   * - r29, all RTL of 1.3, capture balance by estimate
     - finish
     - +0.089 own
     - 0
     - 
     - 1 after repair
     - 
     - 688,296
   * - r30, all RTL of 1.3, fixed capture leg buffers
     - finish
     - +0.133 own
     - 0
     - 
     - 4 after repair
     - 
     - 700,148
   * - r31 to r33, output port trees kept; control trees held before or after repair, or no own trees
     - global route, stopped (setup -1.19, overflow 36, setup -0.935)
     - -1.190 to +0.406 own
     - 
     - 
     - 0 to 36
     - 
     - 
   * - r34, only the scan_en tree held, whole sign-off run ``so31``
     - finish, SIGNOFF FAIL (record; placed cell goal open)
     - +0.190 sign-off
     - 0
     - +0.052 sign-off
     - 4 after repair
     - 0
     - 697,548 (50.8%)
   * - r35, r34 with the tree buffers joined to the supply at placement
     - finish; own capture check fails (0.173 ns slow without wires, 0.397 ns with them)
     - +0.095 own
     - 0
     - 
     - 
     - 
     - 693,319
   * - r36, capture means measured and balanced, outline from r34's area, whole sign-off run ``so36`` and ``so36ir``
     - finish; so36 SIGNOFF FAIL on ir alone (power.sources of the old die), so36ir PASS
     - +0.168 sign-off
     - 0
     - +0.051 sign-off
     - 4 after repair
     - 0
     - 692,874 (51.8%)
   * - release 1.3 first attempt, r36 rebuilt from a clean checkout of f0cd299
     - finish, ``make signoff`` (SIGNOFF PASS, own chain description failed,
       exit 2) and ``--release`` (SIGNOFF PASS)
     - +0.168 sign-off
     - 0
     - +0.051 sign-off
     - 4 after repair
     - 0
     - 692,874
   * - release 1.3, r36 rebuilt from a clean checkout of 0c58cf5
     - finish, ``make signoff`` (SIGNOFF PASS, own checks pass, exit 0) and
       ``--release`` (SIGNOFF PASS)
     - +0.168 sign-off
     - 0
     - +0.051 sign-off
     - 4 after repair
     - 0
     - 692,874 (51.8%)
   * - r36 at the stress corners, sign-off runs ``so_stress0`` (slack) and
       ``so_stress1`` (timing group)
     - timing group passes at six corners
     - +0.168 sign-off
     - 0
     - +0.037 sign-off at 1.65 V
     - 
     - 
     - 692,874
   * - r37, the short-frame fix in ``census_input``
     - finish; timing group fails ``electrical`` (SRAM clock slew 0.93 ns,
       one ``scan_en`` buffer at 0.38 pF)
     - +0.106 own
     - 0
     - +0.054 own
     - 
     - 
     - 697,782
   * - r38, r37 with strong SRAM clock drivers and the held tree sizes kept,
       sign-off runs ``so38`` and ``so38r`` (``--record``)
     - finish; so38 SIGNOFF FAIL on ``record`` alone (power moved),
       so38r SIGNOFF PASS
     - +0.180 sign-off
     - 0
     - +0.025 sign-off at 1.65 V, +0.035 at 1.32 V
     - 0
     - 0
     - 688,249 (51.7%)
   * - release 1.4, r38 rebuilt from a clean checkout of 6fef279
     - finish, ``make signoff`` with ``--record`` (SIGNOFF PASS, own checks
       pass, exit 0) and ``--release`` (SIGNOFF PASS)
     - +0.180 sign-off
     - 0
     - +0.025 sign-off at 1.65 V
     - 0
     - 0
     - 688,249 (51.7%)
   * - r39, r38 with delay cells at 101 input ports and an ECO balance target
       (``input_hold.rst``)
     - global route, overflow on one gcell edge; detailed routing refused
     - 
     - 
     - 
     - 2 after repair
     - 
     - 
   * - r40, spare clusters (552 spares, 184 ties), revision ties, r39's
       delay cells and balance target; sign-off run ``so40``
     - finish; so40 SIGNOFF PASS (30 passed)
     - +0.128 sign-off
     - 0
     - +0.027 sign-off at 1.65 V
     - 0 (8 after repair)
     - 0
     - 692,740 with spares (51.8%)
   * - r41, r40 with stress-corner scenes in the flow, a third mux and a
       diode in each cluster
     - finish; 38,288 cells with spares, over the goal of 38,000
     - +0.101 own (ECO)
     - 0
     - +0.045 own (ECO)
     - 0 (13 after repair)
     - 0
     - 708,605 with spares (52.2%)
   * - r42, r41 with a density cap on the map channels at global placement
       and hold repair of missed ends only; ``so42q`` (slack and
       electrical)
     - finish; so42q slack and electrical pass
     - +0.179 sign-off
     - 0
     - +0.026 sign-off at 1.32 V, +0.029 at 1.65 V
     - 0 (0 after repair)
     - 0
     - 690,635 with spares (51.8%)
   * - release 1.5, r42 rebuilt from a clean checkout of 23b2070, ``so15``
     - finish, ``make signoff`` with ``--record`` (SIGNOFF PASS, own checks
       pass, hand-off check exit 2 on the spare flops' clock pins, passed
       with a32796d) and ``--release`` (SIGNOFF PASS)
     - +0.179 sign-off
     - 0
     - +0.026 sign-off at 1.32 V, +0.029 at 1.65 V
     - 0
     - 0
     - 690,635 with spares (51.8%)
   * - e1, the frame tag made on release 1.5's database in metal alone
       (``metal_eco.rst``)
     - metal ECO, 154 nets routed
     - +0.071 own
     - 0
     - +0.03 own
     - 
     - 0
     - 690,635 with spares (51.8%)
   * - so16, whole sign-off of e1 with ``--record`` (``make signoff``)
     - SIGNOFF FAIL on ``crossings`` alone (no entry for the spare copies;
       16 of 16 with it, ``so16x``); frozen and every own check pass
     - +0.118 sign-off
     - 0
     - +0.026 sign-off at 1.32 V, +0.029 at 1.65 V
     - 
     - 0
     - 690,635 with spares (51.8%)
   * - so16r, release 1.6 (7ff20ba) from a clean checkout
       (``release.rst``)
     - ``make signoff`` with ``--record`` (SIGNOFF PASS, base bit for bit,
       own checks and the ECO's hand-off, IR and row power pass) and
       ``--release`` (SIGNOFF PASS, 31 checks)
     - +0.118 sign-off
     - 0
     - +0.026 sign-off at 1.32 V, +0.029 at 1.65 V
     - 
     - 0
     - 690,635 with spares (51.8%)

   * - g0, 1.6 RTL at 6.127 ns (``speed_grade_paths.rst``)
     - clock tree
     - -0.023 own
     - -0.898
     - 
     - 
     - 
     - 711,239 with spares
   * - g1, SRAM clock taps on the group roots
     - final
     - -0.341 own
     - -15.646
     - +0.021 own
     - 0
     - 0
     - 722,757 with spares
   * - g1b, taps fed from beside the roots
     - final
     - -0.098 own
     - -1.473
     - +0.021 own
     - 0
     - 0
     - 723,817 with spares
   * - g2a, frame pass cure, spare scan_en taps, die 2516.0 x 1797.1 um
     - final
     - -0.276 own
     - -8.504
     - +0.022 own
     - 0
     - 0
     - 734,335 with spares
   * - g2b, row setup cure (af9af78, ``speed_grade.rst``)
     - final
     - +0.100 own
     - 0
     - +0.025 own
     - 0
     - 0
     - 708,814 with spares
   * - so163a, g2b with the 163.2 MHz configuration
     - whole sign-off (SIGNOFF FAIL: mutants 83.3%, no record row)
     - +0.135 sign-off
     - 0
     - +0.061 at 1.32 V, +0.023 at 1.65 V
     - 
     - 0
     - 708,814 with spares (51.5%)
   * - so163r, g2b with the 163.2 MHz configuration, ``--record``
     - whole sign-off (SIGNOFF OPEN: mutants pending); hand-off of the grade
       4 of 4
     - +0.135 sign-off
     - 0
     - +0.061 at 1.32 V, +0.023 at 1.65 V
     - 
     - 0
     - 708,814 with spares (51.5%)
   * - so136a, g2b with the 136 MHz configuration, ``--record``
     - whole sign-off (SIGNOFF FAIL: mutants 83.3%); own checks, hand-off
       12 of 12, IR, row power 38.21 mW pass
     - +1.360 sign-off
     - 0
     - +0.061 at 1.32 V, +0.023 at 1.65 V
     - 
     - 0
     - 708,814 with spares (51.5%)
   * - g3a, the RTL repairs (f21c5ef, ``rtl_repairs.rst``)
     - global route, stopped
     - -8.229 own (``mbist_en`` synchronizer in group 2 against its
       scan_clk1 budget)
     - -8.2
     - 
     - 0
     - 
     - 
   * - g3b, port registers of ``mbist_en`` held to group 1
     - final
     - -0.240 own (``map_tready`` into the carry of ``taken_count``)
     - -5.078
     - +0.020 own
     - 0
     - 0
     - 708,717 with spares
   * - g3c, kept increments in ``map_stream`` (d59f2dd), built twice
     - final
     - -0.335 own (BIST compare of line bank 6 along the bank 6/7
       channel; routed -0.503)
     - -0.482
     - +0.020 own
     - 0
     - 0
     - 713,516 with spares
   * - g3d, slow nets of missed paths buffered in the ECO stage (4d7552c)
     - final; sign-off slack only
     - +0.055 own, +0.147 sign-off
     - 0
     - +0.014 own, +0.011 sign-off
     - 0
     - 0
     - 713,979 with spares
   * - g3, handshake reset synchronizer (c5f255b), built twice, the same
       DEF
     - final (routed -0.617, ECO +0.111)
     - +0.111 own
     - 0
     - +0.021 own
     - 0
     - 0
     - 711,617 with spares
   * - so163g, g3 with the 163.2 MHz configuration, clean checkout,
       ``--record``
     - whole sign-off (SIGNOFF OPEN: mutants pending, 27 passed)
     - +0.163 sign-off
     - 0
     - +0.059 at 1.32 V, +0.015 at 1.65 V
     - 
     - 0
     - 711,617 with spares (51.5%)
   * - so136g, g3 with the 136 MHz configuration, the same build,
       ``--record``; own checks of ``make signoff``
     - whole sign-off (SIGNOFF OPEN: mutants pending, 27 passed); own checks
       pass but the tie-cell count (701 of 700)
     - +1.386 sign-off
     - 0
     - +0.059 at 1.32 V, +0.015 at 1.65 V
     - 
     - 0
     - 711,617 with spares (51.6%)
   * - g4, ``config_hold`` reset with the handshake (b9fefac), built
       twice, the same DEF
     - final (routed -0.639, ECO +0.037)
     - +0.037 own
     - 0
     - +0.021 own
     - 0
     - 0
     - 718,270 with spares
   * - so163h, g4 with the 163.2 MHz configuration, clean checkout beside
       the locked files, ``--record``
     - whole sign-off (SIGNOFF OPEN: mutants pending, 28 passed)
     - +0.112 sign-off
     - 0
     - +0.071 at 1.32 V, +0.030 at 1.65 V
     - 
     - 0
     - 718,270 with spares (51.7%)
   * - so136h, g4 with the 136 MHz configuration, the same build,
       ``--record``; own checks of ``make signoff``
     - whole sign-off (SIGNOFF OPEN: mutants pending, 28 passed); every own
       check passed, ``make signoff`` exit 0
     - +1.337 sign-off
     - 0
     - +0.071 at 1.32 V, +0.030 at 1.65 V
     - 
     - 0
     - 718,270 with spares (51.7%)
   * - so163i, ``make signoff`` on a clean checkout of 2648966
     - stopped after 40 min: lock failed on ``tests/cases/core_reset/stimulus.hex``,
       regenerated in 5c05fc8 (restored in f9ddcb6); the same final DEF
     - 
     - 
     - 
     - 
     - 
     - 
   * - fn163i, fn136i, g4's build with the three new cases and the model
       corrections (f9ddcb6), clean checkout
     - lock, design, bench, coverage, gatesim, mutants (SIGNOFF PARTIAL: 5
       passed, mutants open at 25 of 30 in each)
     - 
     - 
     - 
     - 
     - 
     - 

Records: ``window.rst`` (r1, r2), ``clock_and_route.rst`` (r3 to r8),
``signoff.rst`` (the whole sign-off on r9), ``outline.rst`` (r10 to r12 and
their sign-off runs), ``cells.rst`` (the cell count of r12 by class),
``ir_workload.rst`` (functional IR of r12 from the workload's activity),
``release.rst`` (releases 1.0 to 1.3), ``recovery.rst`` (the area and power
recovery, r13 to r17), ``stream_cut.rst`` (the map stream fix, r18),
``cell_causes.rst`` (r17 and r18 by cause), ``placement_trees.rst`` (r19 to
r36), ``stress_screen.rst`` (the stress corners, r37 and r38),
``input_hold.rst`` (the input-port hold cells, r36e and r39),
``spare_base.rst`` (the base with spares, r40 to r42), ``metal_eco.rst``
(the frame tag in metal, e1), ``speed_grade_paths.rst`` and
``speed_grade.rst`` (the 163.2 MHz grade, g0 to g2b and their sign-off runs),
``rtl_repairs.rst`` (the six RTL repairs and the layouts g3a to g4),
``row_baselines.rst`` (releases 1.0 and 1.2 rebuilt, their rows with
wires).

Bench runs of release 1.2, each ``signoff run --only`` with its own
``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - on
     - outcome
   * - ``fn13``
     - lock, design, bench, coverage, mutants
     - commit b8d2b22
     - pass: 27 cases in 12 runs, 83 s in all; mutants 28 of 30, control
       19 of 20; lines 99.69%, branches 99.14%
   * - ``gl13``
     - gatesim
     - r18's synthesized and final netlists, commit b8d2b22
     - pass: 24 of 24, each run from three random starts and all ones
   * - ``gl13_r17``
     - gatesim
     - r17's netlists rebuilt bit for bit from the RTL of 813fc95, bench
       of b8d2b22
     - fail, 22 of 24: the ``backpressure`` run fails on both netlists at
       ``second_cut_held`` (the fault of ``stream_cut.rst``)
   * - ``so13``
     - whole sign-off with ``--record``
     - r18, commit b8d2b22
     - SIGNOFF OPEN: 28 passed, the placed cell goal open

RTL freeze: the RTL of commit d4826ba was frozen for release 1.0. r10 to
r12 changed only the floorplan, the flow's parasitics and the sign-off
configuration. From r15 on the RTL has the clock gates of commit 5dead32,
whose reason is the power and cell count of release 1.0. r18 has the correction of
``map_stream`` of commit 88f790f, which ``second_cut_held`` and
``second_cut_stalled`` called for.
