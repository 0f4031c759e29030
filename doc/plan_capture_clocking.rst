Capture clocking plan
=====================

In the next release every scan group captures on ``scan_clk0``. Shift stays
as it is, with each group on its own scan clock and the four edges 10 ns
apart. A clock mux in front of the root mux of groups 1 to 3 passes the
group's own scan clock while ``scan_en`` is high and ``scan_clk0`` while it
is low. The group trees are balanced from the ``scan_clk0`` pin as they are
today from the ``core_clk`` pin. Capture then has one clock inside the
block, and a path between two groups carries neither the tester's 0.3 ns of
pin skew nor the difference between the four pins' trunks. Together these
cost about 960 of r17's hold cells.

Clock selection
---------------

=============================================  ============  ======================  =============  ============
tree root                                      func          shift                   capture        mbist
=============================================  ============  ======================  =============  ============
group 0, ``u_core_clock_mux0``                 ``core_clk``  ``scan_clk0``           ``scan_clk0``  ``core_clk``
groups 1 to 3, ``u_core_clock_mux1`` .. ``3``  ``core_clk``  ``scan_clk1`` .. ``3``  ``scan_clk0``  ``core_clk``
ring, ``u_ring_clock_mux``                     ``ring_clk``  ``scan_clk2``           ``scan_clk0``  ``ring_clk``
=============================================  ============  ======================  =============  ============

The root muxes still select on ``test_mode``. Their test input becomes the
group's test clock ``group_test_clk[g]``, and for groups 1 to 3 that is the
output of a new ``clock_mux``:

.. code-block:: systemverilog

   clock_mux u_scan_clock_mux1 (
       .functional_clk (scan_clk0),
       .test_clk       (scan_clk1),
       .test_mode      (scan_en),
       .clk            (group_test_clk[1])
   );

The wrapper calls its select ``test_mode``, and here it takes ``scan_en``.
Group 0 shifts and captures on the same pin, so ``group_test_clk[0]`` is
``scan_clk0`` and needs no mux. The ring root takes ``group_test_clk[2]``
instead of ``scan_clk2``, so the ring registers stay on the clock of the
strip that holds them in shift and in capture alike.

We also considered capture on ``core_clk``, with the root muxes selecting
on ``test_mode & scan_en``. The trees would then be exactly the functional
ones. It was not chosen, because the SoC would have to hand ``core_clk`` to
the tester in test mode and hold it low at every switch between shift and
capture. It stays the fallback (see Risks).

Switching between shift and capture
-----------------------------------

``scan_en`` now also selects the clock of groups 1 to 3 and of the ring. A
sg13g2_mux2_2 with both data inputs low keeps its output low while its
select changes, so the switch gives no glitch and no short pulse as long as
every scan clock is low at that moment. A change inside a pulse would cut
that group's pulse short or add one. The tester must:

- change ``scan_en`` only while all four scan clocks are low,
- leave at least 5 ns from the last falling edge to the change, and at
  least 10 ns from the change to the next rising edge.

The rule covers every change of ``scan_en`` while ``test_mode`` is high,
including its rise at the entry to test mode and its fall at the exit.
While the chains shift, two of the staggered clocks are high at any time,
so the tester must stop the clocks around each switch, with all four low
for at least 15 ns. The testbench stops them for one scan period.

The delay from the ``scan_en`` pin to the three select pins must stay under
5 ns at the slow corner, so that the select settles inside that window.
The timer infers no check on the select of a mux, so this limit is our own
check. ``scripts/layout_metrics.tcl`` reports the latest arrival at the
three select pins in capture at the slow corner and fails above 5 ns, on
the tree stage and on the final layout. On r17 the ``scan_en`` loads next
to the root muxes are reached 1.53 to 2.78 ns after the pin at the slow
corner.

The clock gates keep ``scan_en`` on their test enable as before, and their
latches are transparent while the clock is low, so they see the same
window. Every scan enable must settle within the 10 ns before the next
rising edge, which ``capture.sdc`` times (see Constraints). On r17 the
latest of the 6,009 scan enables is reached 4.60 ns after the pin at the
slow corner.

Tree balance
------------

