The base with spare cells, r40 to r42
=====================================

Release 1.5 lays out the base for metal-only changes: the spare clusters of
``doc/spare_cells.rst``, the ``REVISION`` tie pairs, and three flow changes
that the release owed: the delay cells at the inputs that go straight to
registers (r39's cure of the input-port hold cells), hold repair at the
stress corners, and a cure for the crowded mouth of the map channels that
stopped r39. Each layout was built from synthesis with the flow of its
commit; r40 and r42 were judged by the sign-off command on the working build.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - r38 (release 1.4)
     - r40
     - r41
     - r42
   * - standard cells as placed, without spares
     - 37,075
     - 36,606
     - 37,417
     - 36,169
   * - spare cells and spare ties
     - none
     - 552 and 184
     - 644 and 227
     - 644 and 227
   * - placed with the spares (sign-off goal 38,000)
     - 37,075
     - 37,342
     - 38,288
     - 37,040
   * - hold buffers
     - 1,286
     - 1,220
     - 1,670
     - 637
   * - of them into SRAM pins
     - 665
     - 644
     - 
     - 403
   * - between scan groups
     - 296
     - 390
     - 
     - 105
   * - within one group
     - 175
     - 66
     - 
     - 40
   * - from input ports
     - 101
     - 2
     - 
     - 0
   * - other
     - 49
     - 118
     - 
     - 89
   * - hold buffers, share of cell area
     - 1.9%
     - 1.9%
     - 2.3%
     - 1.2%
   * - tightest global-route area, whole route
     - 
     - 136% at the bank 2/3 mouth
     - 137% at the same mouth
     - 125% at the line bank 4/5 channel
   * - gcell edges over, whole route and after repair
     - 0 and 0
     - 0 and 8
     - 0 and 13
     - 0 and 0
   * - setup, sign-off (ns)
     - +0.180
     - +0.128
     - +0.101 own
     - +0.179
   * - hold at 1.32 V and 1.65 V, sign-off (ns)
     - +0.035, +0.025
     - +0.057, +0.027
     - +0.045 own
     - +0.026, +0.029

r40 is the flow of release 1.4 with the spares, the revision ties and r39's
two changes. so40 passed all 30 checks. The input-port class fell from 101
to 2 and the whole global route had no overflow, so the delay cells work on
this flow too. The tightest area of its global route was the same spot as
r39's overflow, at 136% of what detailed routing can fill:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1684.8, 518.4) (1713.6, 547.2) um: 136% of what detailed routing can fill; 2.2% of the die is above 100%.

r41 added the stress scenes to every stage from the clock tree on, and
each cluster a third mux and an antenna diode (the spare review). The hold
repair padded ends that already met its margin at the new scenes as well,
and r41 ended with 1,670 hold cells and 38,288 placed cells with the spares,
over the sign-off goal.

r42 has two more changes. The map channels are capped in density at global
placement, and the hold repairs pad only the ends that miss their margin
(``tools/layout_hooks.tcl``). The cells fell to 36,169 and the hold buffers
to 637, the stress corners included.

The crowded channel mouth
-------------------------

We read the router's capacity and usage by gcell at the west mouth of the
channel between current banks 2 and 3 (x = 1692.0 um, the 16 gcell rows of
the channel) in r40's whole global route, and routed once more with every
signal net removed to find the blocked tracks. The last column is r40's
flow with the density cap below, rebuilt from the floorplan.

========= ====== ======= ================= ====================
layer     tracks blocked r40 wires (free)  with the cap (free)
========= ====== ======= ================= ====================
Metal3 H  274    12      246 (94%)         145 (55%)
Metal5 H  274    36      226 (95%)         170 (71%)
Metal2 V  240    26      126 (59%)         86 (40%)
Metal4 V  240    26      178 (72%)         168 (68%)
========= ====== ======= ================= ====================

The horizontal layers are short. Of the 470 wires through the mouth, 389
belong to logic that global placement put in the channel from the west
(1,338 of its 1,690 cells touch no net of a bank 2 or 3 pin), 44 to cells
beside the SRAM pins, 16 go to SRAM pins and 21 pass through. The channel
is open only at its west end, so every wire of a cell in it leaves by that
mouth. The via stacks of the TopMetal1 strap at x = 1692.7 take 36 Metal5
tracks. A wider channel (125 um) filled with more logic and kept the mouth
at 92%; a narrower one, a spare cluster taken out of the mouth and the bank
moved a row made no difference. A density cap of 40% over each map channel,
for global placement only, gave mouths of 66 to 70% and no overflow at
three placement seeds. Detailed placement takes such a blockage as hard, so
it is removed after global placement. Of the 512 SRAM read registers, 418
to 431 stay in their channels (r40: 509), with 1.08 ns or more of setup.

Cost of the stress corners
--------------------------

In memory on r38's ECO database, the hold repair with a margin of 0.05 ns
found 1 end under it without the stress scenes and 69 with them, 68 at a
stress scene alone. Padding only those ends took 62 cells; run as the
stages ran it, padding ends that met the margin too, it took 1,402. In the
flow, r41 against r40 shows the second kind of cost (+450 hold cells), and
r42 the first: with the stress corners judged by every stage, it has fewer
hold cells than r38 without them. Each clocked stage now reads the stress
constraints and takes about 3 minutes instead of 1, and a session needs up
to 8.4 GB.

Not run
-------

- The whole sign-off on r41, which the placed-cell goal would have failed.
- The hand-off views, the row power and the IR checks on r40 and r41.
- The channel cap at other values than 25, 35, 40, 50 and 60% (no overflow
  at any of them; 40% chosen for the mouths under 71%).
