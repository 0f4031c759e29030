Integration notes
=================

The refiner is handed to chip integration as one hard block. These notes give
what the SoC's floorplan, supply, timing and test need from it. The figures
come from the signed-off routed database of run r12.

Views
-----

``make handoff`` writes the views to ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``road_refiner.gds``
   * - routed database, and the same as DEF
     - ``road_refiner.odb``, ``road_refiner.def``
   * - abstract
     - ``road_refiner.lef``
   * - timing, one file per corner
     - ``road_refiner_slow.lib``, ``road_refiner_fast.lib``,
       ``road_refiner_stress_slow.lib``, ``road_refiner_stress_fast.lib``
   * - netlist
     - ``road_refiner.v``
   * - parasitics, one file per corner
     - ``road_refiner_slow.spef``, ``road_refiner_fast.spef``,
       ``road_refiner_stress_slow.spef``, ``road_refiner_stress_fast.spef``
   * - constraints, one file per mode and corner
     - ``constraints/func_slow.sdc``, ``func_fast.sdc`` and likewise for
       ``shift``, ``capture`` and ``mbist``, and ``shift_stress_slow.sdc``,
       ``shift_stress_fast.sdc``, ``capture_stress_slow.sdc`` and
       ``capture_stress_fast.sdc``
   * - scan chains and groups
     - ``road_refiner_scan_chains.csv``
   * - static IR, functional and shift load, and shift at the stress supply
     - ``ir_func.rpt``, ``ir_shift.rpt``, ``ir_stress.rpt`` (1.50 V),
       ``ir_stress_fast.rpt`` (1.65 V)

The corners are those of sign-off. The two stress corners belong to the
raised-supply screen (``doc/stress_screen.rst``), which runs shift and
capture alone, so only those two modes have constraints there.

.. list-table::
   :header-rows: 1

   * - corner
     - sign-off corner
     - SRAM views
     - parasitics
   * - ``slow``
     - slow_1p08V_125C
     - slow, 1.08 V
     - ``road_refiner_slow.spef``
   * - ``fast``
     - fast_1p32V_m40C
     - fast, 1.32 V
     - ``road_refiner_fast.spef``
   * - ``stress_slow``
     - slow_1p35V_125C
     - slow, 1.08 V
     - ``road_refiner_stress_slow.spef``
   * - ``stress_fast``
     - fast_1p65V_m40C
     - fast, 1.32 V
     - ``road_refiner_stress_fast.spef``

Each timing view is written in a session with its own corner alone, so the
fast view carries the fast clock-to-output times. The slow and fast views
model the functional mode, and the stress views model shift, in which the
screen spends its time. The views carry no input drive, since the SoC's own
drivers are timed in front of the ports.

The SPEF files are sign-off's own extraction of each corner, copied from the
``parasitics`` folder of the sign-off run, beside its ``timing`` folder
(``SIGNOFF_TIMING``). Sign-off scales the capacitance of the kit's nominal
rules by 1.12 at the slow corners and 0.88 at the fast ones. The files of the
stress corners are those of their role under other names, and in run so38
they were the same byte for byte. The timing views and the constraints of a
corner are both made on its file, and ``make handoff`` stops when sign-off's
parasitics are missing.

The constraints are written by sta from the block's constraints of each
mode, on the routed netlist and sign-off's SPEF with the clocks propagated,
one file per mode and corner. They source nothing and are meant for timing
the block flat, from the netlist and the SPEF of their corner with the
clocks propagated. They also read on the Liberty views, with the kit's cell
library loaded for the port drivers, but those views model only the
functional mode (slow and fast) and shift (stress corners), and the lines
that name cells inside the block find nothing there. These are the scan
clock muxes in capture and the SRAMs at ``stress_fast``.

Each port delay is a plain number, the budget plus the clock's arrival at
the register that sign-off's constraints took as the reference for that
clock, mode and corner. The arrival is the late one for a ``-max`` delay and
the early one for a ``-min`` delay, as sign-off's timer takes it, so each
file must be timed at its own corner. In ``func`` at the slow corner of
r38, for example, the ``core_clk`` budgets include 2.276 ns (early) and
2.529 ns (late).

