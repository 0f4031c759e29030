Releases
========

Release 1.6
-----------

Release 1.6 was built and judged from a clean checkout of commit 7ff20ba
with an empty ``build/`` folder. It is the frame tag made in metal alone on
release 1.5's base, the ECO e1 (``runs/metal_eco.rst``), with the case
``frame_tag_wrap`` on the design's own testbench and the ECO's own hand-off
views, IR, layout metrics and row power in ``make signoff``.

``make signoff SIGNOFF_FLAGS=--record`` exited 0 after 64 min 11 s. The flow rebuilt
r42 bit for bit (``ok build/flow/final.def: release 1.5's base, bit for
bit``), the ECO stage made e1 on it in 107 s, and the whole sign-off run
(so16r) gave SIGNOFF PASS with 30 checks passed, ``frozen`` and
``crossings`` among them. It wrote its 16 figures to ``runs/signoff.csv``,
equal to so16's already there. Every own check passed: the base checksum and
RTL, the XOR below Metal1 and the instance check, scan shift, four-state,
BIST, the stress set (89,543 of 93,625 pins, 95.64%), both quiescent states
(11.754 and 12.045 uW), layout metrics, capture clocking, the cell count and
its causes, the spare check with the used-spare list, the bench cases on
the derived and own testbenches, the hand-off constraints in all 12 cases,
IR and the row power (``runs/release16_excerpt.txt``).

The release run on the same build (``signoff run --release``) gave SIGNOFF
PASS with 31 checks passed, ``frozen`` and ``record`` (18 of 18) among them,
in 46 min 49 s. It was started when the whole run gave its verdict and ran
beside the own checks of ``make signoff``, which slowed its gate-level runs:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 456 s
           note: branches: 99.2% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 2801 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS road_refiner: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` passed on 7ff20ba in a clean clone with an empty ``HOME`` in
6 min 58 s.

Not run on the release build: the ``-bad`` twins of the own checks (each
was seen to fail on its faulty input in the development build), the
equivalence runs of the ECO netlist against the 1.6 and 1.5 RTL by the own
targets (``make equivalence-eco``, ``equivalence-eco-bad``, run on the
working build; sign-off's ``equiv`` passed on the release build), and ATPG.

Release 1.5
-----------

Release 1.5 was built and judged from a clean checkout of commit 23b2070
with an empty ``build/`` folder. It carries the ``REVISION`` register, the
spare clusters, the delay cells at the inputs, the density cap of the map
channels and hold repair at the stress corners, laid out as r42
(``runs/spare_base.rst``). Commit 2e5f1c7 was the first candidate: its
``.ci/run`` failed, since the constraint check counted the spare flops'
tied clock pins as unclocked, and 23b2070 mends that check alone.

``make signoff SIGNOFF_FLAGS=--record`` exited 2 after 59 min 4 s. The flow
wrote a ``final.def`` equal, bit for bit, to r42's on the development build
(sha256 e96a23ac..., recorded in ``eco/base_release.sha256``). The whole
sign-off run gave SIGNOFF PASS with 29 checks passed, and its figures went
into ``runs/signoff.csv``. The own checks passed: scan shift, four-state,
BIST, the stress set, both quiescent states, layout metrics, capture
clocking, the cell count and its causes, and the spare check. The hand-off
constraint check then failed in all 12 cases, on the same tied clock pins
of the 92 spare flops, and the IR and row-power steps after it in ``make
handoff`` did not run. Commit a32796d mends that check. With it, the check,
the IR runs and the row power were run on the same release build
(``runs/release15_excerpt.txt``):

.. code-block:: text

   SIGNOFF PASS road_refiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   STRESS PINS DONE: 89381 of 93424 pins driven to both levels
   QUIESCENT PASS: ... 11.754 uW leakage
   QUIESCENT PASS: ... 12.045 uW leakage
   PASS cell count: 36169 standard cells placed, 871 spare cells apart, 37040 in all, 656 tie cells and buffers on constant nets
   PASS spare cells: 43 clusters, 644 spares, 227 ties
   FAIL func_slow: 1 problems ... Warning: There are 92 unclocked register/latch pins.   (check of 23b2070)
   PASS func_slow: setup 0.179 hold 0.164 ns, ...; 424 port slacks at most 0.003 ps from sign-off's   (check of a32796d)
   PASS shift_stress_fast: setup 6.667 hold 0.029 ns, ...; 474 port slacks at most 0.004 ps from sign-off's
   PASS IR stress VDD: 5.5 mV, 0.37% of 1.50 V at 1.25 times the shift load, limit 2.0%
   PASS row power: 37.88 mW over the full-rate row, 26.5% under 51.51 mW, limit 43.78 mW

The release run on the same build (``signoff run --release``) gave SIGNOFF
PASS with 30 checks passed, ``record`` among them, in 42 min 51 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS road_refiner: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` passed on 23b2070 in a clean clone with an empty ``HOME`` in
9 min 12 s.