The trees below the root muxes do not change. The ``core_clk`` trunk is
balanced against them. Group 3's tree is about 0.15 ns deeper than the
others, and the trunk reaches its mux that much earlier. Each scan pin has
its own short trunk without that allowance, so in capture group 3 is
0.28 ns later than group 1 at the fast corner. Mean clock arrival at the
registers of r17, at the fast corner (ns):

=====  ===================  ===================  ===================  ===================
group  ``core_clk`` at the  ``core_clk`` at the  scan pin at the      scan pin at the
       root mux             registers            root mux             registers
=====  ===================  ===================  ===================  ===================
0      0.425                0.905                0.219                0.698
1      0.438                0.886                0.183                0.631
2      0.472                0.894                0.271                0.702
3      0.312                0.919                0.302                0.910
=====  ===================  ===================  ===================  ===================

The spread of the four group means is 0.033 ns for ``core_clk`` and
0.279 ns for the scan pins, and 0.094 and 0.663 ns at the slow corner.
The ring tree hangs off group 2's scan pin today and off
``group_test_clk[2]`` in the plan, so it arrives with group 2 in both
(0.71 ns against 0.69 ns in capture, fast).

The tree builder runs with ``scan_en`` and ``test_mode`` free, so
``scan_clk0`` reaches all four roots through the new muxes and is built
and balanced as one clock with four branches, in the same step and to the
same target as ``core_clk``. The group means of ``capture_clk`` must lie
within 0.10 ns of each other at the fast corner and 0.15 ns at the slow
corner. Sign-off gives no figure per group, so
``scripts/layout_metrics.tcl``, which prints the spread in capture today,
fails above these limits, on the tree stage and on the final layout. The
skew between gated and free branches within a group stays as r17 has it
(group means of the free registers 0.02 to 0.05 ns earlier, fast), because
the clock gates do not move.

RTL change
----------

Only ``road_refiner`` changes. It gains ``u_scan_clock_mux1`` .. ``3``
and the net ``group_test_clk[3:0]``, root mux g takes ``group_test_clk[g]``
on its test input and ``u_ring_clock_mux`` takes ``group_test_clk[2]``.
``clock_mux`` stays as it is, so the new muxes are the same dont_touch
cell. ``core_group_clk`` and the names of the root muxes stay, and the flow
still finds the roots by name. No port is added, removed or renamed, and
``scan_clk1`` .. ``3`` are used in shift only.

The specification's clock table loses ``capture_clk1`` .. ``3`` and its
mode table gives ``scan_clk0`` as the capture clock of every group. Its
top-level instances gain ``u_scan_clock_mux1`` .. ``3``, and the entry of
``u_ring_clock_mux`` names ``group_test_clk[2]``. The 0.35 ns between
capture clocks goes from the uncertainty rule, the rule on the four pins in
capture is replaced by the switching rule above, and the hold figures under
Budgets follow the new layout. The ``related_clocks`` entry of the
sign-off configuration goes.

Outside the RTL the change touches ``constraints/capture.sdc`` and
``flow.sdc``, ``scripts/layout_metrics.tcl`` (the two limits above),
``flow/handoff_constraints.tcl``, ``signoff/road_refiner.toml`` and the
notes below.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 26 34 28

   * - mode
     - clocks
     - case analysis
     - uncertainty (hold, setup)
   * - func
     - ``core_clk`` 7.352 ns, ``ring_clk`` 40 ns
     - ``test_mode``, ``scan_en``, ``mbist_en``, scan inputs and scan
       clocks 0
     - 0.05, 0.22 and 0.05, 1.2 (unchanged)
   * - shift
     - ``scan_clk0`` .. ``3``, 40 ns, rising at 0, 10, 20 and 30 ns
     - ``test_mode`` 1, ``scan_en`` 1, resets 1
     - 0.05, 1.2 (unchanged)
   * - capture
     - ``capture_clk`` on ``scan_clk0``, 40 ns
     - ``test_mode`` 1, ``scan_en`` free
     - 0.05, 1.2 for every path, between groups too
   * - mbist
     - as func
     - as func, ``mbist_en`` 1
     - as func (unchanged)

