Fanout trees, clock trees and SRAM clocks on r18's netlist
=========================================================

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

Not done
--------

The SRAM column repeaters (about 1,050 buffers on 270 nets) follow from the
length of the columns and the pins' slew limit of 0.595 ns: the nets with the
most repeaters are the write data of the line buffer, whose eight banks span
1,700 um of the west column, and r21 showed that one strong buffer cannot
drive such a net within the limit. Each register serves all eight banks, so
the net spans the column wherever the register sits. We did not run another
density target or other column positions to measure their share.
