Spare cells
===========

Release 1.4 (layout r38) has no spare cells. Once the base layers of a
release are made, a late functional change can only be made in metal, and
with no unused gates on the die it has nothing to be built from. From r40 on
the flow therefore places clusters of spare cells over the core, each with
its own tie cells, so that a change of a few gates or registers reuses the
base and costs only metal masks. The revision register of
``ring_registers`` works the same way. Each of its four bits is a pair of
tie cells side by side, and a metal change moves the bit from one to the
other.

The rules are set in ``flow/settings.tcl`` (section SPARE CELLS), and
``flow/spare_cells.tcl`` places the clusters in the detailed placement
stage, after scan stitching. The plan figures below come from
``scripts/spare_cells.py --plan`` on the final DEF of r38, which places the
clusters by these rules over r38's cells and measures them. The run with
the settings as they are (350 um) is called "r38 plan", and the runs at
300 um and 250 um with the same mix "r38 plan 300" and "r38 plan 250". They
use the final placement of r38, while the flow places the clusters after
global placement. The same script without ``--plan`` measures r42, the
layout of release 1.5, in the run called "r42", and fails on a broken rule
(see Checks). r40, the first layout with spares, was built with two muxes
and no diode in a cluster, and its figures are kept only where they are
named as r40's.

Mix
---

A grid cluster holds 14 cells. Logic gates are of the smallest drive, since
an ECO gate usually drives one or two nearby pins. Drive is kept where it
matters for repair. Each simple gate is there once, because the placed-cell
goal counts the spares (see Count, reach and pitch).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
     - use
   * - ``sg13g2_inv_1``
     - 1
     - 1
     - fix a polarity, invert an enable or a select, or turn the XOR into
       an XNOR
   * - ``sg13g2_inv_4``
     - 1
     - 1
     - polarity with drive, for a longer wire or several loads
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - repair of a net that a change has lengthened or loaded
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 2
     - decode and enables
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 3
     - a further term in a decode or an enable, in one stage
   * - ``sg13g2_mux2_1``
     - 3
     - 3
     - a hold-or-load register (the kit has no enable flop) for each of
       the two spare flops, and a third for a select
   * - ``sg13g2_xor2_1``
     - 1
     - 2
     - a counter bit or a compare
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 5
     - a register, a scan flop with asynchronous reset like the
       registers of the design
   * - ``sg13g2_antennanp``
     - 1
     - 1
     - an antenna diode for a long net that a change adds, since a metal
       change cannot add a diode

A grid cluster has 35 input pins, the diode's included. A ``sg13g2_tielo``
holds at most 8, so each grid cluster has 5 tie cells of its own. Late
changes land mostly at the interfaces and the registers, so each anchor
cluster beside a register group holds the mix twice
(``spare_anchor_copies``), which makes 28 cells with 70 input pins and 9 tie
cells. All 5,918 registers of the design are scan flops with reset
(``sg13g2_sdfrbpq_1`` and ``_2``), so a register added by an ECO resets with
its neighbours and can be stitched into a chain like them.

Each cluster, grid or anchor, also holds one scan enable tap
(``spare_scan_en_tap``, a ``sg13g2_buf_1``). It is not part of the mix and
has no tie. Its input is on the ``scan_en`` tree and its output is open, so
that a spare flop taken by an ECO finds its scan enable in its own cluster
(see Scan enable taps).

Placement
---------

The core is cut into a grid at a pitch of 350 um, which gives 8 columns by
5 rows of 307.56 x 348.52 um over the rows from (20.16, 22.68) to
(2480.64, 1765.26) um. The flow lays a cluster out in rows of at most
30 um, which makes a block of 3 rows by 29.76 um for a grid cluster and of
7 rows by 29.28 um for an anchor cluster. A layout is legal where every
cell lies on a row and clear of the SRAMs with their 8 um halo, the
placement blockages between back-to-back SRAMs, the 160 um keep-out and
the clusters placed before it.

The flow tries start points on whole rows and at steps of ten sites within
the region, nearest to the centre of the region first, and keeps the first
legal layout. The start point is the south-west corner of the block, so a
cluster lies about half a block north-east of it. The plan puts the centre
of the block on the legal spot nearest to the centre of the region instead,
which is why the grid clusters of r42 lie 12.5 to 18.6 um from their
planned places (see As built).

