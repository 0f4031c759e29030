Hold buffers at input ports, r36
================================

r36 places 1,614 hold buffers, and ``scripts/cell_causes.py`` counts 168 of
them as "from input ports" (r17: 87, r18: 33, r34: 189). Each of the 168
sits between an input pin and the registers that sample it, on 92 ports.
We timed every such port with and without its cells in each mode, ran the
ECO's hold repair of r36 again to see what it read, and rebuilt r36 from its
detailed placement with two flow changes, after which none is left in the
class.

Runs
----

==========================================================  ==========  ======
run                                                         input port  hold
                                                            class       cells
==========================================================  ==========  ======
r36, release 1.3                                            168         1,614
r36a, ECO round 1 of r36 re-run from its routed database    168         1,614
r36b, r36a without the ECO's capture balance                145         1,489
r36c, r36a with an ECO hold margin of 0.0 ns                210         1,565
r36d, r36 rebuilt from its detailed placement               168         1,614
r36e, r36d with both changes proposed below                 0           1,443
r36f, r36d with the delayed inputs alone                    0           1,579
==========================================================  ==========  ======

r36a to r36c ran the first ECO round of ``flow/eco.tcl`` in memory on r36's
``detail_route`` database and extraction, up to and past its hold repair,
and wrote a DEF for the count. r36a inserts and resizes as many cells as
r36's ECO did (261 and 107), and its DEF gives r36's classes. r36d to r36f
ran the stages from the clock tree to the ECO on the flow of release 1.3, in
a folder of their own and with 2 threads where the settings ask 4 and 8.
r36d's ``eco.def`` is identical to r36's, so r36e and r36f differ from r36
by the changes alone.

The slacks below come from one timer session per mode and corner on r36's
final DEF and its extraction (``final_slow.spef``, ``final_fast.spef``),
with the SDC read after the parasitics as sign-off reads it. For each hold
cell we took the worst hold path through it. "Without" is that slack less
the delay of the hold cells on the path, their own delay and the wire into
each. The shorter wire left after taking a cell out is not modelled.

Trace by port group
-------------------

Every binding check is at the fast corner. The launch is the input delay's
``-min 0.0``, counted from the reference register that ``at_mean_arrival``
picks, at its early clock arrival. The capture is the port register's late
arrival. Times and slacks are in ns. The census and ``map_tready`` checks
read the same in func, in mbist and in the flow's own constraints.

.. list-table::
   :header-rows: 1

   * - ports
     - cells
     - mode
     - launch
     - capture registers
     - with
     - cells add
     - without
   * - ``census_left``, ``census_right`` (64)
     - 116
     - func
     - ``core_clk`` at ``u_map_stream.skid_data[55]``, 1.000 (mean 1.054)
     - ``u_census_input.port_left``, ``port_right``, 1.133 to 1.153
     - +0.137 to +0.250
     - 0.146 to 0.271
     - -0.062 to +0.016
   * - ``census_valid``, ``census_line_start``, ``census_frame_start``
     - 4
     - func
     - as above
     - ``port_valid``, ``port_line_start``, ``port_frame_start``, 1.145
     - +0.153 to +0.156
     - 0.123 to 0.154
     - -0.000 to +0.029
   * - ``map_tready``
     - 1
     - func
     - as above
     - ``u_map_stream.skid_valid``, 1.105
     - +0.128
     - 0.092
     - +0.035
   * - ``ring_in_data`` (11), ``ring_in_valid``
     - 20
     - capture
     - ``capture_clk`` at ``u_ring_registers.lateral_gain[6]``, 1.153 (mean 1.214)
     - gated ring fields (``inv_cell_aspect`` and others), ``u_ring_slave``, 1.276 to 1.291
     - +0.157 to +0.184
     - 0.038 to 0.149
     - +0.028 to +0.139
   * - ``scan_in[1]`` to ``[3]``
     - 7
     - capture
     - as above
     - first flops of chains 1 to 3 (group 0), 1.250 to 1.277
     - +0.149 to +0.183
     - 0.091 to 0.133
     - +0.048 to +0.058
   * - ``scan_in[5]`` to ``[11]``, ``scan_in[15]``
     - 17
     - capture
     - as above
     - first flops of chains in groups 1 to 3 and the ring, 1.242 to 1.293
     - +0.135 to +0.181
     - 0.102 to 0.173
     - +0.006 to +0.052
   * - ``mbist_en``
     - 3
     - capture
     - as above
     - ``u_mbist_en_sync.first_stage`` (group 0), 1.284
     - +0.154
     - 0.134
     - +0.020

``test_mode``, ``scan_en`` and the two resets have no cell in this class.
One cell was placed at the tree stage and 55 at global route, all on census
ports but the one on ``map_tready``, and the ECO made 40 of them delay
cells. The ECO placed the other 112.