``make check-handoff-constraints`` reads each file back in a fresh sta
session on the hand-off netlist, Liberty and SPEF. A file fails when it
sources anything, names a sign-off proc or has a name that matches nothing,
when it or the SPEF reads with a warning, or when it leaves an endpoint
unconstrained. The worst setup and hold slack of every port must then be
within 1 ps (``HANDOFF_SLACK_TOLERANCE``) of what sign-off's constraints of
that mode and corner give, as sign-off read them (``effective.sdc`` under
``SIGNOFF_TIMING``). These are timed in a session of their own on the
hand-off netlist and sign-off's SPEF of the corner, read from sign-off's
``parasitics`` folder. The check fails when sign-off's constraints, SPEF or
report are missing. Both sides are timed by one timer on the same parasitics,
so only rounding separates them. The delays are written to 1e-6 ns and the
timer holds times in single precision, and on r38 no port differed by more
than 0.008 ps.

``make check-handoff-constraints-bad`` shows the check failing on faulty
files and folders. Among them are the files of release 1.3, which took the
wrong side of the reference register's arrival and are up to 0.50 ns off on
r38, and a hand-off folder with the flow's extraction in place of sign-off's,
which is up to 69 ps off in ``func`` at the slow corner of r38. A reference
register other than sign-off's moved port slacks by up to 10 ps on r36.

The table gives the worst port slack of each mode and corner from the
hand-off files and from sign-off's own report, on layout r38 and sign-off
run so38, in ns. The hand-off figures come from the check's sta sessions on
the hand-off netlist, SPEF and constraints. The last column is the largest
difference at any one port between the two.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
     - largest port difference (ps)
   * - func, mbist
     - slow
     - 0.210
     - 0.210
     - 0.469
     - 0.469
     - 0.002
   * - func, mbist
     - fast
     - 2.153
     - 2.153
     - 0.160
     - 0.160
     - 0.002
   * - shift
     - slow
     - 17.516
     - 17.516
     - 0.432
     - 0.432
     - 0.015
   * - shift
     - fast
     - 20.857
     - 20.857
     - 0.152
     - 0.152
     - 0.008
   * - shift
     - stress_slow
     - 19.445
     - 19.445
     - 0.271
     - 0.271
     - 0.011
   * - shift
     - stress_fast
     - 21.432
     - 21.432
     - 0.087
     - 0.087
     - 0.013
   * - capture
     - slow
     - 1.490
     - 1.490
     - 0.471
     - 0.471
     - 0.004
   * - capture
     - fast
     - 5.015
     - 5.015
     - 0.147
     - 0.147
     - 0.005
   * - capture
     - stress_slow
     - 3.612
     - 3.612
     - 0.293
     - 0.293
     - 0.002
   * - capture
     - stress_fast
     - 5.688
     - 5.688
     - 0.091
     - 0.091
     - 0.005

Sign-off's report (``sta.tsv`` in the folder of each mode and corner) holds
the worst setup and hold slack of every endpoint with the start of that
path. ``setup.rpt`` and ``hold.rpt`` show only the five worst paths of each
group. An output's figure is its own. An input is listed only where it
starts an endpoint's worst path, and that endpoint's slack can be far above
the input's own worst (1.87 ns above it for ``ring_in_data[11]`` in ``func``
at the slow corner). The check therefore compares each input at the endpoint
of its lowest listed figure, and every port of r38 is listed. It logs the
largest difference in its PASS line and judges nothing by it. The worst
setup slack of capture at the slow corner is the recovery check of
``core_rst_n``.

Outline and pins
----------------

- The block is 2501.0 x 1786.4 um (4.468 mm2), placed unturned. Releases
  1.1 and 1.2 were 2527.5 x 1805.3 um, release 1.0 2540 x 1814.3 um.
- The keep-out for the SoC's temperature sensor and process monitor is
  x 670.3 to 830.3, y 1456.4 to 1616.4 um. It holds nothing below
  TopMetal2.
- Census inputs are on the west edge and results on the east edge, on
  Metal3. Map stream, register ring, clocks and resets are on the south edge,
  and scan, test and BIST ports on the north edge, on Metal4.
- Signals use Metal1 to Metal5 inside the block. TopMetal1 and TopMetal2
  carry the block's supply grid over the whole core, and only TopMetal2
  crosses the keep-out.

Supply
------

- VDD and VSS each have six taps on TopMetal2, 10 um square, at 1/6, 1/2 and
  5/6 of the north and south edges: VDD at x 411.26, 1253.75 and
  2096.24 um, VSS at x 431.26, 1273.75 and 2116.24 um. They are the block's
  only feeds.