In r38 plan each region has a legal spot, so 40 grid clusters are placed,
and 36 of them sit within a row of their centre. The centres of columns 0
and 1 in rows 0 to 3 and of columns 5 to 7 in rows 0 to 2 fall on the two
SRAM columns, but in the channels between SRAMs. In row 3 the centres of
columns 5 to 7 fall on the halo of ``u_prior_bank2``, and those three
clusters move up by 25.7 um. The centre of ``grid_2_4`` lies in the
keep-out, and that cluster moves up by 32.5 um to clear it.

Three anchor clusters sit beside the register groups where late changes
land: the ring registers, where changes to the register map and the host
interface go, the output registers of the map stream, and the result
output. Each goes to the legal spot nearest to the mean place of its
group's registers, within one pitch of it. The flow takes that mean after
global placement. The distances are Manhattan, from r38 plan.

.. list-table::
   :header-rows: 1

   * - cluster
     - registers
     - centre (um)
     - region
     - registers to the cluster, max
     - mean
   * - ``ring`` (``u_ring_registers.*``, ``u_ring_slave.*``)
     - 471
     - (1235.24, 773.01)
     - 3_2
     - 516.6 um
     - 198.0 um
   * - ``map`` (``u_frame_pass.u_map_stream.map_t*``)
     - 67
     - (1598.34, 198.45)
     - 5_0
     - 114.3 um
     - 58.3 um
   * - ``result`` (``u_result_output.*``)
     - 90
     - (1463.42, 1226.61)
     - 4_3
     - 1061.8 um
     - 399.4 um

The result group is spread out. In r38, 22 of its 32 ``result_data``
registers sit in columns 5 to 7 towards the east edge, and the other 10 in
region 3_3 with most of the outcome and stage registers. The anchor lies
between them, and the grid clusters of those regions serve the registers
farther off.

Count, reach and pitch
----------------------

The count follows from the rule, as 14 spares and 5 ties a grid cluster
and 28 spares and 9 ties an anchor cluster. Reach is the Manhattan distance
from a cell's centre to the nearest cluster centre. A cluster holds each
kind, so one figure covers all of them. It is measured over the 37,075
logic cells of r38, which are the placed standard cells less fill (r38 has
no tap cells or antenna diodes). The table gives the count and the reach at
three pitches with the same mix.

.. list-table::
   :header-rows: 1

   * - pitch
     - grid
     - clusters
     - spares and ties
     - reach max
     - 99th percentile
     - mean
     - standard cells with spares
     - run
   * - 250 um
     - 10 x 7, 8 regions with no legal spot
     - 65
     - 952 and 337
     - 264.7 um
     - 229.4 um
     - 112.3 um
     - 38,364
     - r38 plan 250
   * - 300 um
     - 9 x 6
     - 57
     - 840 and 297
     - 309.6 um
     - 259.3 um
     - 121.9 um
     - 38,212
     - r38 plan 300
   * - 350 um
     - 8 x 5
     - 43
     - 644 and 227
     - 327.4 um
     - 291.2 um
     - 141.6 um
     - 37,946
     - r38 plan

The placed-cell goal of the sign-off (at most 38,000) counts every placed
standard cell, spares and their ties included. r38 had 37,075, which leaves
room for 925. The spares and ties come to 1,289 at 250 um and to 1,137 at
300 um, both over that room. At 350 um they come to 871, and r38 with them
would have 37,946 cells, 54 under the goal. We take 350 um. r42 places
36,169 cells of its own, 906 fewer than r38, of which 649 are hold buffers
(637 in r42 against 1,286 in r38). With its spares r42 has 37,040 cells, so
the spares leave room for 960 more under the goal. At 300 um r42 would come
to 37,306, also under the goal, but the design's own count moved by 906
cells between r38 and r42, and at r38's count 300 um is over the goal. On
r38's count the goal also keeps the mix to one of each simple gate. Against
300 um this costs 17.8 um on the worst reach, 31.9 um on the 99th
percentile and 19.7 um on the mean.
The worst cell is ``fanout_tree_1992`` (a ``sg13g2_buf_8``), 327.4 um from
``grid_3_4``. For the 5,918 registers alone the reach at 350 um is 317.9 um
at most, 288.5 um at the 99th percentile and 139.3 um on average.

