Testbench at the 163.2 MHz grade (b163)
=======================================

The 163.2 MHz grade runs ``core_clk`` at 6.127 ns with the ports, register
map and pixel timing of the 136 MHz grade. The testbench takes the core
period from ``+period_ns``. ``ring_clk`` keeps its 40 ns period and its first
rising edge at 11.13 ns (``RING_PHASE``), and both are fixed in the bench.
``design_163.json`` is the design file of the grade. It differs from
``design.json`` in the core clock (6.127 ns), in ``+period_ns=6.127`` on
every bench run and in the bench's time scale (1ns/100fs).

Edge clash
----------

Core edge n is placed at 6.127 x (n - 0.5) ns and ring edge k at
11.13 + 40 x (k - 1) ns. At 7.352 ns every core edge is a whole picosecond
(7352n - 3676 ps), and it can never meet a ring edge, because
7352n - 40000k is a multiple of 8 and 14,806 is not. At 6.127 ns every core
edge falls exactly halfway between two picoseconds (6127n - 3063.5 ps). With
the bench's 1 ps precision each edge is then a tie, which the rounding error
of the bench's real arithmetic settles either way. Core edges with
n = 159 and n = 2222 (modulo 40,000) lie half a picosecond from a ring edge
and meet it when rounded towards it. That gives two chances every 245 us,
the first being core edge 159 and ring edge 25 at 971.130 ns.

We counted the meetings of the bench's own clocks with a probe module
that instantiates the bench and compares the times of their rising edges.
The probe is not part of the project. On the longest run
(``backpressure,second_cut,second_cut_held,second_cut_stalled``, which ends
at 7,899,619 ns) it saw 30 meetings at 1 ps. Core edge 159 landed at
971.129 ns, a picosecond ahead of ring edge 25. The first meeting was core
edge 42222 with ring edge 6468 at 258,691.130 ns, and from core edge 360159
on every edge of the n = 159 class met its ring edge.

None of the 30 changed a result. Every log of b163a is identical, line for
line, to the log of b163c, where the edges are apart. In zero delay both
sides of the crossing then take the values from before the common edge,
but that is the scheduler's choice and not a property of the design, so
the grade keeps the edges apart.

How the grade keeps them apart
------------------------------

``design_163.json`` gives the bench the time scale 1ns/100fs. At 100 fs
every core edge is exact, an odd multiple of 0.5 ps, while every ring edge
stays on a whole picosecond, so no edge is a tie and none can meet. The
bench's drive points are exact too (0.6127 and 1.2254 ns after a core
edge, 18 ns after a ring edge), and none lands on an edge of the other
clock.

Note that the bench declares ``timeunit 1ns`` and ``timeprecision 1ps`` itself.
Under the language standard that sets the precision of its delays,
whatever default the design file gives. The two simulators behave
differently here:

* Sign-off's bench simulator (Verilator) takes the design file's time scale
  as the default for the files that set none, which are the RTL files, and
  rounds every delay to the finest precision in the design. The bench's
  edges then move to 100 fs. A probe of the bench's two clock loops over
  7,899,619 ns gave 30 meetings with 1ns/1ps and none with 1ns/100fs.
* The project's simulator follows the standard. With 1ns/100fs as the
  default (b163b) the bench kept its 1 ps delays, and the RTL took 1ns/10ps
  from the kit's cell models that come first in the file list, so the
  default reached no module. b163b ended on the same picosecond as b163a,
  and its probe saw the same 30 meetings. Only with 1ns/100fs forced on
  every module (b163c) were the edges placed at 100 fs. The grade's bench
  runs in the project's simulator therefore need the time scale of
  ``tools/four_state.mk`` forced to 1ns/100fs. That file is not changed
  here.

The kit's SRAM cores set no time scale and hold no delays. The cell models
set 1ns/10ps, and their delays are in specify blocks that the runs leave
out. Forcing 100 fs on them therefore changes nothing in zero delay.

Cases
-----

Every plusarg group of ``design.json`` ran as one run, and the four
frame-tag cases ran on ``tb/frame_tag_tb.sv``, whose clock code is the same
as the locked bench's. The simulator ran with seed 1 and one thread a run,
three runs at a time.

* b163r: 7.352 ns at 1 ps, the reference
* b163a: 6.127 ns at 1 ps
* b163b: 6.127 ns with 1ns/100fs as the default time scale
* b163c: 6.127 ns with 1ns/100fs forced on every module

Every run of all four passed, with exit 0 and ``BENCH PASS`` as its last
line. The figures of b163a, b163b and b163c equal those of b163r, so they
are given once. The latency is 18 cycles in every run.