In ``capture.sdc`` the three extra clocks and the pin skew loop go, and
``test_clocks`` names ``capture_clk`` four times, so every scan and
functional port keeps its 16 ns budget, now from the mean arrival over all
groups. In shift ``scan_en`` = 1 removes ``scan_clk0`` from groups 1 to 3,
and in func and mbist ``test_mode`` = 0 removes all scan clocks at the
roots.

With ``scan_en`` free the new muxes pass ``scan_clk0``, and the other
three pins carry no clock in this mode. The timer puts no check on the
select of a mux, so the free select adds no path. The sign-off search for
crossings takes a free scan enable port as 0, so it sees the new muxes with
a fixed select and every group on ``capture_clk``, and needs no
``related_clocks`` entry.

``scan_en`` takes ``-max 30.0`` from ``capture_clk`` (40 ns less the 10 ns
before the next rising edge) instead of 16 ns, and ``-min 0.0`` as before,
so that sign-off times the window at every scan enable. On r17 this leaves
5.8 ns at the slow corner, counted from the pin.

``flow.sdc`` keeps ``test_mode`` and ``scan_en`` free, and its
``set_clock_groups -logically_exclusive`` takes each scan clock as a group
of its own. ``scan_clk0`` into any group is then timed as capture,
``scan_clk``\ g within its group as shift, and nothing between them.

Cross-group hold in capture then keeps 0.05 ns of uncertainty like any
other path, plus whatever skew the trunk leaves between the group means
(at most 0.10 ns fast by the check above). Timed on r17's trees through
the ``core_clk`` trunk, with r17's hold cells still in place, every one of
capture's 1,031 cross-group endpoints holds at least 0.165 ns at the fast
corner (next section).

Hand-off constraints
--------------------

``flow/handoff_constraints.tcl`` writes the files as today. For capture it
writes ``capture_slow.sdc`` and ``capture_fast.sdc`` with one clock, its
port delays resolved against the arrival of ``capture_clk`` at its
reference register, and the 30 ns budget of ``scan_en``. One check is
added next to the existing word check. The script fails a capture file
that defines more than one clock or a hold uncertainty between two clocks,
so that the old pin skew cannot come back through a stale source.

Interface and integration notes
-------------------------------

The test section of ``doc/interface.rst`` and of ``doc/integration.rst``
will read as follows, and the port table gives ``scan_clk0`` as the
capture clock of every group and ``scan_clk1`` .. ``3`` as shift clocks.

- ``test_mode`` selects the test clocks at each group's root mux and at the
  ``ring_clk`` mux, bypasses both reset synchronizers and deselects every
  SRAM.
- With ``scan_en`` high, chain c shifts on ``scan_clk`` c/4, and the four
  shift clocks rise 10 ns apart. With ``scan_en`` low, every group and the
  ring capture on ``scan_clk0``. The tester may pulse ``scan_clk1`` .. ``3``
  in capture or hold them low.
- ``scan_en`` changes only while all four scan clocks are low, at least
  5 ns after the last falling edge and at least 10 ns before the next
  rising edge. This holds at the entry to test mode and at the exit too.
  While the chains shift, two clocks are always high, so the clocks stop
  around each switch, with all four low for at least 15 ns.
- Test mode is left through both resets as today.

In the port table of ``doc/interface.rst`` the row of ``test_mode`` and
``scan_en`` gives the window above in place of 16 ns, since ``scan_en`` is
a clock select now. The sentence on port budgets in test mode, and the
timing bullet of ``doc/integration.rst`` on them, say that every port has
16 ns of its group's shift clock in shift and 16 ns of ``scan_clk0`` in
capture.

In the integration note the timing bullet on the four pins within 0.3 ns
goes. The SoC's test clock routing has no skew requirement between the
scan pins. The capture constraints of the hand-off have one clock, on
``scan_clk0``.

Effect on hold cells
--------------------

We timed r17's routed database (``build/flow/final.odb`` with
``final_fast.spef``) at the fast corner with only the fast libraries
loaded, in capture and in func. A cross-group endpoint is a register input
whose worst hold path starts at a register of another group, with the ring
counted in group 2 in capture. Capture has 1,031 such endpoints. Their
hold slack, in ns, with r17's hold cells still in place:

=====================================================  =====  ======  ======  ============
the 1,031 endpoints, timed                             worst  lowest  median  under 0.2 ns
                                                              tenth
