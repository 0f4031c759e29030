Row power of releases 1.0 and 1.2 with wires
=============================================

The row power target compares the power of the workload's full-rate row
(row 9 of frame 2, edges 185,988 to 186,388, 401 cycles, 192 pixels) with
that of release 1.0. Release 1.0 read 45.89 mW and release 1.2 read
34.42 mW, but the own IR script of those commits extracted the routed wires
and never read the extraction back, so their power analysis saw no wire
load. Since commit 111af78 the script writes the extraction and reads it
back, and release 1.3 (r36) reads 38.12 mW with wires. We rebuilt the
routed layouts of releases 1.0 and 1.2 and measured all three rows with
the scripts of commit fba5237, so that the target rests on a like base.

Rebuilds
--------

Each release was cloned at its commit, 70f5629 (r12) and 8c252b8 (r18),
with an empty ``build`` folder, and ``make finish`` ran its own flow from
synthesis to the final DEF, database and GDS. The sign-off command was not
run. One build ran at a time, on a machine shared with other jobs.

========  ==========  ============================
release   commit      wall time of ``make finish``
========  ==========  ============================
1.0       70f5629     4 min 1 s
1.2       8c252b8     3 min 32 s
========  ==========  ============================

Then each clone ran its own ``make check-ir check-layout-metrics
cell-count METRICS_STAGE=final``, and 1.2 its ``make check-row-power
METRICS_STAGE=final``. These read the layout without wires, as the
releases did.

Comparison with the released layouts
------------------------------------

The released databases were not kept, and no record holds a checksum of
them, so a comparison bit for bit cannot be made. We compared every figure
of the layouts that the records hold. All of them match.

Release 1.0, against ``runs/cells.rst``, ``outline.rst``, ``index.rst``,
``ir_workload.rst`` and ``signoff.csv`` of 70f5629, and the 1.0 section of
``runs/release.rst`` at commit fba5237:

=============================================  ===================================  ==========
figure                                         recorded                             rebuilt
=============================================  ===================================  ==========
synthesized cells, with and without macros     32,542 and 32,526                    the same
cells after global placement                   38,417                               38,417
cells after detailed placement                 40,324                               40,324
cells after the clock tree                     44,325                               44,325
cells after global routing                     45,387                               45,387
standard cells as placed                       45,744                               45,744
cell count by class, fill and macros           ``runs/cells.rst``                   equal, line for line
cell area (um²)                                761,738                              761,738
die (um)                                       2540 x 1814.3                        the same
global route overflow, after repair            0, 9 gcell edges                     0, 9
routed wire length (um)                        3.44957e+06 (sign-off)               3,449,571
setup after the ECO, own extraction (ns)       +0.103                               +0.103
utilization, core less keep-out                51.8%, core 4,396,717 um²            the same
hold buffers                                   5.93%, 3,899 cells of 45,186 um²     the same
shift skew, worst group                        0.243 ns, group 3 slow,              the same
                                               1.310 to 1.554 ns
own IR, estimate, VDD and VSS                  0.66%, 0.65% (77.42 mW)              the same
own IR, workload row, VDD and VSS              0.43%, 0.45% (45.89 mW)              the same
own IR, shift, VDD                             0.25% (32.04 mW)                     the same
workload pins annotated                        154,930 of 158,069                   the same
=============================================  ===================================  ==========

Release 1.2, against ``runs/index.rst``, ``stream_cut.rst`` and
``signoff.csv`` of 8c252b8, and the records of r18 at commit fba5237
(``runs/cell_causes.rst``, ``placement_trees.rst`` and the 1.2 section of
``runs/release.rst``):

=============================================  ===================================  ==========
figure                                         recorded                             rebuilt
=============================================  ===================================  ==========
synthesized cells, with and without macros     30,907 and 30,891                    the same
cells after global placement                   35,464                               35,464
cells after detailed placement                 36,947                               36,947
cells after the clock trees                    39,021                               39,021
cells after global routing                     42,085                               42,085
standard cells as placed                       42,267                               42,267
cell classes, remapped gates, gated registers  ``runs/cell_causes.rst``             equal
cell area (um²)                                745,417                              745,417
die (um)                                       2527.5 x 1805.3                      the same
global route setup, overflow after repair      -0.132 ns, 1 gcell edge              the same
routed wire length (um)                        3.50017e+06 (sign-off)               3,500,171
utilization, core less keep-out                51.9%, core 4,354,989 um²            the same
hold buffers                                   5.86%, 3,596 cells of 43,680 um²     the same
shift skew, group 0 slow                       0.294 ns, 1.014 to 1.307 ns          the same
own IR, functional VDD, estimate and workload  0.63%, 0.44%                         the same
own IR, shift, VDD                             0.25%                                the same
row power, without wires                       34.42 mW                             34.42 mW
=============================================  ===================================  ==========

The cell classes of 1.2 are the same from 8c252b8's ``cell-count`` and
from that of commit fba5237. The wire length on the sign-off side is the sign-off command's figure, and on the
rebuilt side the router's after the ECO. They agree to the six digits that
``signoff.csv`` keeps.

Not compared: the sign-off slacks (+0.178 and +0.091 ns in 1.0, +0.161
and +0.042 ns in 1.2), the sign-off power on the workload and every other
figure that only the sign-off command makes, because it was not run. The
hand-off constraint lines (``PASS func: ...``) were not compared, since
``make handoff`` was not run. ``runs/layout.png`` is stored scaled to
800 pixels, so its bytes cannot be compared with a new picture.