Not run on the release build: the ``-bad`` twins of the own checks (each
was seen to fail on its faulty input on r40 or r42 in the development
build), and ``make signoff`` of a32796d from a clean checkout.

Release 1.4
-----------

Release 1.4 was built and judged from a clean checkout of commit 6fef279
with an empty ``build/`` folder. It carries the short-frame fix in
``census_input`` and the flow's SRAM clock drivers and held tree sizes,
laid out as r38 (``runs/stress_screen.rst``), and sign-off at the stress
corners.

``make signoff SIGNOFF_FLAGS=--record`` exited 0 after 51 min 55 s. The
flow ran from synthesis to GDS in 5 min 11 s and wrote a ``final.def``
equal, bit for bit, to that of r38 on the development build (sha256
fb2168ff...), which ``so38r`` had judged. The whole sign-off run gave
SIGNOFF PASS with 29 checks passed; its 16 figures, written to
``runs/signoff.csv``, equal those of so38r. The own checks, ``make
handoff`` and the row power then passed (``runs/release14_excerpt.txt``):

.. code-block:: text

   SIGNOFF PASS road_refiner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   STRESS PINS DONE: 90140 of 94360 pins driven to both levels
   QUIESCENT PASS: ... 11.869 uW leakage
   QUIESCENT PASS: ... 12.148 uW leakage
   PASS shift_stress_fast: setup 6.746 hold 0.025 ns, ...; 474 port slacks at most 0.008 ps from sign-off's, 474 at most 0.013 ps from its report
   PASS IR stress VDD: 6.1 mV, 0.41% of 1.50 V at 1.25 times the shift load, limit 2.0%
   PASS IR stress_fast VDD: 6.8 mV, 0.41% of 1.65 V at 1.25 times the shift load, limit 2.0%
   PASS row power: 38.40 mW over the full-rate row, 25.5% under 51.51 mW, limit 43.78 mW

