Fanout trees, clock trees and SRAM clocks on r18's netlist
==========================================================

Before the RTL of release 1.3 went in, we tried the flow's own causes of
r18's repair, clock-tree and SRAM hold cells on r18's netlist (synthesis
30,891 cells), so that each change is judged on its own class. Every run
went to global route with 4 threads and the same placement seed. The class
figures come from ``make cell-causes METRICS_STAGE=global_route``.

Runs
----

==========================================  ======  =====  =====  =====  =====  ======  =====  =====  ======  ====
run and change                              cells   logic  scan   reset  SRAM   gated   hold   of it  setup   over
                                                    rep.   en     trees  in     trees          SRAM   (ns)    flow
==========================================  ======  =====  =====  =====  =====  ======  =====  =====  ======  ====
r18, release 1.2                            42,085  3,711  1,268  766    1,104  1,186   2,855  1,055  -0.132  1
r19, own fanout trees after placement       41,304  3,410  955    917    1,057  1,214   2,661  891    +0.308  12
r20, r19 and clock trees of buffers alone   41,296  3,625  955    916    1,060  1,045   2,765  840    +0.383  1
r21, r20, strong tops, one SRAM buffer      41,653  3,991  944    904    1,048  1,015   2,909  923    +0.100  26
r22, r20, root buffer at the driver         41,270  3,933  941    905    1,056          2,608  712    +0.003  3
r23, r22, control leaves of buf_4           41,050  4,321  935    894    1,063          2,118  534    +0.049  4
r24, r22, control trees held before repair  41,243  3,740  860    475    1,067          2,763  828    +0.375  2
r25, r24, SRAM clock pins up 2 levels       40,887                                      2,742  798    +0.303  2
r26, r24, SRAM clock pins up 4 levels       40,884  4,048  860    475    1,032          2,559  585    +0.373  1
==========================================  ======  =====  =====  =====  =====  ======  =====  =====  ======  ====

"logic rep." is the repair buffers on logic nets, "gated trees" the
clock-tree buffers behind the 95 clock gates. Blank cells were not read.
r26 went on to the final layout with 41,101 placed cells (r18: 42,267) and
+0.103 ns of setup in the flow's own extraction.

What each run taught
--------------------

- r19. Timing-driven global placement leaves 5,884 buffers and inverters,
  all named ``rebuffer``, on 1,990 nets. We take them out after global
  placement and give each net of more than 8 loads a tree of buffers
  clustered by halving its loads along the longer side, with the fewest
  buffers that the fanout limit allows (``flow/fanout_trees.tcl``). Loads
  that placement had remapped to the complement of their net keep one
  inverter. Setup at global route came out 0.44 ns better, since the
  placement's trees were up to 15 levels deep.
- r20. With inverters, each tree behind a clock gate needs an even number of
  inverter levels; buffers alone (``-no_inverters``) built the gated
  branches with 1,045 cells instead of 1,214, at most 5 levels deep.
- r21. One ``buf_16`` amid the pins of an SRAM column net left 1.1 ns of
  slew at the far pins against their limit of 0.595 ns, and a root buffer
  in the middle of the core left its driver a long wire. Both were
  rebuilt by the repair. SRAM column nets need repeaters by their length,
  so we dropped that change.
- r22, r23. The reset trees stayed at about 900 buffers whatever their
  leaves. The design-rule repair rebuilds the nets ahead of reset pins
  against crosstalk from their neighbours, a rule that no limit of the
  block asks for.
- r24. Holding the control trees (``scan_en`` and the three resets) from
  every repair as soon as they are built brought them to 860 and 475
  buffers, 2 and 13 above the fewest.
- r25 to r27. The SRAMs hold their inputs 0.29 to 0.41 ns at the fast
  corner, so their input paths were padded. Moving each SRAM clock pin up
  its tree, where the net above has room under the fanout limit, clocks
  it earlier: four levels took the SRAM hold cells from 828 to 585. Six
  levels (r27) cost the SRAM input paths 0.69 ns of setup at the tree
  stage (-0.265 ns), so we stopped that run there and kept four.

The repair buffers on logic nets moved between 3,410 and 4,321 between runs
with the same netlist and no change to their nets, so a change is judged by
the class that it aims at.

With the RTL of release 1.3
---------------------------

The same flow then took the RTL with capture on one clock (r28) and with the
map pass and ring gating as well (r29, r30). Synthesis gives 28,735 cells
against r18's 30,891.

==========================================  ======  ======  =====  =======  =======  ======
run                                         global  final   hold   capture  capture  setup
                                            route   placed  cells  slow     fast     own
