Area and power recovery, r13 to r17
===================================

Release 1.0 (r12) placed 45,744 standard cells against the 32,526 that
synthesis gave, and drew 29.9 mW on the bench's workload, of which 28 mW
went to the clock network and the registers. We read the cell count by
class, the nets behind the repair and hold buffers and the power by
instance before changing anything, and judged each change at placement or
global route. The figures below are from the flow's own reports unless a
row names the sign-off run.

Causes and fixes
----------------

Tie cells. The repair gave each tied SRAM pin its own tie cell (2,344), and
placement had built a tree of 677 buffers behind the one tie-high cell that
held the reset pins of the 2,638 registers without a reset. Placement now
leaves the constant nets alone, and ``detail_place.tcl`` shares one tie
cell among up to 8 pins: runs of neighbouring pins along each SRAM's edge
and the reset pins in serpentine order by rows. r13: 604 tie cells and no
buffer on a constant net, against 3,022 (676 in r13, where the tie nets
that reached a scan output were still buffered; 647 and none from r14 on).

SRAM read data buffers. ``repair_design`` warned of 512 capacitance misses
at ``u_current_bank0.u_macro/A_DOUT[32]`` and its kind, and put a buffer on
every read data pin of the map SRAMs. The platform's copy of that macro's
view limits the outputs to ``6.4e-14`` pF, a unit slip. Sign-off corrects
it to the kit's 0.064 pF, so the flow and synthesis now read the kit's view
first. The 512 buffers went, and the placed setup slack rose from 0.285 to
0.458 ns.

Placement buffering. After global placement of r12, 7,467 buffers and
inverters stood on these trees (by the net that roots each tree): logic
3,017, register outputs 1,530, ``scan_en`` 1,170, the tie-high net 1,099
and the SRAM read pins 512. The last two are gone. We tried placement
without the placer's own buffering, so that repair would buffer after it
(r13a): detailed placement then held 240 fewer cells, but the first global
route overflowed on 36 gcell edges at the mouth of the prior pair's
channel, and a density limit on the map channels (r13b) left a placed slack
of -1.6 ns on the test-mode reset tree. Both were dropped. Placement now
sizes before it buffers, and the tree's setup margin stays at 0.3 ns: with
0.15 ns the global route's repair added 1,100 more buffers (43,842 cells
against 42,630). The ``scan_en`` tree is timed from ``core_clk`` in the
flow's constraints. Giving it the capture budget instead made the timer
clamp its minimum delay to the negative maximum and read -15 ns of hold
(r13c), so it stays.

Hold cells. The 0.1 ns hold margin that the SRAM pins need was applied to
every endpoint. It now stands as 0.15 ns of hold uncertainty at the SRAM
clock pins in ``flow.sdc`` alone, with a margin of 0.04 ns elsewhere before
routing and 0.02 ns in the ECO. Most of the rest came from capture, where
paths between two scan groups carry the tester's 0.3 ns of pin skew: the
core side of the ring crossing now joins the ring's group, so the 900 bits
from the ring registers into the configuration copy no longer cross groups.
Hold is repaired once, on global routes, since the tree stage's hold cells
were repaired again there (r14b: 200 fewer cells, 0.1 ns more setup).
3,388 hold cells became 1,898 on the release RTL (r13). The clock gates
raised it again to 2,583 in r17, almost all between groups in capture (a
sample of 170 endpoints: 152 between two groups).

Clock gating. The pixel pipeline, the SRAM read registers and three
groups outside the pipeline now take their clocks through 55 new gates (95
in all), so 5,123 of 5,914 registers are behind a gate, against 2,730 of
5,890. The gates replace about 740 recirculation muxes: synthesis gives
30,884 standard cells against 32,526. The gated branches cost 376 more
clock-tree buffers (1,485) and, with the new strip cut, more hold cells.
The lumps of flops behind a gate broke the strip cut of scan stitching
(spread 29, limit 10). The cut now chooses its three boundaries over lumps
and single flops together and passes flops between groups boundary by
boundary; r17 has chains of 364 to 373 flops.

Outline. With the cell area known, ``settings.tcl`` solves the die for 52%
at 1.4:1 and grows it until the whole rows and sites of the core hold that
area. On 2522.1 x 1801.5 um (r16) the first global route overflowed on 44
gcell edges, 39 of them single wires in gcell rows that straddle the edges
of the prior pair's SRAMs, where no vertical track is free. The map
channels went from 100 to 110 um and the macro halo from 4 to 8 um, one
gcell (r16b, no overflow). r17 is on the outline solved from r16b's area
with a 0.5% allowance, 2527.5 x 1805.3 um, and its routed area came out
3% under r16b's, at 51.5%.

Counts by stage
---------------

Standard cells as placed, from ``make cell-count`` on each stage's DEF
(synthesis from its report, without the macros):

.. list-table::
   :header-rows: 1

   * - step
     - r12 (release 1.0)
     - r17
   * - synthesis
     - 32,526
     - 30,884
   * - global placement
     - 38,417
     - 35,077
   * - detailed placement
     - 40,324
     - 36,108
   * - clock tree
     - 44,325
     - 38,205
   * - global route
     - 45,387
     - 40,915
   * - as routed
     - 45,744
     - 41,186

By class, as placed:

.. list-table::
   :header-rows: 1

   * - class
     - r12 placed
     - r12 tree
     - r12 routed
     - r17 placed
     - r17 tree
     - r17 routed
   * - combinational logic
     - 24,853
     - 24,877
     - 24,853
     - 23,443
     - 23,407
     - 23,393
   * - registers
     - 5,890
     - 5,890
     - 5,890
     - 5,914
     - 5,914
     - 5,914
   * - clock gates and muxes
     - 45
     - 45
     - 45
     - 100
     - 100
     - 100
   * - tie cells
     - 2,345
     - 2,345
     - 2,345
     - 647
     - 647
     - 647
   * - clock-tree buffers
     - 0
     - 1,109
     - 1,109
     - 0
     - 1,485
     - 1,485
   * - repair buffers
     - 7,175
     - 8,023
     - 8,114
     - 5,969
     - 6,581
     - 7,064
   * - hold buffers
     - 16
     - 2,036
     - 3,388
     - 35
     - 71
     - 2,583
   * - in all
     - 40,324
     - 44,325
     - 45,744
     - 36,108
     - 38,205
     - 41,186

r17 has no buffer on a constant net (r12: 677).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells
     - result
   * - r13
     - shared ties, kit SRAM views, hold margin at the SRAM pins, ring
       crossing in the ring's group; release RTL and outline
     - 41,967
     - ECO setup +0.100, hold +0.052 (own)
   * - r13a
     - placement without its own buffering
     - 37,686 placed
     - 36 overflowing gcell edges at global route, dropped
   * - r13b
     - density limit of 35% in the map channels
     - 
     - placed slack -1.6 ns, dropped
   * - r13c
     - ``scan_en`` on the capture budget
     - 
     - hold -15.1 ns from a clamped minimum delay, dropped
   * - r14
     - outline solved from r13's area, 2512.1 x 1794.3 um
     - 42,630
     - 52.5% routed, over the target
   * - r14b
     - no hold repair at the tree
     - 42,429
     - ECO setup +0.180, kept
   * - r15
     - clock gating RTL, new strip cut, 100 um map channels
     - 42,184
     - ECO setup +0.103, hold +0.048 (own); sign-off power 11.1 mW
   * - r16
     - outline solved from r15's area, 2522.1 x 1801.5 um
     - 
     - 44 overflowing gcell edges at the SRAM edges, dropped
   * - r16b
     - 110 um map channels, 8 um macro halos
     - 41,772
     - 52.2% routed
   * - r17
     - outline 2527.5 x 1805.3 um from r16b's area
     - 41,186
     - see below

Result of r17
-------------

The whole sign-off run on r17 passed every check but three: the goal of
38,000 placed cells (41,186), the record, whose figures were those of
release 1.0, and the crossing check, which found the ring-side
``commit_marker`` at the enable of the new clock gate of the core's ego
copy. That gate opens on ``ego_take`` with the marker, so the marker was
added to the qualified crossing of the ego words. From the report::

    FAIL  goals        7 of 8 items passed
            fail placed_cells: 41186 (at most 38000)
    figures: synth_cells=30884 die_area_um2=4.5629e+06 cell_area_um2=7.2561e+05
             power_mw=10.922 setup_slack_ns=0.1695 hold_slack_ns=0.059326

Power by group, sign-off on the bench's workload at the typical corner,
and our own IR script over the full-rate row of the same workload (row 9
of frame 2, 401 cycles, each on its own final netlist):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - workload, r12
     - workload, r17
     - row, r12
     - row, r17
   * - clock network
     - 11.18
     - 4.69
     - 8.39
     - 4.78
   * - registers
     - 16.84
     - 4.35
     - 17.50
     - 9.72
   * - combinational logic
     - 1.26
     - 1.22
     - 3.89
     - 3.29
   * - macros
     - 0.66
     - 0.66
     - 16.10
     - 16.10
   * - in all
     - 29.95
     - 10.92
     - 45.89
     - 33.88

The workload falls by 64% and the row by 26.2% (limit: 15%). The row keeps
the SRAMs' 16.1 mW, which no gate touches. 5,123 of 5,914 registers are
behind a clock gate, against 2,730 of 5,890.

Outline, slack and hold:

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r17
   * - die
     - 2540 x 1814.3 um, 4,608,322 um²
     - 2527.5 x 1805.3 um, 4,562,896 um²
   * - utilization, routed, core less keep-out
     - 51.8%
     - 51.5%
   * - setup, slow, func and mbist (sign-off)
     - +0.178 ns
     - +0.170 ns
   * - hold, every mode (sign-off)
     - +0.091 ns, func fast
     - +0.059 ns, func fast
   * - hold cells, share of cell area
     - 5.93%
     - 4.94%
   * - shift skew, worst group
     - 0.243 ns
     - 0.299 ns, group 0 slow
   * - own IR at 1.25 times the load
     - 0.66% estimate, 0.45% row, 0.25% shift
     - 0.65% estimate, 0.30% row, 0.27% shift

The outline was solved for 52% from r16b's area, but r17's routed area came
out 3% lower, so it holds 51.5%. The clock gates raised the skew that the
tree leaves between gated and free branches, and the hold cells between
capture groups with it.

Not met, and listed in ``signoff/pending``: the 38,000 placed cells. What
remains are fanout trees under the library's limit of 8 (``scan_en`` with
5,900 loads, the test-mode resets and the BIST bits), repeaters between the
SRAM columns, hold cells for the tester's pin skew between capture groups
and the clock trees of 95 gated branches. Branch coverage reads 96.99%
against 97.07% in release 1.0: the 21 branches left uncovered are all among
the 22 of release 1.0, and the rate fell because the gates removed covered
enable branches from the count. Unchecked: the map pass and ring gating
plan was reviewed but not built (``doc/design_review.rst``).