- At the typical corner the block draws 10.9 mW on the bench's workload,
  whose pixels fill 3.9% of the cycles (sign-off, run r17), and 33.9 mW
  over a row at the full pixel rate, 16.1 mW of it in the SRAMs. A frame at
  1920 x 1200 and 25 frames/s keeps the pipeline busy in about 85% of the
  cycles, so the SoC should budget near the row figure.
- The block's own static drop is 0.06% at the functional load (sign-off,
  run r17). At 1.25 times the load our own script gives 0.65% for the
  functional estimate (inputs toggling on 0.1 of the cycles), 0.30% for the
  workload's activity over one row at the full pixel rate, simulated on the
  final netlist, and 0.27% for shift with every flop toggling
  (``ir_func.rpt``, ``ir_shift.rpt``). The estimate is the heavier functional load, so it is
  the one judged. The SoC's grid drop to the taps adds to it, and the two
  together must stay
  within the 2% of the specification.

Timing
------

- Every port is specified with a sg13g2_buf_4 driver and a load of 10 fF. The
  functional budgets are 3.3 ns for the census inputs, 2.9 ns for the results,
  3.7 ns each way for the map stream and 20 ns for the register ring. In
  shift every port has 16 ns of its group's shift clock, and in capture
  16 ns of ``scan_clk0``.
- Clock insertion delay at the slow corner is 2.10 ns for ``core_clk`` and
  1.36 ns for ``ring_clk``, and 0.90 and 0.60 ns at the fast corner. The
  shift clocks reach their groups in 1.43 to 2.09 ns at the slow corner
  (mean arrivals of run r17, before the scan clock muxes of groups 1 to 3,
  which add to them until a new layout gives the figures). Most registers sit behind one of 95 clock
  gates, which the tree balances against the free branches.
- The port budgets count from the mean arrival of the clock at the block's
  registers, so the SoC must balance its clock to that insertion delay. The
  Liberty views give the constraints at the clock pin instead, which is why
  the census inputs there need about 1.3 ns of hold at the slow corner.
- The SoC's test clock routing has no skew requirement between the scan
  clock pins. The capture constraints of the hand-off have one clock, on
  ``scan_clk0``.
- ``ring_clk`` is asynchronous to ``core_clk``. ``census_*``, ``result_*``
  and ``map_*`` are synchronous to ``core_clk``.

Test
----

- ``test_mode`` selects the test clocks at each group's root mux and at the
  ``ring_clk`` mux, bypasses both reset synchronizers and deselects every
  SRAM.
- With ``scan_en`` high, chain c shifts on ``scan_clk`` c/4, and the four
  shift clocks rise 10 ns apart. With ``scan_en`` low, every group and the
  ring capture on ``scan_clk0``. The tester may pulse ``scan_clk1`` .. ``3``
  in capture or hold them low.
- ``scan_en`` changes only while all four scan clocks are low, at least
  5 ns after the last falling edge and at least 10 ns before the next
  rising edge. This holds at the entry to test mode and at the exit too.
  While the chains shift, two clocks are always high, so the clocks stop
  around each switch, with all four low for at least 15 ns.
- Test mode is left through both resets: with the scan clocks stopped low,
  ``core_rst_n`` and ``ring_rst_n`` go low before ``test_mode`` and
  ``scan_en`` fall, and stay low for at least 4 ``ring_clk`` and 16
  ``core_clk`` cycles after. The block then starts as after power-up and
  its registers must be written again.
- Chain c runs from ``scan_in[c]`` to ``scan_out[c]`` in group c/4. The
  chains hold 369 or 370 flops on r38; the order of each is in the chain
  file.
- Memory BIST is started by ``mbist_en`` and reports on ``mbist_done`` and
  ``mbist_fail``, as ``doc/interface.rst`` describes.

Stress screen
-------------

Wafer sort stresses the block at a raised supply through scan and then
measures its quiescent current at the nominal supply. The plan and its
reasons are in ``doc/stress_screen.rst``. The screen uses only the test
pins and the supply:

.. list-table::
   :header-rows: 1

   * - pin
     - level during the screen
   * - ``test_mode``
     - high from the end of BIST to the end of the screen
   * - ``scan_en``
     - high to shift, low for each capture, high in the quiescent states
   * - ``scan_clk0`` .. ``scan_clk3``
     - 40 ns period, rising edges 10 ns apart in shift; ``scan_clk0``
       alone in capture; parked high or low in the held states
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - the loads and responses of the 16 chains
   * - ``core_rst_n``, ``ring_rst_n``
     - pulsed low at entry to test mode, held low in one held state
   * - ``mbist_en``
     - high for BIST, then low
   * - ``core_clk``, ``ring_clk``
     - running for BIST, then low
   * - functional inputs
     - all zeros and all ones from one load to the next, low in the
       quiescent states