The rebuilds therefore match the released layouts in every recorded
figure, but they are not proven identical bit for bit. For the next
rebuild, the checksums of these are:

=======  ======================  ================================================================
release  file                    sha256
=======  ======================  ================================================================
1.0      ``final.def``           d02d80fd02cac057b14ba58e65a509a86268685af470659551ed64a01dbaa8d6
1.0      ``road_refiner.gds``    c46fa6c5cc19aa0184b3f321b759e83ca454cee73020c663ab050a4da5b0532f
1.2      ``final.def``           8a85ed6c394ffa92a832eeb89c7c2b8af70a2d093f477dd8d13b13c14fd9da75
1.2      ``road_refiner.gds``    0c9c881f6a6b4139117da318c77befca03ff7f5a1c565c02c65addf02d41b87c
=======  ======================  ================================================================

Measurement with wires
----------------------

In a clone of commit fba5237, for each final layout:

.. code-block:: text

   make -o $FLOW/final.def check-ir METRICS_STAGE=final FLOW_DIR=$FLOW \
       METRICS_DIR=$OUT/metrics WORKLOAD_ROOT=$OUT/activity
   make -o $FLOW/final.def check-row-power METRICS_STAGE=final FLOW_DIR=$FLOW \
       METRICS_DIR=$OUT/metrics WORKLOAD_ROOT=$OUT/activity

``-o`` keeps make from rebuilding ``final.def``. Its content stamps differ
from those of an old build, so the current Makefile would otherwise run its
own flow into that build's folder. Each layout has its own
``WORKLOAD_ROOT`` because all three netlists are named ``final.v`` and
would share one activity folder. The scripts were not changed. They read
the old layouts without an error, since the supply taps and the
functional constraints are the same in all three commits. r36 was
measured from a copy of its flow folder, which was read and not written.

The workload activity was simulated with the current testbench on each
release's own final netlist. For 1.0 and 1.2 the SAIF is equal, bit for
bit, to the one that the release's own scripts wrote, so the rows below
differ only in the wires.

Results
-------

Row power over the full-rate row, typical corner:

========  ======  ======================  ======================  ==========
release   layout  without wires, record   without wires, rebuilt  with wires
========  ======  ======================  ======================  ==========
1.0       r12     45.89 mW                45.89 mW                51.51 mW
1.2       r18     34.42 mW                34.42 mW                39.54 mW
1.3       r36     not read                not read                38.12 mW
========  ======  ======================  ======================  ==========

The re-measure of r36 gave the recorded 38.12 mW again, with IR of 0.93%
(estimate) and 0.81% (workload) on VDD.

By group, in mW (the timer's report sums to the total before rounding):

====================  ===========  ===========  ===========  ===========  ===========
group                 1.0 without  1.0 with     1.2 without  1.2 with     1.3 with
====================  ===========  ===========  ===========  ===========  ===========
clock network         8.39         10.7         5.12         7.28         6.82
registers             17.5         18.5         9.73         10.6         10.2
combinational logic   3.89         6.21         3.46         5.60         5.00
macros                16.1         16.1         16.1         16.1         16.1
in all                45.89        51.51        34.42        39.54        38.12
====================  ===========  ===========  ===========  ===========  ===========

The wires add switching power alone. In 1.0 it rises from 5.07 to
10.6 mW, while the internal power stays at 40.8 to 40.9 mW. The macros'
16.1 mW is internal power and does not change.

Own IR of the same runs with wires, at 1.25 times each load (limit 2%):

========  ==================  ==================  ============
release   estimate, VDD/VSS   workload, VDD/VSS   shift, VDD
========  ==================  ==================  ============
1.0       1.01%, 0.91%        0.66%, 0.59%        0.40%
1.2       0.83%, 0.85%        0.55%, 0.60%        0.48%
1.3       0.93%, 0.63%        0.81%, 0.47%        0.65%
========  ==================  ==================  ============

Target
------

On the like base the target is 15% under 1.0's 51.51 mW, a limit of
43.78 mW. Release 1.3's 38.12 mW is 26.0% under it and meets the target.
Release 1.2's 39.54 mW would be 23.2% under. Against the old base without
wires (45.89 mW) 1.3 had read 16.9% under.

``check-row-power`` still compares with 45.89 mW (``ROW_POWER_BEFORE_MW``
in ``scripts/metrics.mk``). With ``ROW_POWER_BEFORE_MW=51.51`` on the
command line, the same reports give:

.. code-block:: text

   FAIL row power: 51.51 mW over the full-rate row, 0.0% under 51.51 mW, limit 43.78 mW
   PASS row power: 39.54 mW over the full-rate row, 23.2% under 51.51 mW, limit 43.78 mW
   PASS row power: 38.12 mW over the full-rate row, 26.0% under 51.51 mW, limit 43.78 mW

Not run
-------

- The sign-off command on either rebuild, so no sign-off figure of 1.0 or
  1.2 was checked again, nor DRC or LVS.
- ``make handoff`` and the ``-bad`` targets on the rebuilds.
- The current ``check-layout-metrics`` on the old layouts, so the shift
  skew of 1.0 and 1.2 with wires is still unknown.
- A reading of r36 without wires, and a second rebuild of either release
  to show that the flow repeats itself.
- r36 itself was not rebuilt here. Its row comes from a copy of its flow
  folder.
- Release 1.1 (r17, 33.88 mW without wires).