==========================================  ======  ======  =====  =======  =======  ======
r28, capture clocking alone                 38,755
r29, all RTL of 1.3, balance by estimate    36,869  37,142  1,737  0.192    0.083    +0.089
r30, all RTL of 1.3, fixed leg buffers      37,002  38,099  1,753  0.058    0.023    +0.133
r34, r30 with ports and resets mended       37,110  38,049  1,491  0.173    0.077    +0.106
r35, r34, tree buffers on the supply                37,661         0.173    0.077    +0.095
==========================================  ======  ======  =====  =======  =======  ======

"capture" is the spread of the group means in capture (limits 0.15 ns slow,
0.10 ns fast), setup the flow's own worst slack on the final layout in ns.

r28 reached global route at -0.060 ns after four rounds and was not carried
on. In r29 the clock-tree stage estimated each group's capture mean from the
flow's own clocks and put buffers on the scan_clk0 legs until the estimates
lay within 0.06 ns. On the final layout the capture-clocking check read
groups 1 and 2, with two buffers each, 0.15 to 0.19 ns later than groups 0
and 3: the estimate does not follow the group means that the check reads in
a session of capture alone. r30 puts one buffer on the legs of groups 0, 1
and 3 (``capture_leg_buffers``), chosen from r29's measured means, and the
check passes with 0.058 ns at the slow corner and 0.023 ns at the fast one.

r30 places 38,099 cells, 99 over the goal, where r29 placed 37,142. The
difference is in the repair buffers (6,698 against 5,834): in r30 the
detailed route read -0.567 ns on line-buffer address paths, a weak
``a22oi_1`` driving 0.109 pF among them, and the setup repair on the routed
design added 861 buffers. The two runs differ only in three clock buffers,
so this is the scatter of the flow and not a cause that r30 adds.

r29 and r30 had a fault of the flow that sign-off's structure check found:
eight ``result_data`` ports were left undriven, because the fanout trees
took apart placement trees whose inner nets also fed output ports. The
flow now keeps those 22 trees as placement built them. Three more runs
followed on the corrected flow, each stopped where it failed:

- r31, the trees of ``scan_en`` and the resets held before the design-rule
  repair, as in r30. Global route read -1.19 ns: a reset tree kept leaves
  of 0.28 pF, the hold repair padded the reset synchronizer's output by
  1.3 ns for removal, and recovery into ``result_data`` then missed.
- r32, the control trees held after the design-rule repair. Global route
  overflowed on 36 gcell edges before its repairs, so detailed routing did
  not start.