The steps, in order:

#. Nominal supply, 1.20 V. Memory BIST on all 16 macros (``mbist_en`` high
   until ``mbist_done``, 10,254 ``core_clk`` cycles in simulation of r37's
   netlist). BIST leaves every SRAM's read data known.
#. Test mode entry: ``mbist_en`` low, ``core_clk`` and ``ring_clk`` low,
   ``test_mode`` high, both resets pulsed low, ``scan_en`` high.
#. IDDQ before the stress, at 1.20 V, in both quiescent states: the chains
   loaded with all zeros, and with all ones except the three state flops of
   the BIST controller (``u_mbist_controller.state``), which take 000; then
   every clock low.
#. Supply raised to 1.50 V, held within 2% (1.47 to 1.53 V).
#. The stress set: six fixed loads (all zeros, all ones, 0101, 1010, 0011,
   1100 along every chain) and 24 loads from a 32-bit LFSR per chain, each
   shifted in, held with the scan clocks high, captured on ``scan_clk0``,
   and held with every clock low, then one hold with both resets low. Each
   held state lasts the test program's stress time.
#. Supply back to 1.20 V, and IDDQ after the stress in the same two states.
   A die fails when either state's current rose by more than the test
   program's limit.

The figures of the final layout, r38:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - hold in shift and capture at 1.65 V, -40 C
     - +0.025 ns (``line_b_addr[27]`` to ``u_line_bank4.a_dout[16]``, scan
       input)
     - sign-off run so38
   * - setup in shift and capture at 1.35 V, 125 C
     - +4.17 ns shift, +5.11 ns capture; recovery of ``core_rst_n`` in
       capture +3.61 ns
     - sign-off run so38
   * - static IR in shift, every flop toggling, 1.25 times the load
     - 0.41% VDD, 0.33% VSS of 1.50 V (typical view); 0.41% and 0.34% of
       1.65 V (fast view); limit 2%
     - ``make check-ir-stress``
   * - input pins driven to both levels
     - 90,140 of 94,360 (95.53%); 4,220 left out: 2,674 on tie cells, 1,099
       on the SRAM side, 122 constant in test mode, 1 clock-gate enable,
       324 other
     - ``make check-stress-set``
   * - input pins at both levels in held states
     - 87,376 (92.60%)
     - ``make check-stress-set``
   * - input pins stressed at both levels (held, and the cell's output
       follows the pin)
     - 77,703 (82.35%); at 0 alone 87.66%, at 1 alone 92.80%
     - ``make check-stress-set``
   * - leakage in the quiescent states, typical 1.20 V, 25 C
     - 11.869 uW (9.89 uA) with all zeros loaded, 12.148 uW (10.12 uA)
       with all ones; the SRAMs take 2.860 uW of each
     - ``make check-quiescent``

The SRAM pins reach both levels in 2,328 of 4,720 cases, since the macros
are deselected in test mode. The leakage is the Liberty's figure at 25 C;
the current at the wafer-sort temperature will be higher.

Metal revision
--------------

Release 1.6 is a change of release 1.5's metal alone: the frame tag
(``CONTROL`` bit 2) and ``REVISION`` = 1 are made from spare cells and one
revision tie, and no instance of 1.5 is added, moved, resized or removed. The
masks of the layers below Metal1, and Metal1 itself, are release 1.5's. The
XOR of the two GDS (``make check-base-layers`` with
``BASE_LAYERS_FLAGS=--metal-report``, run ``e1``, ``runs/metal_eco.rst``) gives:

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.6
   * - NWell, Activ, GatPoly, pSD, Cont, DigiBnd, SRAM, Recog.diode
     - release 1.5's, no XOR polygon
   * - Metal1
     - release 1.5's, no XOR polygon
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - new: 212, 818, 995, 563, 293, 218, 186 and 89 XOR polygons
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - release 1.5's, no XOR polygon

The block's outline, pins and supply grid are those of 1.5, so its
abstract (LEF) and its place in the SoC floorplan do not change. Its timing
views and constraints were not written again for 1.6: the hand-off above is
release 1.5's. The new flip-flops of the frame tag keep their scan pins on
their tie cells and are on no chain (``doc/spare_cells.rst``); the chain description of 1.5 holds.