Causes
------

The port check at the fast corner. The census data bits are the only ports
whose hold fails without cells. ``census_right[5]`` in func at the fast
corner, with its cell left out of the path:

.. code-block:: text

   1.0001    1.0001   clock network delay (propagated)
   0.0028    1.0029 v census_right[5] (in)
   0.0374    1.0403 v input7597/X (sg13g2_buf_1)
   0.0002    1.0405 v u_census_input.port_right[5]$_DFF_P_/D
   1.1483    1.1483   clock network delay (propagated)
   0.0500    1.1983   clock uncertainty
  -0.0961    1.1022   library hold time
                      slack -0.062

The reference register arrives early at 1.000 ns, 0.054 ns before the mean
of 1.054 ns. The port register arrives 0.038 ns after the mean at its
midpoint and late at 1.148 ns, so the check spans 0.148 ns of clock, and
0.05 ns of uncertainty less the flop's hold time of -0.096 ns leave 0.102 ns
for a port path of 0.040 ns. The 68 census port registers lie 0.040 ns after
the mean at their median, at the 66th percentile of the 5,024
``core_clk`` registers. At the slow corner the flop's hold time is
-0.23 ns, and the same paths hold without cells (+0.006 ns at worst).

The repair's level for port paths. In r36a the hold repair found 59
endpoints under its margin of 0.02 ns: census port registers, the flop of
``scan_in[7]`` and SRAM pins. It also put new cells on the other input
paths that read under about 0.135 ns at the fast corner in the same
session. The highest one padded was ``ring_in_data[3]`` at +0.133 ns, the
lowest left alone ``ring_in_data[10]`` at +0.139 ns, and two ports were
exceptions (``scan_in[0]`` at +0.068 ns, ``map_tready`` at +0.128 ns). With
a margin of 0.0 ns (r36c) the level fell by about 0.02 ns, so the repair
keeps about 0.115 ns on port paths beyond its margin. Paths between
registers are hardly padded this way: in r36b, 3 of the 47 new cells on
register paths went to paths over the margin, against 21 of the 89 on port
paths. On r36 the level put 46 cells on 25 ports that hold 0.02 ns or more
without them in every sign-off mode and corner (``ring_in`` 20,
``scan_in`` 21, ``mbist_en`` 3, one each on ``census_line_start`` and
``map_tready``). It also put 55 cells more than one each on the 67 ports
that do need delay.

Leg buffers added within the limits. The ECO's capture balance runs on
extracted wires and adds a leg buffer while that lowers the score, even when
both spreads are within their limits:

.. code-block:: text

   capture balance eco, 0 leg buffers: score 0.80, slow 0:2.994 1:2.935 2:2.975 3:3.054, fast 0:1.281 1:1.220 2:1.225 3:1.284
   capture balance eco, 2 leg buffers: score 0.54, slow 0:2.994 1:3.035 2:3.075 3:3.054, fast 0:1.281 1:1.262 2:1.267 3:1.284

Without that step (r36b) the ECO inserts 136 hold cells instead of 261. The
input port class falls to 145, ``ring_in`` from 20 to 7 and ``scan_in[4]``
to ``[11]`` from 16 to 6, whose registers hang behind the legs of groups 1
and 2. The class "between scan groups" falls by 100. In r36f a single leg
buffer on group 1, added at a score of 0.76, cost 134 cells between groups.

The constraints. Every budget is the limits file's, with ``-min 0.0`` from
the mean arrival, so we found nothing to change there. The flow reads its
SDC before the parasitics and takes one reference register for both
corners, where sign-off reads it after them and takes one per corner. On
r36's final database the flow's launch for ``core_clk`` at the fast corner
is 1.0003 ns against sign-off's 1.0001 ns, but for ``capture_clk`` it is
1.121 ns against 1.153 ns, so the flow asks 0.031 ns more of every capture
port path than sign-off does. That adds to the padding of ``ring_in`` and
``scan_in``. We propose no change for it, because the delayed inputs below
clear the repair's level by more. One further mismatch costs no cells:
``test_ports.sdc`` times ``mbist_*`` on group 1's clock in shift while
``u_mbist_en_sync`` sits in group 0, which holds +9.1 ns without its cells.

From r18 to r36
---------------

r18's database is not at hand, so we did not time it. The class moved from
87 to 33 between r17 and r18 on the same flow and constraints, so it moves by
tens of cells with the layout alone. On r36 it is made of three parts.

- The census check has not changed since release 1.0. Whether a census port
  needs delay depends on where ``core_clk``'s tree puts the 68 port
  registers, which sit together at the west edge and move as one. On r36
  they are 0.04 ns late. The trees were built anew in 1.3 (buffers only
  from r20, SRAM clock pins moved up from r26, the outline solved again for
  r36), and none of these steps aims at the port registers.