.. list-table::
   :header-rows: 1

   * - run
     - b163a
     - b163c
     - cycles per pixel
     - frame pass cycles
     - core cycles, b163r
     - core cycles, b163a
   * - ``workload``
     - pass
     - pass
     - 1.994
     - 122,943
     - 529,185
     - 529,301
   * - ``core_reset,reset_in_pass``
     - pass
     - pass
     - 
     - 122,943
     - 508,792
     - 508,932
   * - ``ring_reset,test_mode,scan_exit``
     - pass
     - pass
     - 
     - 122,943
     - 653,798
     - 654,536
   * - ``protocol,setup_pending,pixel_burst``
     - pass
     - pass
     - 
     - 122,943
     - 404,489
     - 404,665
   * - ``frame_length,short_frame_setup,short_frame_row0``
     - pass
     - pass
     - 
     - 123,143
     - 769,073
     - 769,286
   * - ``backpressure,second_cut,second_cut_held,second_cut_stalled``
     - pass
     - pass
     - 
     - 
     - 1,289,175
     - 1,289,313
   * - ``ego_motion,map_fields``
     - pass
     - pass
     - 
     - 122,943
     - 685,408
     - 685,617
   * - ``map_edges,map_saturation``
     - pass
     - pass
     - 
     - 122,943
     - 622,294
     - 622,478
   * - ``mbist,mbist_fault,bist_in_pass,mbist_abort``
     - pass
     - pass
     - 
     - 122,943
     - 878,710
     - 878,921
   * - ``penalty,window_far_edge``
     - pass
     - pass
     - 
     - 122,943
     - 405,716
     - 405,864
   * - ``roi_row0,revision,frame_tag_wrap``
     - pass
     - pass
     - 
     - 122,943
     - 610,934
     - 611,116
   * - ``random``
     - pass
     - pass
     - 
     - 
     - 324,452
     - 324,554
   * - ``frame_tag_on``
     - pass
     - pass
     - 
     - 122,943
     - 321,905
     - 321,996
   * - ``frame_tag_skipped``
     - pass
     - pass
     - 
     - 122,943
     - 333,231
     - 333,269
   * - ``frame_tag_cut``
     - pass
     - pass
     - 
     - 
     - 334,076
     - 334,117
   * - ``frame_tag_midpacket``
     - pass
     - pass
     - 
     - 
     - 333,924
     - 333,968

No case failed at 6.127 ns. A ring cycle is now 6.53 core cycles instead
of 5.44. The ring transfers, ring resets and settling waits therefore take
more core cycles, and so do the 40 ns scan periods of test mode. This is
why every run is 38 to 738 cycles longer. Latency, cycles per pixel and
frame pass are counted on ``core_clk`` alone and do not move.

Edge checker
------------

``scripts/clock_edges.py`` lists the core and ring rising edges that the
bench places on the same instant at a given precision, counting a tie as
landing on either side. It exits 1 if any meet. It also lists the drive
points of either clock that land on an edge of the other. Those do not fail
the check, because every input is sampled by its own clock. The spans are
the end of the longest run at each period, from b163a and b163r.

.. list-table::
   :header-rows: 1

   * - core period
     - precision
     - span (ns)
     - rising edges that meet
     - drive points on the other clock
     - exit
   * - 6.127 ns
     - 1 ps
     - 7,899,619
     - 66
     - 160
     - 1
   * - 7.352 ns
     - 1 ps
     - 9,478,013
     - 0
     - 257
     - 0
   * - 6.127 ns
     - 100 fs
     - 7,899,619
     - 0
     - 0
     - 0

The 30 meetings seen in b163a's probe are all among the 66 that the
checker lists. The failing run printed::

   clash: core edge 159 and ring edge 25 at 971.1300 ns
   clash: core edge 2222 and ring edge 341 at 13611.1300 ns
   ...
   FAIL 66 core and ring rising edges meet

and the run at 100 fs::

   drive: core map_tready at 0.1 of the period, 0 on a ring edge
   drive: core commands at 0.2 of the period, 0 on a ring edge
   drive: ring inputs at 0.45 of the period, 0 on a core edge
   PASS no core and ring rising edges meet

The commands were::

   python3 scripts/clock_edges.py --core-period 6.127 --precision 1ps --span 7899619
   python3 scripts/clock_edges.py --core-period 7.352 --precision 1ps --span 9478013
   python3 scripts/clock_edges.py --core-period 6.127 --precision 1ns/100fs --span 7899619

Not checked
-----------

* Sign-off was not run on ``design_163.json``, because the grade has no
  sign-off configuration yet. The claim that its bench simulator moves the
  bench's edges to 100 fs rests on the probe of the clock loops, and not on
  a run of the bench in that simulator. The time of the twelve runs in
  that simulator, which must stay under 40 seconds together, was not
  measured either.
* The runs were made on the RTL alone, with neither the gate-level runs
  nor the faulty copies of ``make check-bench-bad`` at 6.127 ns.
* The checker does not list the falling edges of ``core_clk``, where the
  bench reads the core outputs. At 6.127 ns they are whole picoseconds
  (6127n ps) and can meet ring edges at either precision. No core output
  depends on a ring edge.
