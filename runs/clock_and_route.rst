Clock trees and routing
=======================

r3: with a 160 um buffer distance the group trees were 20 to 34 levels deep
(1.75 to 2.4 ns). Without it they are 7 to 11 levels and the four groups
balance. Capture port budgets were first read before the capture scenes
existed, so they had no reference pin and hold repair added 2,340 buffers
that served nothing; the scenes are now defined first.

r4: with the layer adjustments of 0.65, 0.5 and 0.15 the global route
overflowed by 11,753 tracks, all at the west mouths of the map column's
channels (x 1700 to 1900 um). Lower adjustments reduced it step by step
(0.3/0.2/0.15: 3,772; 0.15/0.05/0: 582) and none gave 0, so routing runs
without adjustment. A 0.65 ns hold buffer had also landed on a setup
critical path; hold repair now keeps 0.3 ns of setup margin at the tree and
0.1 ns at global route.

r5: the first GDS was merged 31 minutes into the back-end work. The router
left 48 off-grid markers on TopMetal2: the taps at 1/6 and 5/6 of the die
width fall between 5 nm grid points in the power grid script. The ECO stage
snaps them; the fix belongs in ``flow/power_grid.tcl``.

r6: sign-off read -0.198 ns where the flow read +0.10 ns. The flow's
extraction used near-zero via resistance; it now uses the kit's rules and
the LEF cut resistances, as sign-off does.

r8: after the ECO's design-rule round, sign-off timing passed in all four
modes (slack, electrical, clocks, sdc, constrained, exceptions):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, fast
   * - func
     - +0.118 ns
     - +0.072 ns
   * - mbist
     - +0.118 ns
     - +0.072 ns
   * - shift
     - +2.31 ns
     - +0.110 ns
   * - capture
     - +17.1 ns
     - +0.098 ns

Hold buffers took 43,635 um², 5.5% of cell area (limit 10%). Register skew
within each group is at most 0.185 ns at slow (shift limit 0.6 ns). In
capture the group means spread over 0.65 ns, which costs capture hold
buffers. Utilization was 55.0%, above the 52% target, on the provisional
2480 x 1772 um die.
