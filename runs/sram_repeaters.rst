SRAM column repeaters by cause, r42 and wt163
=============================================

Every input pin of the 16 SRAMs was followed up through buffers, inverters
and delay cells to its logical driver, the first cell that is none of these
(``scripts/sram_repeaters.py``). Each cell on these paths is classed by the
prefix that the inserting command gave it, its master and the first stage
from which it stands on an SRAM input path. The clock pins (``A_CLK``,
``B_CLK`` and the BIST clocks) belong to the clock trees and are left out,
which leaves 4,672 pins. The script reads the DEF of a stage and the DEFs
of the stages before it. ``scripts/sram_repeaters.tcl``, run in the layout
tool (``$(RUN_LAYOUT)`` of ``tools/tools.mk``), writes the same chains from
the database, and the script fails unless both agree on every pin. They
agreed on every pin of all three databases below.

The databases are r42, release 1.5's routed base (``build/flow/final.odb``,
and its ``clock_tree.odb`` for a like-for-like comparison), and wt163, the
current RTL placed at 6.127 ns up to the clock tree
(``/var/cache/rhr/wt163.build/flow/clock_tree.odb``). wt163 is not routed, so
its net lengths are half perimeters of the pins, and it has not been through
the hold repair of the global route.

Cells by cause
--------------

===========================  ==============  ==============  ==============
cause                        r42 final       r42 tree        wt163 tree
===========================  ==============  ==============  ==============
hold repair, delay cells     258 / 4,121     39 / 602        14 / 205
hold repair, buffers         150 / 1,292     8 / 62          1 / 7
fanout trees of the flow     219 / 2,194     219 / 2,194     191 / 1,958
fanout repair                9 / 71          7 / 53          6 / 45
slew and capacitance repair  709 / 7,352     687 / 7,123     621 / 6,851
setup repair                 261 / 2,235     262 / 2,190     374 / 3,157
synthesis inverters          51 / 368        51 / 368        42 / 316
total                        1,657 / 17,632  1,273 / 12,592  1,249 / 12,539
===========================  ==============  ==============  ==============

Each entry gives cells and cell area in um2. "Tree" is the clock-tree stage
of each layout. The classes follow the prefixes:

- Hold repair is ``hold*``, and every delay cell (``sg13g2_dlygate4sd*``),
  whatever its name. Six delay cells of r42 carry the names of slew or setup
  buffers (``load_slew7715``, ``rebuffer10321``...). They were resized later,
  and ``make cell-count`` counts them as repair buffers.
- The fanout trees of the flow are ``fanout_tree_*``, which detailed placement
  builds for every net of more than 8 loads. Fanout repair is ``fanout*``.
- Slew and capacitance repair is ``load_slew*`` (711 in r42) and ``max_cap*``
  (3).
- Setup repair is ``rebuffer*`` made after global placement. In r42, 193 of
  its 261 cells are inverters.
- Synthesis cells are inverters of the netlist (``_NNN_``).

No cell on these paths carries ``wire*``, ``max_length*``, ``split*``,
``input*``, ``output*``, ``port_buffer*``, a clock-tree, spare or remap name.
Global placement had 1,187 cells of its own on the paths of r42. The fanout
trees of detailed placement replaced all of them, and none is left in the
final database.

The 1,044 buffers on SRAM inputs that ``make cell-count`` gives for r42 are
repair buffers whose root net drives SRAM pins with more than half of its
loads. 1,042 of them lie on the traced paths and 2 on branches that reach no
SRAM pin. The trace adds 162 cells that the cell count classes as repair
buffers under other root nets, 402 that it classes as hold cells and 51
synthesis inverters.

Stage of first appearance, r42
------------------------------

===========================  =====  =====  =====  =====  =====
cause                        place  tree   route  ECO    total
===========================  =====  =====  =====  =====  =====
hold repair                  37     13     354    4      408
fanout trees and repair      225    1      2      0      228
slew and capacitance repair  676    9      22     2      709
setup repair                 148    113    0      0      261
synthesis inverters          51     0      0      0      51
total                        1,137  136    378    6      1,657
===========================  =====  =====  =====  =====  =====

"Place" is detailed placement, with the 51 synthesis cells dated to global
placement. The 37 hold cells of detailed placement come from its setup
repair, which also mends hold (``Inserted 26 hold buffers`` and ``Inserted
7 hold buffers`` in ``detail_place.log``). The detailed route added no cell
on these paths. A cell counts as present at a stage only when it stands on an
SRAM input path there, because a later session can give a removed cell's name
to a new one.

By pin kind
-----------

=======================  =====  =============  =============  ====  ======  ====  =====
pin kind                 pins   r42 final      wt163 tree     hold  fanout  slew  setup
=======================  =====  =============  =============  ====  ======  ====  =====
address                  192    257 / 2,905    197 / 2,081    65    8       172   12
data in                  1,024  685 / 6,655    649 / 6,704    28    64      348   215
write enable             24     19 / 218       20 / 218       0     0       19    0
read enable              24     24 / 279       21 / 196       0     0       22    0
memory enable            24     8 / 93         7 / 94         0     0       8     0
BIST address             192    289 / 3,613    73 / 653       237   0       51    1
BIST data in             1,024  338 / 3,467    267 / 2,449    57    156     73    33
BIST select and enables  96     37 / 403       15 / 143       21    0       16    0
=======================  =====  =============  =============  ====  ======  ====  =====

