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
   * - timing, slow and fast corner
     - ``road_refiner_slow.lib``, ``road_refiner_fast.lib``
   * - netlist
     - ``road_refiner.v``
   * - parasitics, slow and fast corner
     - ``road_refiner_slow.spef``, ``road_refiner_fast.spef``
   * - constraints of each mode at each corner
     - ``constraints/func_slow.sdc``, ``func_fast.sdc`` and likewise for
       ``shift``, ``capture`` and ``mbist``
   * - scan chains and groups
     - ``road_refiner_scan_chains.csv``
   * - static IR, functional and shift load
     - ``ir_func.rpt``, ``ir_shift.rpt``

Each timing view is written in a session with its own corner alone, so the
fast view carries the fast clock-to-output times. The views carry no input
drive: the SoC's own drivers are timed in front of the ports. The SPEF files
hold the same extraction with its capacitance scaled by 1.12 (slow) and 0.88
(fast), as the block was signed off.

The constraints are written by the timer from the signed-off constraints on
the routed database, with the clocks propagated, one file per mode and
corner. They source nothing and read with the netlist, Liberty and SPEF of
their corner, which ``make handoff`` checks in a fresh timer session for
every file. Each port delay is a plain number that already includes the
clock's arrival at the block's registers at that corner (``core_clk`` 2.10
to 2.32 ns slow, 0.84 to 0.93 ns fast), so each file must be timed at its
own corner with the block's clocks propagated. Output paths time up to
0.13 ns tighter than at sign-off, because the clock path that they share
with the block's registers no longer earns them credit.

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
  chains hold 364 to 373 flops; the order of each is in the chain file.
- Memory BIST is started by ``mbist_en`` and reports on ``mbist_done`` and
  ``mbist_fail``, as ``doc/interface.rst`` describes.