- r33, no fanout trees of our own (placement's buffers kept). Global route
  read -0.935 ns after four rounds. This is the reference for what the
  fanout trees gain in timing.
- r34, only the ``scan_en`` tree held before the repairs, the reset trees
  left to them. It reached the final layout with 38,049 placed cells, 49
  over the goal, and +0.106 ns of setup in the flow's own timing. Its
  capture group means lie 0.173 ns apart at the slow corner against the
  limit of 0.15 ns (0.077 ns fast), since the leg buffers were chosen from
  r29's means and the trees moved since. ``make check-capture-clocking``
  therefore fails on r34.

r35 joins the tree buffers to the supply nets right after building them,
which CI's floorplan check on the detailed placement asked for, and the
layout took another course: 37,661 placed, the capture spread unchanged.
Only r34 was judged by a whole sign-off run (``so31``).

r34's classes against r18's, as placed:

=====================================  ======  ======
class                                  r18     r34
=====================================  ======  ======
combinational logic                    23,663  21,500
registers                              5,918   5,918
clock gates and clock muxes            100     154
tie cells                              647     648
clock-tree buffers                     1,551   1,359
setup and electrical repair buffers    7,356   6,979
hold buffers                           3,032   1,491
standard cells as placed               42,267  38,049
=====================================  ======  ======

Of r34's repair buffers, ``scan_en`` holds 868 (fewest 866), the resets 798
(462), the SRAM inputs 1,059 and logic nets 3,741. Of its hold cells, 686
are at SRAM pins, 471 between scan groups, 189 from input ports, 89 within
one group and 56 other. The 146 clock gates drive 1,109 tree buffers for
5,586 sinks. The capture balance needs a measurement of the group means in
capture alone at the tree stage, which the flow's session of two modes
does not give (r29); that is the next change to make.

r36: the capture means measured, and the outline solved again
-------------------------------------------------------------

The own layout metrics extracted a routed layout but never read the
extraction back, so their clock arrivals on routed layouts were timed
without wires. With the extraction read back (and scaled 1.12 and 0.88 for
the corners, as sign-off scales it), r34's capture group means lie
0.403 ns apart at the slow corner and 0.208 ns at the fast one, not the
0.173 and 0.077 ns recorded above; r35's lie 0.397 and 0.205 ns apart. The
same fault held for the IR script's power analysis on routed layouts, and
for the shift skew figures of releases 1.0 to 1.2, which were read without
wires.

r36 changes two things against r35's flow:

- The capture balance is measured. The flow reads each group's mean late
  clock arrival from the hold checks of one capture scene at a time, and
  puts a buffer on the ``scan_clk0`` leg of the group that lowers the
  spread most, while it lowers it. At the tree it judges the slow corner
  alone on placement estimates, since on r34 the fast estimates lay up to
  0.21 ns off the extracted figures (group 0) where the slow ones lay
  within 0.14 ns. The first ECO round balances both corners again on the
  extracted wires. On r34 much of the spread came from the ``scan_clk0``
  tree itself: below the buffer where the legs of groups 0 and 1 part,
  the tree builder led group 0's leg to ``u_core_clock_mux0`` through five
  buffers of fanout one (0.82 ns at the slow corner), and group 1's leg
  through one.
- The outline is solved from r34's routed cell area (697,548 um2) in place
  of r17's (748,768 um2): the die shrinks from 4,562,896 to 4,467,786
  um2 (2,501.0 by 1,786.4 um).

Figures of r36, the flow at commit cda3cda:

- Tree: 2 leg buffers (groups 1 and 2); the slow spread falls from
  0.112 to 0.020 ns in the flow's estimate. ECO: 2 more (groups 1 and 2),
  on extracted wires.
- Own capture check on the final layout: spread 0.085 ns slow, 0.021 ns
  fast, select arrival 1.969 ns (limits 0.15, 0.10 and 5 ns). On the tree
  stage's DEF, on the metrics' placement estimates, the slow spread is
  0.049 ns and the fast one 0.167 ns, which fails the fast limit: the
  flow does not balance the fast corner before routing, for the reason
  above.
- Shift skew between a group's flops at most 0.364 ns (group 3, slow);
  the SRAM clock pins of groups 0 and 3 arrive up to 1.2 ns before their
  group's flops.
- Placed standard cells 37,491; utilization 51.8%; hold buffers 3.41% of
  cell area (own metrics).
- The flow's own timing at the end of the ECO: setup +0.101 ns, hold
  +0.057 ns. ``signoff run --only structure,slack,corners,goals,clocks``
  (``so36q``): structure, slack, corners and clocks pass, setup
  +0.168 ns and hold +0.051 ns.
- The ring data hold at the fast corner: 0.207 ns at worst
  (``ring_in_data[10]`` to ``height_gate[10]``), with no hold cell on the
  path; ``ring_in_valid`` keeps 0.232 ns.

r36's classes against r18's and r34's, as placed (``make cell-count
cell-causes METRICS_STAGE=final``):

=====================================  ======  ======  ======
class                                  r18     r34     r36
=====================================  ======  ======  ======
combinational logic                    23,663  21,500  21,519
registers                              5,918   5,918   5,918
clock gates and clock muxes            100     154     154
tie cells                              647     648     648
clock-tree buffers                     1,551   1,359   1,352
setup and electrical repair buffers    7,356   6,979   6,286
hold buffers                           3,032   1,491   1,614
standard cells as placed               42,267  38,049  37,491
=====================================  ======  ======  ======

Of r36's repair buffers, logic nets hold 3,102, the SRAM inputs 1,012,
``scan_en`` 868 (fewest 866) and the resets 799 (fewest 462). Of its hold
cells, 769 are at SRAM pins, 573 between scan groups (group 1 to 3: 134,
group 1 to 0: 127, group 0 to 1: 95), 168 from input ports, 70 within one
group and 34 other. The 693 fewer repair buffers than r34 come mostly from
logic nets (3,741 to 3,102); the smaller core shortens the nets, and the
run-to-run scatter of about 900 buffers of one netlist is of the same
size, so the share of each cause was not measured apart.

Not done
--------

The SRAM column repeaters (about 1,050 buffers on 270 nets) follow from the
length of the columns and the pins' slew limit of 0.595 ns: the nets with the
most repeaters are the write data of the line buffer, whose eight banks span
1,700 um of the west column, and r21 showed that one strong buffer cannot
drive such a net within the limit. Each register serves all eight banks, so
the net spans the column wherever the register sits. We did not run another
density target or other column positions to measure their share.