The last four columns split r42's cells by cause. The byte masks, BIST byte
masks and ``A_DLY``/``B_DLY`` (2,072 pins) are tied high and carry no cell. No cell serves two pin kinds. The synthesis inverters
of r42 sit on data in (30), BIST data in (19) and read enable (2).

The data in and address pins of r42 lie a median 476 and 481 um from their
drivers. A BIST address pin lies 103 um from its collar register, and the
path carries 237 hold cells for 192 pins.

By bank
-------

===============  ============  ============
bank             r42 final     wt163 tree
===============  ============  ============
u_line_bank0     51 / 615      40 / 430
u_line_bank1     62 / 668      47 / 446
u_line_bank2     71 / 822      40 / 423
u_line_bank3     67 / 777      40 / 416
u_line_bank4     68 / 856      31 / 276
u_line_bank5     73 / 869      27 / 265
u_line_bank6     63 / 751      33 / 312
u_line_bank7     65 / 749      30 / 307
u_current_bank0  48 / 526      45 / 463
u_current_bank1  52 / 597      38 / 381
u_current_bank2  53 / 651      30 / 328
u_current_bank3  59 / 642      38 / 367
u_prior_bank0    52 / 515      27 / 234
u_prior_bank1    50 / 533      25 / 205
u_prior_bank2    40 / 396      27 / 220
u_prior_bank3    45 / 445      28 / 221
several banks    738 / 7,220   703 / 7,247
===============  ============  ============

A cell is counted under a bank when every pin below it is on that bank.
The cells that serve several banks are on the column nets, and 674 of the
738 in r42 are on data in: slew repair 350, setup repair 214, fanout trees 63,
synthesis inverters 30 and hold cells 17. The other 64 are on the addresses.
The BIST nets stay within a bank, because each bank has a collar of its own.

Loads below each cell
---------------------

=============================  =========  ==========
loads                          r42 final  wt163 tree
=============================  =========  ==========
SRAM pins only                 1,463      1,084
shared with register loads     20         19
shared with logic or ports     174        146
=============================  =========  ==========

Of the 20 cells of r42 that are shared with registers, 17 are slew repair and
3 are hold delay cells. The fanout trees (59) and slew repair (77) make up
most of those shared with logic.

What an earlier SRAM clock means
--------------------------------

An SRAM clock scheduled earlier gives every input pin more hold room and
less setup time. The causes then split in three.

- Hold repair goes with more hold room. This is 408 cells and 5,412 um2 in
  r42, 354 of them from the hold repair of the global route. They sit mostly
  on the BIST address (237) and the address (65), whose drivers lie close to
  the pins. wt163 has only 15, because its hold repair has not run yet.
- Setup repair grows with less setup time, and registers at the macro pins
  would remove it. It is 261 cells in r42 and already 374 in wt163 at the
  clock tree, 112 more than r42 had at the same stage, mostly on data in
  (264) and address (41). A register at the pins would need hold cells of its
  own unless the SRAM clock is early enough.
- Distance and slew repair stays. The fanout trees and fanout repair (228),
  slew and capacitance repair (709) and the synthesis inverters (51) come to
  988 cells and 9,985 um2 in r42. Their output nets have median lengths of
  186 and 251 um, and their count barely moves from the clock tree to the
  final database (964 to 988). They follow the fanout limit of 8 and the
  length of the columns, which neither the clock nor hold room changes.
  Registers at the macro pins would move them ahead of the registers, where
  they would have a whole cycle.

Unclassified and unchecked
--------------------------

Every cell was classified. The script fails on an unknown prefix, a pin that
cannot be traced and a chain that differs from the database. These bad inputs
were run, each a copy of r42's ``final.def`` made in the build folder, and
each exited 1:

- ``load_slew7982`` renamed to ``mystery7982``:
  ``FAIL sram repeaters: cell mystery7982 (sg13g2_buf_1) has no known cause``.
- The driver of ``net7967`` cut:
  ``u_line_bank4.u_macro A_ADDR[3]: no driver on net net7967 after 0 cells``,
  and the same for ``u_line_bank5``.
- r42 against wt163's chains: ``4367 problems``, the first
  ``u_current_bank0.u_macro A_ADDR[0]: database chain load_slew10138
  load_slew10137 differs from the DEF``.

The causes come from the inserting command, not from timing. No slack was
read at the SRAM pins, so setup repair here means a ``rebuffer`` cell made
after global placement, and we did not measure how many of these paths would
fail at an earlier SRAM clock. The cause of a slew buffer is the repair's, even
where a net is long only because of where its driver was placed. The routed
lengths of r42 and the half perimeters of wt163 are not comparable. wt163's
routed and hold-repaired counts are unknown.

Commands, from the top of the tree, with the kit's technology, cell and two
SRAM LEFs as ``LEF``::

  python3 scripts/sram_repeaters.py build/flow/final.def r42_final.rpt \
      --name final --label r42 --database-chains r42_final.chains \
      --earlier global_place=build/flow/global_place.def \
                scan_stitch=build/flow/scan_stitch.def \
                detail_place=build/flow/detail_place.def \
                clock_tree=build/flow/clock_tree.def \
                global_route=build/flow/global_route.def \
                detail_route=build/flow/detail_route.def eco=build/flow/eco.def \
      --lef $LEF
  SRAM_DATABASE=build/flow/final.odb SRAM_CHAINS=r42_final.chains \
      $(RUN_LAYOUT) scripts/sram_repeaters.tcl

wt163 was run the same way on its ``clock_tree`` DEF and database, with its
global placement, scan stitching and detailed placement DEFs as the earlier
stages. Each run of the script takes about 12 s on one thread.