The release run on the same build (``signoff run --release``) gave SIGNOFF
PASS with 30 checks passed, ``record`` among them, in 43 min 25 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS road_refiner: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` passed on 6fef279 in a clean clone with an empty ``HOME`` in
7 min 29 s.

The hand-off of this release carries sign-off's own SPEF, and its
constraint check compares each port's slack with sign-off's constraints on
it, so ``make handoff`` needs the sign-off run of the same build first,
which ``make signoff`` provides.

Not run on the release build: the ``-bad`` twins of the own checks (each
was seen to fail on its faulty input on r37 or r38 in the development
build), and the input-port change of r39, which stays out.

Release 1.3
-----------

Release 1.3 was built and judged from a clean checkout of commit 0c58cf5
with an empty ``build/`` folder. It carries the capture clocking and the
map pass and ring gating in the RTL of 6876430, laid out as r36
(``runs/placement_trees.rst``).

``make signoff`` exited 0 after 49 min 29 s. The flow ran from synthesis
to GDS in 6 min 42 s and wrote a ``final.def`` equal, bit for bit, to
that of r36 on the development build, which ``so36`` had judged. The whole
sign-off run gave SIGNOFF PASS with 30 checks passed; its ``record`` check
found its 18 figures within their bounds of ``so36``'s in ``runs/signoff.csv``. The
own checks, ``make handoff`` and the row power then passed (the lines
``PASS func:`` and the like are the hand-off constraint check, which
reads each written file back; see below):

.. code-block:: text

   SIGNOFF PASS road_refiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
   16 chains in 4 groups, lengths 371 371 371 372 368 369 368 369 369 370 370 370 370 370 370 370
   ok   build/checks/final/bist: BIST PASS: 16 macros, every port 2560 reads and 2560 writes
   ok   build/checks/final/four_state: FOUR STATE PASS: control outputs known for 4000 core cycles after reset
   ok   build/checks/final/scan_shift: SCAN SHIFT PASS: 16 chains, 4512 shifts, 53262 flop values in 9 loads, 16 SRAMs deselected
   ok   build/checks/rtl/four_state: FOUR STATE PASS: control outputs known for 4000 core cycles after reset
   PASS utilization 51.8%, target 52%: cells 692874 um2, SRAMs 1515577 um2, core less keep-out 4261983 um2
   PASS hold buffers 3.41% of cell area, limit 10%: 2238 cells of 23622 um2 (1635 named or delay cells, 603 buffers in their chains)
   PASS shift slow group 3 flops (1480): skew 0.364 ns, insertion 2.747 to 3.111 ns, limit 0.6 ns
   PASS capture slow between groups: mean insertion spread 0.085 ns over 4 groups, limit 0.15 ns
   PASS capture slow scan clock selects: latest 1.969 ns after the scan_en pin, at u_scan_clock_mux1.u_mux/S, limit 5.0 ns
   PASS capture fast between groups: mean insertion spread 0.021 ns over 4 groups, limit 0.10 ns
   PASS cell count: 37491 standard cells placed, 648 tie cells and buffers on constant nets
   PASS capture: slow setup 2.164 hold 0.163 ns, fast setup 5.343 hold 0.049 ns
   PASS func: slow setup 0.099 hold 0.158 ns, fast setup 2.383 hold 0.057 ns
   PASS mbist: slow setup 0.099 hold 0.158 ns, fast setup 2.383 hold 0.057 ns
   PASS shift: slow setup 1.241 hold -0.088 ns, fast setup 5.738 hold -0.017 ns
   PASS IR func VDD: 11.1 mV, 0.93% of 1.20 V at 1.25 times the estimate load (heavier than workload 0.81%), limit 2.0%
   PASS IR func VSS: 7.6 mV, 0.63% of 1.20 V at 1.25 times the estimate load (heavier than workload 0.47%), limit 2.0%
   PASS IR shift VDD: 7.8 mV, 0.65% of 1.20 V at 1.25 times the shift load, limit 2.0%
   PASS IR shift VSS: 3.6 mV, 0.30% of 1.20 V at 1.25 times the shift load, limit 2.0%
   PASS row power: 38.12 mW over the full-rate row, 16.9% under 45.89 mW, limit 39.01 mW

The release run on the same build (``signoff run signoff/road_refiner.toml
--release``) gave SIGNOFF PASS with 30 checks passed after 25 min 27 s
(``runs/release13_excerpt.txt``). On the same build
``make check-floorplan CHECK_STAGE=final`` passed, and every ``-bad``
target rejected its planted faults: ``check-bench-bad`` (all 22 copies),
``checks-bad`` (10 faults, on the detailed-placement netlist, its default
stage), ``cell-count-bad``, ``cell-causes-bad``, ``check-floorplan-bad``
(all four faults), ``metrics-bad`` (6), ``check-handoff-constraints-bad``
(5) and ``check-row-power-bad``. ``runs/layout.png`` was drawn
from this build's final DEF. ``.ci/run`` passed on the same commit in a
clean clone with an empty ``HOME`` in 10 min 15 s.

The capture clocking check on the tree stage's DEF (``make
check-capture-clocking METRICS_STAGE=clock_tree``) fails at the fast corner,
0.167 ns against 0.10 ns on placement estimates, while it passes the slow
corner (0.049 ns) and the select arrival (2.236 ns); the final layout
passes all three. The flow balances the fast corner only on extracted
wires.

The hand-off constraints read clean in every mode and corner, but the
shift files time the ``map_tdata`` outputs at -0.088 ns (slow) and
-0.017 ns (fast) of hold, and func at slow at +0.099 ns of setup, where
sign-off reads +0.047, +0.044 and +0.168 ns. The written port budgets are
numbers from the ideal clock edge and lose the common-path credit that the
sign-off constraints have against their reference register
(``flow/handoff_constraints.tcl``), and the check does not judge slack. An
integrator who times the block from these files sees those misses.
(Corrected in release 1.4: the +0.047 and +0.044 ns were the router's own
reading; sign-off's report has +0.383 ns at ``map_tdata[60]``. Sign-off's
timer gives a reference-pin delay no common-path credit. The writer took
each output's reference arrival from the wrong side, early for ``-max``
and late for ``-min``, and the func setup gap was the flow's extraction.)

The first attempt at this release, commit f0cd299, was built and judged
the same way. Its flow rebuilt r36 bit for bit, its whole sign-off run and
its release run both gave SIGNOFF PASS (30 passed), and ``.ci/run`` passed
on it in 11 min 16 s. Its ``make signoff`` exited 2 after 42 min 44 s: the
chain description stopped on every flop of groups 1 to 3, whose scan clock
muxes select on ``scan_en``, so the scan shift check, ``make handoff`` and
the row power did not run. Commit 0c58cf5 changes the chain description
and adds a faulty netlist for it, and nothing that the flow or sign-off
reads.

The own figures of releases 1.0 to 1.2 below that come from a routed layout
(shift skew, own IR and row power) were read without wire parasitics: the
own scripts extracted the wires but did not read the extraction back until
commit 111af78.

Release 1.2
-----------

Release 1.2 was built and judged from a clean checkout of commit 8c252b8
with an empty ``build/`` folder. It carries the bench cases of release 1.2
and the correction of ``map_stream`` (``runs/stream_cut.rst``), laid out
as r18.

``make signoff`` exited 0 after 42 min 46 s. The flow ran from synthesis
to GDS in 4 min 45 s and wrote a ``final.def`` equal, bit for bit, to that
of r18 in ``so13``. The whole sign-off run gave SIGNOFF OPEN with 29 checks
passed and the goal of 38,000 placed cells open, as ``signoff/pending``
lists it; its ``record`` check found the run's figures equal to those of
``so13`` in ``runs/signoff.csv``. The own checks, ``make handoff`` and the
row power then passed:

.. code-block:: text

   SIGNOFF OPEN road_refiner (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   16 chains in 4 groups, lengths 370 370 370 370 369 370 370 370 369 370 370 370 370 370 370 370
   ok   build/checks/final/scan_shift: SCAN SHIFT PASS: 16 chains, 4488 shifts, 53262 flop values in 9 loads, 16 SRAMs deselected
   ok   build/checks/final/four_state: FOUR STATE PASS: control outputs known for 4000 core cycles after reset
   ok   build/checks/final/bist: BIST PASS: 16 macros, every port 2560 reads and 2560 writes
   PASS utilization 51.9%, target 52%: cells 745417 um2, SRAMs 1515577 um2, core less keep-out 4354989 um2
   PASS hold buffers 5.86% of cell area, limit 10%: 3596 cells of 43680 um2 (3077 named or delay cells, 519 buffers in their chains)
   PASS shift slow group 0 (scan_clk0, 1496 sinks): skew 0.294 ns, insertion 1.014 to 1.307 ns, mean 1.196 ns, limit 0.6 ns
   PASS cell count: 42267 standard cells placed, 647 tie cells and buffers on constant nets
   PASS func: slow setup 0.108 hold 0.216 ns, fast setup 2.312 hold 0.043 ns
   PASS IR func VDD: 7.6 mV, 0.63% of 1.20 V at 1.25 times the estimate load (heavier than workload 0.44%), limit 2.0%
   PASS IR shift VDD: 3.0 mV, 0.25% of 1.20 V at 1.25 times the shift load, limit 2.0%
   PASS row power: 34.42 mW over the full-rate row, 25.0% under 45.89 mW, limit 39.01 mW

On the same build ``make check-floorplan CHECK_STAGE=final`` passed, and
every ``-bad`` target rejected its planted faults: ``check-bench-bad`` (all
17 copies), ``checks-bad``, ``cell-count-bad``, ``check-floorplan-bad``,
``metrics-bad``, ``check-handoff-constraints-bad`` and
``check-row-power-bad``. ``runs/layout.png`` was drawn from r18's final DEF.
``.ci/run`` passed on the same commit in a clean clone with an empty
``HOME`` in 11 min 46 s.

The release run (``signoff run --release``) on the same checkout and build
gave SIGNOFF FAIL in 29 min 35 s: 29 checks passed, and the goal of 38,000
placed cells failed, since a release admits nothing open
(``runs/release_excerpt.txt``). Release 1.2 is therefore not signed off as
written; it goes out with that one target listed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow, all modes
     - +0.170 ns
     - +0.161 ns (func and mbist); shift +2.14, capture +2.33
   * - hold slack, fast, all modes
     - +0.059 ns
     - +0.042 ns (func and mbist); shift and capture +0.062
   * - power, workload
     - 10.9 mW
     - 11.6 mW (clock 5.31, registers 4.34, combinational 1.32, macros
       0.66)
   * - IR drop, functional workload
     - 0.06%
     - 0.07%
   * - mutants
     - 28 of 30 (93.3%), control 18 of 20 (90%)
     - 28 of 30 (93.3%), control 19 of 20 (95%)
   * - coverage
     - lines 98.0%, branches 96.99%
     - lines 99.69%, branches 99.14%
   * - bench
     - 14 cases; 1.994 cycles per pixel, latency 18, frame pass 122,943
     - 27 cases; the same figures
   * - die area
     - 4,562,896 um²
     - the same
   * - cells
     - 30,884 synthesized, 41,186 placed (goal 38,000)
     - 30,891 synthesized, 42,267 placed (goal 38,000)

Left unchecked or over a guide in 1.2: the bench runs took 104 s in the
run of ``make signoff`` (91 s in the release run), over the 40 s
that the sign-off command advises, and the gate-level check took 26 min;
DRC leaves out the kit's extra and density rules and, with LVS, treats the
SRAM macros as black boxes; the ``rtl`` check rests 207 of its compare
points, the lane costs, on 20,000 random cycles rather than a proof, where
the equivalence check proves the netlists.

Release 1.1
-----------

Release 1.1 was built and judged from a clean checkout of commit
05036d4, the release commit of 1.1, with an empty ``build/`` folder. Its
run of ``.ci/run`` in a clean clone with an empty ``HOME`` passed in
7 min 1 s.

``make signoff`` exited 0 after 37 min 25 s. The flow ran from synthesis
to GDS in 4 min 18 s and wrote a ``final.def`` equal, bit for bit, to that
of r17. The whole sign-off run gave SIGNOFF OPEN with 29 checks passed and
the goal of 38,000 placed cells open, as ``signoff/pending`` lists it. The
own checks, ``make handoff`` and the row power then passed:

.. code-block:: text

   SIGNOFF OPEN road_refiner (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   16 chains in 4 groups, lengths 372 373 372 373 369 369 369 370 372 372 372 373 364 365 364 365
   ok   build/checks/final/scan_shift: SCAN SHIFT PASS: 16 chains, 4524 shifts, 53226 flop values in 9 loads, 16 SRAMs deselected
   ok   build/checks/final/four_state: FOUR STATE PASS: control outputs known for 4000 core cycles after reset
   ok   build/checks/final/bist: BIST PASS: 16 macros, every port 2560 reads and 2560 writes
   PASS utilization 51.5%, target 52%: cells 725615 um2, SRAMs 1515577 um2, core less keep-out 4354989 um2
   PASS hold buffers 4.94% of cell area, limit 10%: 3086 cells of 35871 um2
   PASS shift slow group 0 (scan_clk0, 1506 sinks): skew 0.299 ns, insertion 0.884 to 1.183 ns, mean 1.078 ns, limit 0.6 ns
   PASS cell count: 41186 standard cells placed, 647 tie cells and buffers on constant nets
   PASS func: slow setup 0.087 hold 0.238 ns, fast setup 2.428 hold 0.052 ns
   PASS IR func VDD: 7.8 mV, 0.65% of 1.20 V at 1.25 times the estimate load (heavier than workload 0.30%), limit 2.0%
   PASS IR shift VDD: 3.3 mV, 0.27% of 1.20 V at 1.25 times the shift load, limit 2.0%
   PASS row power: 33.88 mW over the full-rate row, 26.2% under 45.89 mW, limit 39.01 mW

On the same build ``make check-floorplan CHECK_STAGE=final`` passed, and
every ``-bad`` target rejected its planted faults: ``checks-bad``,
``check-bench-bad``, ``cell-count-bad`` (with 800 extra tie cells, 1,447
against the limit of 700), ``check-floorplan-bad``, ``metrics-bad``,
``check-handoff-constraints-bad`` and ``check-row-power-bad``.
``runs/layout.png`` was drawn from this build's final DEF.

The release run (``signoff run --release``) on the same checkout and build
gave SIGNOFF FAIL in 20 min 56 s: 29 checks passed, and the goal of 38,000
placed cells failed, since a release admits nothing open
(``runs/release_excerpt_1.1.txt``). Release 1.1 is therefore not signed off as
written; it goes out with that one target listed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow, all modes
     - +0.178 ns
     - +0.170 ns (func and mbist); shift +2.12, capture +1.18
   * - hold slack, fast, all modes
     - +0.091 ns
     - +0.059 ns (func and mbist); shift +0.087, capture +0.085
   * - power, workload
     - 29.9 mW
     - 10.9 mW
   * - IR drop, functional workload
     - 0.13%
     - 0.06%
   * - mutants
     - 28 of 30, control 19 of 20
     - 28 of 30 (93.3%), control 18 of 20 (90%)
   * - coverage
     - lines 97.96%, branches 97.07%
     - lines 98.0%, branches 96.99%
   * - bench
     - 1.994 cycles per pixel, latency 18, frame pass 122,943
     - the same
   * - die area
     - 4,608,322 um²
     - 4,562,896 um²
   * - cells
     - 32,526 synthesized, 45,744 placed
     - 30,884 synthesized, 41,186 placed (goal 38,000)

Left unchecked or over a guide in 1.1: the bench runs took 67 s in the
run of ``make signoff`` and 69 s in the release run, over the 40 s that the
sign-off command advises; DRC leaves out the kit's extra and density rules
and, with LVS, treats the SRAM macros as black boxes; the ``rtl`` check
rests 207 of its 22,581 compare points, the lane costs, on 20,000 random
cycles rather than a proof, where the equivalence check proves the netlists.

Release 1.0
-----------

The release was built and judged from a clean checkout of commit 70f5629,
the release commit of 1.0, with an empty ``build/`` folder, in two steps.

``make signoff`` of 1.0
~~~~~~~~~~~~~~~~~~~~~~~

The flow ran from synthesis to GDS in 5 minutes and wrote a
``final.def`` equal, bit for bit, to that of r12. The whole sign-off run on
it gave SIGNOFF PASS with 30 checks passed in 19 min 14 s. The own checks
and ``make handoff`` then passed, and the target exited 0 after 36 min.

.. code-block:: text

   SIGNOFF PASS road_refiner: 30 passed; not applicable: frozen, rebuilt, levels, faults
   16 chains in 4 groups, lengths 368 368 368 369 368 368 368 369 368 368 368 369 367 368 368 368
   ok   build/checks/final/scan_shift: SCAN SHIFT PASS: 16 chains, 4476 shifts, 53010 flop values in 9 loads, 16 SRAMs deselected
   ok   build/checks/final/four_state: FOUR STATE PASS: control outputs known for 4000 core cycles after reset
   ok   build/checks/final/bist: BIST PASS: 16 macros, every port 2560 reads and 2560 writes
   PASS utilization 51.8%, target 52%: cells 761738 um2, SRAMs 1515577 um2, core less keep-out 4396717 um2
   PASS hold buffers 5.93% of cell area, limit 10%: 3899 cells of 45186 um2
   PASS shift slow group 3 (scan_clk3, 1479 sinks): skew 0.243 ns, insertion 1.310 to 1.554 ns, mean 1.457 ns, limit 0.6 ns
   PASS cell count: 45744 standard cells placed
   PASS func: slow setup 0.104 hold 0.280 ns, fast setup 2.307 hold 0.088 ns
   PASS IR func VDD: 8.0 mV, 0.66% of 1.20 V at 1.25 times the estimate load (heavier than workload 0.43%), limit 2.0%
   PASS IR func VSS: 7.8 mV, 0.65% of 1.20 V at 1.25 times the estimate load (heavier than workload 0.45%), limit 2.0%
   PASS IR shift VDD: 3.0 mV, 0.25% of 1.20 V at 1.25 times the shift load, limit 2.0%

After it, on the same build, ``make check-floorplan CHECK_STAGE=final``
passed on the routed design (keep-out, macros, pin sides, layers, taps,
supply connections, chains), and every ``-bad`` target rejected its planted
faults: ``checks-bad``, ``check-bench-bad``, ``cell-count-bad``,
``check-floorplan-bad``, ``metrics-bad`` and
``check-handoff-constraints-bad``.

The ``PASS func`` line is the hand-off constraints of the functional mode
read back into a fresh timer session on the hand-off netlist, Liberty and
SPEF (the other three modes pass likewise). Its slacks come from that
timer on the flow's extraction, not from the sign-off command.

``signoff run --release`` of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run on the same checkout and build gave SIGNOFF PASS in 17 min
31 s, with the same 30 checks and figures (``runs/release_excerpt_1.0.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup slack, slow, all modes
     - +0.178 ns (func and mbist); shift +2.08, capture +1.91
   * - hold slack, fast, all modes
     - +0.091 ns (func and mbist); shift and capture +0.103
   * - IR drop, functional workload
     - 0.13% (limit 1.6% at the workload's load)
   * - power, workload
     - 29.9 mW
   * - mutants
     - 28 of 30 (93.3%), control 19 of 20 (95%)
   * - coverage
     - lines 97.96%, branches 97.07%
   * - bench
     - 1.994 cycles per pixel, latency 18, frame pass 122,943 cycles
   * - die area
     - 4,608,322 um² (goal at most 4,610,000)
   * - cells
     - 32,526 synthesized, 45,744 placed

Left unchecked in 1.0
~~~~~~~~~~~~~~~~~~~~~

- DRC at a release of over 10,000 cells leaves out the kit's extra rules
  and the density rules, and treats the SRAM macros as black boxes.
- LVS treats the SRAM macros as black boxes.
- The bench runs took 46 s in all in the release run and 51 s in the
  sign-off run of ``make signoff``, over the 40 s that the sign-off command
  advises for its gate-level and mutant runs. This is a note, not a
  failure. With the cases ``test_mode`` and ``mbist_fault`` added, the
  bench check took 36.9 s in a function run, against about 31 s before,
  and the whole runs share the machine with the other checks.
- Three mutants survive (two of the 30, one of the 20 control mutants),
  each with its reason in ``runs/mutants.rst``.
- The own functional IR is judged on the estimate, which is heavier than
  the workload's row at the full pixel rate (``runs/ir_workload.rst``).