=====================================================  =====  ======  ======  ============
in capture as signed off, 0.35 ns between groups       0.093  0.124   0.256   329
in capture with 0.05 ns between groups                 0.230  0.345   0.490   0
in func, on ``core_clk`` through its balanced trunk    0.165  0.321   0.452   4
=====================================================  =====  ======  ======  ============

The slack, the endpoint groups and the group arrivals above come from our
scripts ``cross_group_slack.tcl`` (the timer on ``final.odb``),
``join_endpoints.py`` and ``group_skew.py``, which are not in the project.
The review repeated them with scripts of its own, which find 1,074 such
endpoints with the same worst slack in all three rows (0.093, 0.230 and
0.165 ns) and tenths and medians within 0.005 ns. The count of 1,031 is
kept here.

To count the cells, we ran r17's hold repair again from its clock-tree
database on its own global routes, with the flow's settings and both
corners loaded as the flow has them (``hold_repair.tcl``), once per capture
model. The first row reproduces r17's log exactly. The third row times
capture on ``core_clk`` with ``test_mode`` at 0, so that the roots pass it.
The ring then runs on ``ring_clk``, which is asynchronous to ``core_clk``,
so the paths between the ring and the core side of the crossing, which
capture on one clock in the plan, are not counted in that row. The ring
tree reaches its registers about 0.015 ns after group 2 at the fast corner
in r17, which helps hold from the ring into the core, so few cells are
expected there.

============================================================  =========  ==========
capture model                                                 endpoints  hold cells
                                                              repaired   added
============================================================  =========  ==========
four clocks, 0.35 ns between groups (r17)                     1,437      2,240
four clocks on today's pin trunks, 0.05 ns between groups     1,004      1,477
one clock through the ``core_clk`` trunk and trees            874        1,281
no capture mode at all                                        869        1,287
============================================================  =========  ==========

One capture clock on balanced trees adds no hold cell beyond what func,
shift and the SRAM pins need. Dropping the pin skew alone saves about 760
cells, and balancing the trunk about 200 more. If the ``scan_clk0`` trunk
balances as well as the ``core_clk`` trunk, the global route adds about
960 fewer hold cells, and r17's 2,583 in all would come to about 1,600,
about 3.1% of cell area against 4.94%. The placed count would fall to about
40,200, still over the 38,000 goal. The ECO's own hold cells were not
rerun, and a new layout will differ by some tens of cells.

Testbench
---------

The bench is locked when the RTL changes, so it must pass on today's RTL
and on the planned RTL as it stands now. Three things it already does are
required. It sets the four scan clocks in one assignment in capture, which
today's RTL needs, since any offset between them would let a zero-delay
simulation capture a neighbouring group's new value. At each switch
between shift and capture it changes ``scan_en`` in a scan period without
a rising edge, 10 ns after the last fall and 20 ns before the next rise,
which the planned RTL needs. ``core_clk`` keeps running freely through test
mode, as the interface allows, so that the runs show the root muxes
blocking it and switching back to it under reset. The changes are:

- ``test_mode`` and ``scan_en`` rise 20 ns before the first shift edge
  (``SCAN_LEAD`` 20 ns instead of 5 ns), so that the entry keeps the window
  too.
- A check fails the run if ``scan_en`` changes while ``test_mode`` is high
  or in the step in which ``test_mode`` rises or falls, with a scan clock
  high, less than 5 ns after a falling edge or less than 10 ns before the
  next rising edge, so that a case added after the lock cannot break the
  rule unseen.
- A case ``scan_exit`` leaves test mode from shift and then enters memory
  BIST. Test mode ends in a shift period (20 periods, shift 32, burst 48),
  so ``scan_en`` is still high at the exit. With the scan clocks low both
  resets fall, ``test_mode`` falls 10 ns later and ``scan_en`` 20 ns after
  it. The resets are released as in ``test_mode`` and the registers are
  written. BIST then runs, and one frame follows. The frame and its beats
  must match the model, ``mbist_done`` must rise with ``mbist_fail`` 0, and
  the window check must stay quiet. The bench has its twelve runs, so the
  case joins the run of ``ring_reset`` and ``test_mode``.

The bench does not reach inside the design, so the clock each group takes
is checked by assertions in ``road_refiner``, added with the RTL change.
Each samples on the falling edge of a pin, where the sampled group clock is
the level just before the fall:

- on the fall of ``scan_clk``\ g with ``test_mode`` and ``scan_en`` high,
  ``core_group_clk[g]`` is high, for g = 1 to 3, and ``ring_root_clk`` on
  the fall of ``scan_clk2``,
- on the fall of ``scan_clk0`` with ``test_mode`` high and ``scan_en`` low,
  every ``core_group_clk`` bit and ``ring_root_clk`` are high,
- on the fall of ``core_clk`` with ``test_mode`` high and all four scan
  clocks low, every ``core_group_clk`` bit is low, and ``ring_root_clk``
  likewise on the fall of ``ring_clk``.

They hold on today's RTL as well, since the bench pulses the four pins
together in capture.

No bench line may name the new instances, so that the bench elaborates on
both. The bench cannot tell which pin a group takes in capture, because the
four pins pulse together, so that is left to the timer. A group wired to
the wrong pin has no clock in capture, and sign-off in capture must find no
unclocked register. The shift side is covered by the assertions above,
which catch a new mux with swapped inputs or a select stuck low. Shift
timing and the gate-level shift check pass in both cases, since every group
would still shift on one clock and its outputs are strobed 5 ns after its
own edge.

The fallback would need ``core_clk`` in step with the capture pulses. That
bench change comes with the fallback if it is ever built.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - case
     - what happens
     - covered by
   * - switch between shift and capture
     - All scan clocks are low, and ``scan_en`` moves the new muxes
       between two low inputs. In the bench the last shift edge and the
       first capture edge are 50 ns apart.
     - bench window check and the clock assertions in ``test_mode`` and
       ``scan_exit``; ``scripts/layout_metrics.tcl`` on the select pins
       (capture, slow); sign-off setup of ``scan_en`` in capture, slow
   * - capture pulses while pixels arrive
     - The census registers of group 0 sample the pins on
       ``capture_clk`` with 16 ns, and the whole pipeline takes one edge,
       so the RTL assertions hold as in functional mode. The SRAMs stay
       deselected and the read flags observe the requests.
     - ``test_mode`` with the assertions; sign-off capture
   * - exit from test mode through both resets
     - With the scan clocks low, the resets are asserted, then
       ``test_mode`` and ``scan_en`` fall in either order. The new muxes
       switch between low inputs, and the root muxes go to ``core_clk``
       while every register with a reset is held, as today.
     - ``test_mode`` (exit from capture, both falling together),
       ``scan_exit`` (exit from shift, ``test_mode`` first), ``ring_reset``,
       ``core_reset``
   * - memory BIST entry
     - BIST runs with ``test_mode`` and ``scan_en`` low, where the roots
       pass ``core_clk`` whatever the new muxes do. BIST state that a
       pattern leaves is cleared by the core reset on exit.
     - ``mbist`` and ``mbist_fault`` (from functional mode), ``scan_exit``
       (after a test-mode exit); sign-off mbist
   * - hold across groups at the fast corner
     - One clock and 0.05 ns of uncertainty. Group means within 0.10 ns.
       The endpoints of r17 keep at least 0.165 ns on the functional trunk.
     - sign-off capture hold, fast; ``scripts/layout_metrics.tcl`` limit
       on the group means (capture, fast and slow)
   * - skew within a group in shift
     - The trees below the roots are unchanged, and the new mux is common
       to a whole group, so it adds insertion delay and no skew (r17:
       0.299 ns, group 0 slow, limit 0.6 ns). No chain crosses a group, and
       the ring shifts with group 2 behind the same new mux, so no lockup
       latch is needed.
     - ``scripts/layout_metrics.tcl`` shift skew (slow and fast); sign-off
       shift hold, fast; the floorplan check of the chains

Risks
-----