- Release 1.3 gave each ring field its own clock gate, so ``ring_in`` now
  reaches the field registers without the load multiplexer in between, and
  falls under the repair's level in capture. Capture on one clock counts
  ``ring_in`` and ``scan_in`` from the mean of all groups, whose means lie
  within 0.020 ns of each other at the fast corner on r36.
- The ECO's balance of r36 added two leg buffers within the limits, 23
  cells in this class.

The repair's level for port paths applies to every run, so each port path
under 0.135 ns at the fast corner gets cells, whatever it needs.

Proposed changes
----------------

Both changes are in the flow. The constraints stay as they are, and every
port keeps its hold check at 0 ns from the mean arrival.

- Delayed inputs. At the tree stage the port buffer of each input that goes
  straight to registers becomes ``sg13g2_dlygate4sd3_1``, before the port
  buffers are made dont_touch (``delayed_inputs`` and ``input_delay_cell``
  in ``flow/settings.tcl``, 101 ports: ``census_*``, ``ring_in_*``,
  ``scan_in*``, ``mbist_en``). It adds about 0.21 ns at the fast corner and
  0.5 ns at the slow one, which lifts every such path over the repair's
  level. ``map_tready`` is left out, since its setup slack is 0.67 ns at the
  slow corner. In r36e the census inputs keep at least 1.49 ns of setup at
  the slow corner (``census_line_start``, func), and the others at least
  12.3 ns (``mbist_en``, shift).
- A target for the routed balance. ``balance_capture`` stops once the score
  is at or under a target, and the ECO passes ``capture_balance_target``
  (0.8 of each limit). The tree stage balances on estimates as before.

r36 against r36e, the flow's own figures at the end of the ECO and the
timer sessions above on each ``eco.def`` with its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - r36
     - r36e
   * - hold buffers
     - 1,614
     - 1,443
   * - of them from input ports
     - 168
     - 0
   * - of them "other" (registers to output ports)
     - 34
     - 60
   * - hold buffer area (um²)
     - 17,984
     - 16,529
   * - setup and electrical repair buffers, with the port buffers
     - 6,286
     - 6,358
   * - standard cells as placed
     - 37,491
     - 37,385
   * - setup, hold (flow, ECO round 1)
     - +0.101, +0.057
     - +0.097, +0.049
   * - capture spread, slow and fast (ECO round 1)
     - 0.085, 0.020
     - 0.114, 0.064
   * - worst hold from a data or scan input, fast, all modes
     - +0.127 (``map_tready``)
     - +0.110 (``map_tready``)
   * - worst hold from a census data port, func, fast
     - +0.137
     - +0.156
   * - worst setup from a census data port, func, slow
     - +2.26
     - +2.23

The "other" class gained 26 cells, 22 of them from ring registers to the
``ring_out`` ports. The ECO of r36e put no buffer on group 2's leg, so the
ring registers launch about 0.045 ns earlier at the fast corner than on
r36. r36f has 60 as well. The repair class counts the 101 port buffers,
now delay cells of about twice the area, and moved by 72 cells.

Not run
-------

- The sign-off command on r36e. r36e stops after the ECO (no fill, GDS,
  DRC or LVS), and its timing was read on the flow's own extraction only.
- The equivalence check of r36e, and the project's own checks on it.
- The changes on the current flow, which since release 1.3 gives the SRAM
  clock nets strong drivers and keeps the sizes of the ``scan_en`` tree.
  r36e was built on the flow of release 1.3.
- r18 and r34, whose databases we did not have.
- The global-route stage alone. Its 55 cells were judged on estimates with
  a margin of 0.04 ns, and we did not re-run its repair to read them.
- Why the repair keeps about 0.115 ns on port paths. We measured the level
  and did not trace its cause in the tool.
- The balance target alone in a rebuild. It was measured in the ECO re-run
  (r36b) only.

r39: the change on the current flow
-----------------------------------

We applied both parts to the flow of r38 (SRAM clock drivers and held
``scan_en`` sizes) and rebuilt from synthesis. The tree stage made the 101
port buffers delay cells, but global routing then ended with overflow on
one gcell edge (two after its repair), so detailed routing refused to
start:

.. code-block:: text

   port buffers: 241, 3 of them added, 101 made sg13g2_dlygate4sd3_1
   global route overflow: 1 gcell edges
   after repair overflow: 2 gcell edges
   Error: detail_route.tcl, 18 global routes overflow on 1 gcell edges, so detailed routing does not start

We did not find the overflowing edge's cause in the time left for the
release, so the change stays out of it and release 1.4 keeps r38, whose
input-port class is 101 hold cells (r36: 168), with no delay cells at the
ports. The class on r38 was not traced port by port.