The spares are 1.74% of the logic cells overall. By region the share
follows the density of the logic, since each region gets the same cluster.
It is lowest in the dense middle of the core, 0.39% in region 4_2 (14
spares over 3,625 logic cells), and the regions that hold an anchor cluster
have 42 spares. The table gives the share in percent with the logic cells
of the region, north row first, from r38 plan.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 4
     - 4.4 (320)
     - 6.3 (221)
     - 156 (9)
     - 3.6 (394)
     - 6.8 (206)
     - 87.5 (16)
     - 350 (4)
     - 29.8 (47)
   * - 3
     - 7.3 (192)
     - 4.5 (313)
     - 0.5 (2,943)
     - 0.6 (2,284)
     - 1.0 (4,149)
     - 1.1 (1,282)
     - 3.6 (389)
     - 8.6 (162)
   * - 2
     - 6.8 (207)
     - 2.8 (494)
     - 0.9 (1,615)
     - 1.5 (2,758)
     - 0.39 (3,625)
     - 0.7 (2,141)
     - 1.6 (875)
     - 5.0 (281)
   * - 1
     - 8.5 (165)
     - 4.3 (322)
     - 1.8 (774)
     - 1.4 (975)
     - 0.4 (3,199)
     - 0.5 (2,656)
     - 1.3 (1,106)
     - 8.9 (158)
   * - 0
     - 9.9 (141)
     - 4.7 (297)
     - 3.5 (400)
     - 700 (2)
     - 2.3 (611)
     - 5.1 (817)
     - 3.3 (420)
     - 13.3 (105)

How the spares are held
-----------------------

- The inputs of a spare, the flops' ``CLK``, ``D``, ``RESET_B``, ``SCD`` and
  ``SCE`` and the diode's ``A`` included, are on the nets of its cluster's
  own tie cells and are held low. The nets are named
  ``spare_<cluster>_tie_<n>_net``.
- The flops are therefore held in reset, with their clock, scan enable and
  scan data low, and ``Q`` is a known 0. They are created after scan
  stitching and are on no chain.
- The outputs are left open, so no spare adds load to a signal net.
- Spares and their ties are placed FIRM and dont_touch in the database,
  which the DEF writes as FIXED. Placement, repair, the tie-cell merge of
  detailed placement, the clock tree, routing, the ECO rounds and fill all
  leave them as they are.
- Spares are named ``spare_<cluster>_<cell>_<n>`` (``spare_grid_3_2_nand2_1_0``,
  ``spare_ring_sdfrbpq_1_0``) and their ties ``spare_<cluster>_tie_<n>``.
  Clusters are named ``grid_<column>_<row>``, counted from the south-west
  corner, and ``ring``, ``map`` and ``result``.
- The revision ties (``u_ring_registers.u_revision.g_bit[k].u_high`` and
  ``u_low``) abut in one row and are FIRM and dont_touch as well.

Scan enable taps
----------------

The tap of a cluster is named ``spare_<cluster>_scan_en`` and is laid out
last, after the ties, in the cluster's block. It fits in the last row of
both blocks, so the blocks keep their sizes. The flow connects its ``A`` to
the net of the port ``scan_en`` when it makes the clusters. The fanout tree
rebuild of detailed placement then takes the tap as one more load of the
``scan_en`` tree and puts it on the leaf net nearest to it. In the detailed
placement of the 163.2 MHz layout (``design.json``, ``func_163.sdc`` and
``flow_163.sdc``) the 51 taps sit on 47 leaf nets, and the worst ``SCE``
setup slack from ``scan_en`` is 1.295 ns at the slow corner.

A tap is placed FIRM like the spares, but it becomes dont_touch only after
the rebuild (``hold_scan_en_taps`` in ``flow/spare_cells.tcl``), because the
rebuild must move its pin and the database refuses to move a pin of a
dont_touch cell. By then its leaf net is held with the rest of the tree.
From there on no later step sizes, moves or removes a tap, as for the
spares.

A tap costs 7.26 um², and the taps are counted with the spares in the
outline and in the placed-cell goal. A layout made before the taps (r42 and
its metal ECO) has none, and the check takes ``--scan-en-tap none`` for it.

Using a spare
-------------

A change takes the nearest spare of the kind it needs. The input pins it
uses are moved off the tie net and onto the signal nets, and its output is
connected to the load, which is cut from its old driver. A tie net may keep
the inputs that stay unused.