- The ``scan_clk0`` trunk passes a second mux level in groups 1 to 3 and
  not in group 0. If the tree builder does not balance it within the
  limits, the hold cells come back in part (1,477 on today's pin trunks).
  The fallback is capture on ``core_clk``, which needs the SoC to give the
  tester ``core_clk`` in test mode and the bench a ``core_clk`` in step
  with the capture pulses.
- ``scan_en`` becomes a clock select. A tester program that changes it
  outside the window corrupts capture in groups 1 to 3 and the ring only,
  which is hard to diagnose on the tester. The window must be in the
  tester's timing set.
- ``scan_clk0`` now drives a trunk across the whole die. A fault on it
  stops capture in every group, and the shift insertion delay of group 0
  changes, which moves the reference of the scan port budgets.
- Pattern generation must model one capture clock and a clock selected
  by ``scan_en``. It is not part of this project and is not covered here.
- The hold figures come from r17 with its hold cells in place and from a
  rerun of its global-route repair, in which the ``core_clk`` trunk
  stands in for the new one. The ECO's hold repair was not rerun.
- About 1,280 hold cells remain for func, shift and the SRAM pins, so the
  38,000 placed cells goal stays out of reach with this change alone.

First layout
------------

The change is built as planned, and we laid it out once with the flow as
it stands, from synthesis to the final database. The tree stage is timed on
placement estimates and the final layout on extracted wires. r18 is the
same flow without the change.

=================================================  =======  ==========  =======  ======
figure                                             limit    tree stage  final    r18
=================================================  =======  ==========  =======  ======
select arrival after ``scan_en``, slow             5        2.482       1.975
spread of the capture group means, slow            0.15     0.174       0.207
spread of the capture group means, fast            0.10     0.170       0.092
spread of the ``core_clk`` group means, slow                0.155       0.109
spread of the ``core_clk`` group means, fast                0.136       0.045
worst hold in capture, fast (sign-off)                                  0.089
worst ``scan_en`` setup, capture slow (sign-off)                        3.057
hold buffers                                                            1,545    3,032
standard cells as placed                                                40,694   42,267
=================================================  =======  ==========  =======  ======

Times are in ns. The placed cells stay over the goal of 38,000.

The selects settle well inside the window. The group means miss their
limits at both corners on the tree stage and at the slow corner on the
final layout, so ``make check-capture-clocking`` fails on both. The tree builder builds
``scan_clk0`` as one tree of 5,966 sinks and holds its skew to the 0.2 ns
of ``-max_skew``, which leaves the four branch means free to spread within
that bound. On the final layout group 2, which carries the ring in
capture, arrives 0.207 ns after group 0 at the slow corner, and the
``core_clk`` trunk over the same trees is balanced twice as well. The
cure belongs to the tree step, and the RTL stays as it is. A tighter bound
alone does not do it. We built the tree stage again with ``-max_skew``
0.1 ns, and the tree builder reported 96.9 ps of skew for ``scan_clk0``,
while the group means spread 0.218 ns (slow) and 0.227 ns (fast) by the
timer, group 0 now the latest. The four branches must be balanced against
each other, as the ``core_clk`` trunk is balanced against the trees.

Even with that spread, hold repair adds 1,487 fewer buffers than in r18,
and the placed count falls by 1,573, close to the 1,600 hold cells and the
40,200 placed cells that the estimate above gave from r17. Sign-off
timing, the constraint checks and the search for crossings pass on this
layout in every mode without the ``related_clocks`` entry.

Balanced by measurement (r36)
-----------------------------

The own layout metrics timed routed layouts without wires until commit
111af78, so the final-layout figures of the table above, and of r29 to r35,
read the clock arrivals about a third low. With the extraction read back,
r34's capture group means lie 0.403 ns apart at the slow corner and
0.208 ns at the fast one.

The flow now measures the means of each capture scene alone and puts
buffers on the ``scan_clk0`` leg of the earliest groups
(``balance_capture`` in ``flow/settings.tcl``): at the tree on the slow
corner's placement estimates, and in the first ECO round at both corners on
the extracted wires. On r36 (commit cda3cda) the tree added 2 leg buffers
and the ECO 2, and ``make check-capture-clocking METRICS_STAGE=final``
passes: spread 0.085 ns slow and 0.021 ns fast, latest select 1.969 ns
after the ``scan_en`` pin. On the tree stage's DEF the same check passes
the slow corner (0.049 ns) and the select arrival (2.236 ns) and fails the
fast one (0.167 ns on placement estimates): the flow leaves the fast corner
to the ECO, since the fast estimates lay up to 0.21 ns off the extraction
on r34 (``runs/placement_trees.rst``).
