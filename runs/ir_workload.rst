Functional IR from the workload on r12
======================================

Our own functional IR figure used to rest on an estimate alone: the inputs
toggle on 0.1 of the ``core_clk`` cycles and the timer propagates that
through the logic. The requirements make the sustained workload the source
of the activity for power, so ``make workload-activity`` now simulates the
bench's ``workload`` case on the final netlist of r12 (kit cell models,
zero delay) and writes the activity of a window, and ``check-ir`` on the
final stage reports both figures and judges each rail on the heavier.

Is the workload sustained?
--------------------------

Within a row it is: 192 pixels come in 384 cycles, one every second cycle.
Between rows it is not. The case gives each line 600 idle cycles (684
after the row that carries the commit), and each frame is followed by
158,400 cycles of blanking in which the map pass runs. From
``build/activity/final/window.txt``:

.. list-table::
   :header-rows: 1

   * - span
     - pixels a cycle
     - share of the full rate
   * - one row
     - 0.500
     - 100%
   * - one line period (982 cycles)
     - 0.196
     - 39%
   * - all rows of frame 2 (17,179 cycles)
     - 0.201
     - 40%
   * - frame start to frame start (175,560 cycles)
     - 0.020
     - 3.9%

Sustained full-region traffic is one pixel every second cycle in every
cycle of the region, which a row of the workload gives and its line gaps
do not. The window is therefore row 9 of frame 2, the row in which the
bench measures its throughput, from its first pixel to the result of its
last: edges 185,988 to 186,388, 401 cycles, 192 pixels (96% of the full
rate). A case with the whole 1920-column frame and short line blanking
would keep a whole frame busy. It was not added, because a full-rate row
already holds every unit busy in the same way.

Results
-------

``build/metrics/ir_func.rpt`` and ``ir_shift.rpt`` on the final DEF of
r12, typical corner, at 1.25 times each load (limit 2% of 1.20 V):

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - VDD
     - VSS
   * - functional estimate (judged, the heavier)
     - 77.42
     - 0.66%
     - 0.65%
   * - functional workload, row 9 of frame 2
     - 45.89
     - 0.43%
     - 0.45%
   * - functional workload, all rows of frame 2 (``WORKLOAD_ROW=``, once)
     - 28.80
     - 0.31%
     - 0.34%
   * - shift, every flop toggling
     - 32.04
     - 0.25%
     - 0.24%

The workload file annotates 98.0% of the pins (154,930 of 158,069). The
timer keeps no activity on the 3,106 pins of the SRAM read-data nets and
the buffers behind them, whatever a file sets there, so those are left
out. An estimate from their loads puts them under 0.2 mW. The estimate was 0.63%
before: its cap of one toggle a cycle was meant for data nets, but the
pin property that told clock nets apart is false on the clock tree's
buffers, so about 670 tree outputs were held to half their toggles. The
timer's own clock-network test now decides, and the estimate rose to
77.42 mW and 0.66%.

The workload simulation takes about 35 s to find the window and 60 s to
write it, on four threads. ``check-ir-bad`` shows the check failing on an
empty activity file and on one written for the bench's scope instead of
the design's.