The clusters hold no tie-high. A pin that must be high takes the output of
an unused inverting spare whose inputs stay on the tie net (``inv_1``,
``nand2_1``, ``nor2_1``, ``a21oi_1`` and ``o21ai_1`` give 1). A change that
adds a long net connects the diode of the nearest cluster to it, and the
diode's ``A`` leaves its tie net.

A spare flop also needs a clock, a reset and its scan pins:

- ``CLK`` goes to a leaf net of its domain's clock tree near it, or the
  leaf of the clock gate of the registers it works with. That is a metal
  change of the leaf net, and the skew it adds must be checked by timing.
- ``RESET_B`` goes to the reset net of its domain (``core_reset_n``,
  ``functional_rst_n`` or ``ring_reset_n``, as the registers it works
  with), and ``D`` to its data.
- ``SCE`` goes to the output of its cluster's tap, and ``SCD`` into a
  chain, or to its own ``Q`` when the flop stays off the chains.
  The plan allows an ECO flop to stay off the chains with ``SCE`` tied low.
  Its logic then loses stuck-at coverage, which the ECO must state.

A flop is stitched into a chain as follows:

1. A new net joins ``X`` of ``spare_<cluster>_scan_en`` and ``SCE`` of the
   flop, which leaves its tie net. The two flops of a grid cluster can share
   the tap.
2. The chain is cut between two neighbouring scan flops of the same scan
   clock group. The ``SCD`` of the later one moves to the spare flop's
   ``Q``, and the spare flop's ``SCD`` goes to the net that the later one
   left.
3. The tap and the flop are listed in the ECO's list of used spares, since
   the checks reject a tap that drives a net without being listed.
4. The chain is one flop longer, so the chain description and the chain
   balance must be checked again. Timing must cover the new shift path and
   the tap's delay on ``scan_en``.

Cost
----

Each figure names the run that made it.

.. list-table::
   :header-rows: 1

   * - item
     - cost
   * - area
     - 11,935.1 um² of spares and 1,647.5 um² of ties, 1.97% of the
       logic's 688,249.1 um² (r38 plan), and 2.01% of r42's 677,052.4 um²
       (r42)
   * - outline
     - ``flow/settings.tcl`` solves the die on r38's cell area, lays the
       grid over that core, adds the 13,582.6 um² of the spares at the
       target of 52% and solves the die again. On the cell area alone the
       die would be 2495.7 x 1782.6 um, and with the spares it is
       2501.0 x 1786.4 um, the same as r38's (which was solved on the
       larger cell area of r34). r42 fills 51.8% of the core less the
       keep-out with the spares counted (690,635 um² of cells and
       1,515,577 um² of SRAMs over 4,261,983 um², r42 floorplan check)
   * - leakage at typical (``sg13g2_stdcell_typ_1p20V_25C.lib``)
     - 0.164 uW, 3.56 nW a grid cluster (r38 plan and r42), against
       11.869 uW of the quiescent state with all zeros on r38
       (``runs/stress_screen.rst``)
   * - timing and power in operation
     - none, since no signal net reaches a spare and none of them switches
   * - input pins on tie cells
     - 1,610 (r42), which the stress set cannot drive. The stress-set
       check leaves the spares and their ties out. With its full set of
       held states on r42 it finds 95.67% of the standard-cell input pins
       driven to both levels (89,381 of 93,424), and 94.10% with the held
       pins of the spares counted (``build/checks/final/stress/summary.txt``).
       It leaves the 46 spare diodes out with the antenna cells, so it
       counts 825 spares and ties with 1,564 held pins
   * - standard cells placed
     - 36,169 of the design and 37,040 with the spares and their ties
       (r42 cell count), 960 under the goal of 38,000, which counts them
       all
   * - tie cells
     - the cell count counts the spares and their ties apart from the
       design's classes. The limit of 700 tie cells and buffers on constant
       nets is for the design's own, 656 on r42 with the 8 revision ties,
       and no buffer on a constant net

As built (r42)
--------------

r42, the layout of release 1.5, was built with these rules. It also times
shift and capture at the stress corners, and global placement caps the
density over the map channels. The anchors follow global placement, so they
moved with that cap. The flow placed 43 clusters (40 grid and 3 anchor)
with 644 spares and 227 ties, and every region had a legal spot. The r42
run finds each cluster with its whole mix (46 of each single cell, 138 of
``sg13g2_mux2_1`` and 92 of ``sg13g2_sdfrbpq_1``) and passes every rule.
The spares are 1.78% of the 36,169 logic cells, and 0.36% in region 4_2
(14 over 3,864), the lowest.

