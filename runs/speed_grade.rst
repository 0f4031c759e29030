Layout g2b at 163.2 MHz and 136 MHz
===================================

``g2b`` is the layout of commit af9af78 and later (the RTL with the frame pass and
row setup cures, the fed SRAM clock taps, the spare clusters' scan_en taps), built
by ``make finish`` at 6.127 ns. Two builds of it, one in a second checkout and one
in the project's own build folder, gave the same final DEF (sha256 781b8954...). The
layout picture is ``runs/layout_g2b.png``, and the cells, SRAMs, spare clusters and
keep-out without wires or grid are ``runs/floorplan_g2b.png``.

Sign-off at 163.2 MHz
---------------------

Run ``so163a``: ``signoff run signoff/road_refiner_163.toml`` on g2b, from a checkout
of commit aebd3e7 (the grade's configuration with the new supply taps).
It ended in SIGNOFF FAIL with 28 checks passed and two failed: ``mutants`` (83.3%, 25
of 30, under the command's bar of 85%) and ``record`` (no row yet for the grade in
``runs/signoff.csv``). Every timing, electrical, layout and function check passed:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ns)
     - hold (ns)
   * - func, mbist, slow
     - +0.135 (``u_map_warp.slot_cycle[3]`` to ``u_prior_bank2.u_macro/A_MEN``)
     - +0.228
   * - func, mbist, fast
     - +1.410
     - +0.061
   * - shift, slow / fast
     - +2.549 / +6.272
     - +0.228 / +0.061
   * - capture, slow / fast
     - +4.435 / +6.859
     - +0.228 / +0.061
   * - shift and capture, 1.35 V slow
     - +4.817 / +5.829
     - +0.127
   * - shift and capture, 1.65 V fast
     - +6.994 / +7.246
     - +0.023 (``u_census_line_buffer.write_enable[2]`` to ``u_line_bank4.b_dout[30]``)

Goals of the run: 1.994 cycles a pixel, latency 18 cycles, frame pass 122,943
cycles, die 4,521,500 um2 (2516.0 x 1797.1 um), 38,261 placed cells against 39,074
(37,187 standard cells and the 1,074 spare cells), power 11.59 mW on the workload at
6.127 ns, setup +0.135 ns, hold +0.023 ns. Static IR 0.08% with ideal supplies.
Coverage 99.671% of lines and 99.157% of branches by the design's own testbench, under the targets of 99.72% and 99.22%: the row setup's new case defaults (lines 185 and 284) are never reached.

The two new mutant survivors come from the cures: 3 (``select_stream`` stuck at 1
in the stream's share of ``accumulator_shifted``) and 30 (the ``start`` branch of
map_stream's early operand decodes). Their analysis is in ``runs/mutants.rst``.

Sign-off at 136 MHz
-------------------

Run ``so136a``: ``signoff run signoff/road_refiner.toml --record`` on the same
build in the project's folder (commit 483b214). SIGNOFF FAIL with 28 checks
passed, on ``mutants`` alone (the same draw, 25 of 30). It renewed the row
``road_refiner`` of ``runs/signoff.csv``. Setup is +1.360 ns in func and mbist at the slow corner
(the same path as at 163.2 MHz, 1.225 ns later), and hold, shift, capture and the
stress corners are as at 163.2 MHz. Power on the workload is 9.75 mW.
``signoff/pending`` lists the mutant check since; a run that reads it ends in
SIGNOFF OPEN where mutants alone fail.

``make handoff`` on this run passed: the 12 written constraint files are within
0.008 ps of sign-off's port slacks, IR func 0.92% and shift 0.34% at 1.25 times
the load, and ``make check-row-power`` gives 38.21 mW over the full-rate row,
25.8% under 51.51 mW (limit 43.78 mW; release 1.6: 37.96 mW).

Own checks
----------

On the same build, ``make -k checks check-stress-set check-quiescent
check-layout-metrics check-capture-clocking cell-count cell-causes check-spares
check-bench`` with ``CHECK_NETLIST=build/flow/final.v METRICS_STAGE=final`` passed
every check: scan shift through 16 chains, four-state, BIST on 16 macros, the
stress set and quiescent runs, utilization 51.5% (target 52%), hold cells 1.26% of
cell area, shift skew at most 0.232 ns, capture spread 0.026 ns (slow) and 0.046 ns
(fast), the scan clock selects 1.581 ns after ``scan_en``, the SRAM leads (0.45 to
0.94 ns slow, 0.19 to 0.43 ns fast), 37,187 cells, 51 spare clusters with their
scan_en taps, and the bench cases.

``make check-ir-163`` ran the workload on the final netlist at 6.127 ns and the
static IR of the functional load on ``func_163.sdc``: VDD 1.11% and VSS 0.95% at
1.25 times the heavier load (the estimate), limit 2%. The full-rate row takes
45.73 mW at 163.2 MHz, which the row target (at most 43.78 mW) does not judge at
this rate.

Run ``so163r``: the same configuration with ``--record``, on the project's own
build (commit 88d5fb2, with ``signoff/pending``), gave SIGNOFF OPEN: 28 checks
passed, the mutant check open (25 of 30), ``record`` not applicable as it wrote the
grade's row of ``runs/signoff.csv``. Its figures equal so163a's. The verdict lines
of both runs are in ``runs/speed_grade_excerpt.txt``.

``make handoff-163`` on the run ``so163r`` wrote the func and mbist
constraints of the grade at both corners and passed 4 of 4: every port slack
within 0.004 ps of sign-off's, setup +0.135 ns and hold +0.061 ns, the inputs
keeping +0.299 ns at the slow corner.

On the same final database ``make check-layout-metrics-bad`` rejected its faulty
layout, the SRAM of ``u_line_bank0`` clocked from a read register's leaf failing
at a lead of -0.240 ns, and ``make check-spares-bad`` rejected 18 of 18 faults,
the four on the scan_en taps among them.