.. list-table::
   :header-rows: 1

   * - reach over
     - max
     - 99th percentile
     - mean
   * - logic cells (36,169)
     - 328.6 um
     - 300.7 um
     - 144.8 um
   * - registers (5,918)
     - 324.8 um
     - 294.8 um
     - 139.4 um

The worst cell is the hold buffer ``hold13616``, 328.6 um from
``grid_0_4``. The anchors went to the following places.

.. list-table::
   :header-rows: 1

   * - cluster
     - centre (um)
     - region
     - registers to the cluster, max
     - mean
   * - ``ring``
     - (1187.04, 773.01)
     - 3_2
     - 549.7 um
     - 187.6 um
   * - ``map``
     - (1585.44, 232.47)
     - 5_0
     - 164.5 um
     - 86.0 um
   * - ``result``
     - (1542.24, 1415.61)
     - 4_3
     - 1010.9 um
     - 155.8 um

In r40 the result cluster lay in region 5_3 at (1604.64, 1370.25) um, with
its registers 253.5 um away on average. Each anchor of r42 lies 18.0 to
21.0 um from the spot that the plan finds for it on r42's final registers,
which is about half its block, by the corner rule of Placement. A grid
cluster lies 13.1 to 18.0 um from the centre of its region for the same
reason, apart from the four that the plan also moves. The three of row 3
over the east SRAMs lie 28.6 to 30.8 um from their centres, and
``grid_2_4`` has the largest offset, 35.4 um (14.0 um east and 32.5 um
north, clear of the keep-out).

Checks
------

``scripts/spare_cells.py`` reads a DEF, the kit's LEFs and
``flow/settings.tcl``. With ``--plan`` it places the clusters on a DEF
without spares, as for this note. Without it, it finds the clusters by name
and measures them the same way, per kind of cell, and fails on:

- a spare or its tie in the keep-out, in the halo of an SRAM or on an SRAM
- a spare or a tie that is not FIXED in the DEF
- a spare input that is not connected, or is on a net other than a tie net
  of its cluster
- a spare output connected
- a tie net with more than 8 loads or with a load that is not a spare of
  its cluster
- a spare flop whose ``CLK``, ``D``, ``RESET_B``, ``SCD`` or ``SCE`` is not
  tied
- a cluster without its scan enable tap, a tap whose ``A`` is not on the
  ``scan_en`` tree, and a tap that drives a net but is not listed as used.
  The tree is the port net and every net below it through buffers and
  inverters, and a tap must see an even count of inverters
- a cluster whose mix differs from the plan, a planned cluster missing, a
  cluster not in the plan, or a ``spare_`` cell of no valid name
- a revision tie pair that does not abut in one row or is not FIXED

``scripts/chain_description.py`` and ``scripts/check_floorplan.tcl`` keep
the spare flops out of the chains and fail on a spare flop input that no
tie cell drives. On r42 ``make check-floorplan CHECK_STAGE=final`` reports
92 spare flops off the chains, every input held by a tie cell. The cell
count (``scripts/cell_count.py``) has classes of its own for spare cells,
spare ties and scan enable taps, and takes a tap as used only when its
output drives a net. The stress-set check (``scripts/stress_pins.py``)
leaves the spares out of its count and prints the figure with them.

``tests/cases/spare_cells/run_faults.py`` adds the planned clusters to a DEF
without spares (or takes a DEF that has them, with ``--spared``), shows that
the check passes it, and then shows the check rejecting 18 faulty copies
(``faults.csv``), among them a spare moved into a halo, a spare input on a
signal net, a spare flop's ``SCE`` on ``scan_en``, a tap tied low, a tap
removed, a tap output connected and an inverter put above a tap. On r42
with ``--spared`` and on r38, before the taps, the check passed the clean
copy and rejected the 14 faults that the list then held. On the detailed
placement of the 163.2 MHz layout with ``--spared`` it passes the clean copy
and rejects all 18. ``dont_touch`` is not in the DEF, and the DEF writes
FIRM as FIXED, so the check sees neither.
