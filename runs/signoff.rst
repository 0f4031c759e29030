Whole sign-off runs
===================

r9
--

r9 is the WINDOW 12 design rebuilt from synthesis on the provisional
2480 x 1772 um die and taken to GDS. The whole sign-off command ran once on
it, without ``--record``.

25 checks passed, among them DRC, LVS, routing, antennas, the grid, IR
(0.13% on the functional load), power (30.2 mW), gate-level simulation,
clocks, crossings, electrical rules, coverage and the goals. Hold passed at
+0.064 ns. Five checks failed:

- ``slack``: setup at the slow corner missed by 0.068 ns in ``func`` and
  ``mbist`` on 3 of 14,106 endpoints, from the current bank's read register
  into the operand register of the frame pass divider.

  .. code-block:: text

     fail setup/func/slow_1p08V_125C: -0.06816 ns (at least 0),
       u_current_bank1.dout[53]$_DFF_P_/Q to
       u_frame_pass.u_serial_divider.divisor[10]$_DFFE_PN0P_/D;
       3 of 14106 endpoints miss, by 0.1301 ns in all

- ``equiv`` and ``rtl``: 1,641 and 1,640 registers differ in their clocks.
  The flow moves each flop to the clock mux of the strip in which it was
  placed, while the synthesized netlist and the RTL keep the RTL's mux.
  Every mux passes ``core_clk`` in functional mode.
- ``mutants``: 24 of 30 caught (80%, at least 85% needed).
- ``record``: no ``runs/signoff.csv``, since the run had no ``--record``.

The divider path was moved by the WINDOW 12 rebuild and met at the flow's
own extraction (+0.107 ns), so the ECO stage's timing read it better than
sign-off. The clock comparison of ``equiv`` and ``rtl`` compared mux
instances with ``test_mode`` free, since the scan configuration held only
``scan_en``. Both were settled in r11 (``outline.rst``).

Not recorded here: the figures of the project's own scan, four-state, BIST
and IR scripts on r9.

r12
---

After the outline runs (``outline.rst``) the whole sign-off ran twice on
r12. The first, with ``--record``, wrote ``signoff.csv`` and passed every
check but ``slack``, which failed only on the two pending setup rows that no
longer failed (setup +0.178 ns). With those rows removed, the second run on
commit 005ad82 ended in SIGNOFF PASS: 30 checks passed, ``record`` among them,
in 15 min 34 s.

.. code-block:: text

   PASS  slack        75 of 75 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed, 928 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS road_refiner: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks ran on the same final netlist and DEF
(``make checks metrics CHECK_NETLIST=build/flow/final.v METRICS_STAGE=final``)
and passed: scan shift through all 16 chains (53,010 flop values), four-state
reset on the RTL and the netlist, BIST on all 16 macros, IR 0.63% functional
(estimated activity, no VCD given) and 0.25% shift at 1.25 times the load,
utilization 51.8%, hold buffers 5.9% of cell area, shift skew at most
0.243 ns. The SRAM select check in the scan shift simulation was added after
this run and passed on the same netlist.

The bench cases were then shortened by 24% of their cycles, with the
workload run unchanged, and the backpressure case got a second held-beat
sequence. The whole sign-off on commit 19627de ended in SIGNOFF PASS again,
with the same figures (setup +0.178 ns, hold +0.091 ns, mutants 86.7%,
lines 98.0%, branches 96.9%), and the bench runs took 30.3 s in all, against
39.6 to 52.2 s in the runs before. Its summary lines are in
``signoff_excerpt.txt``.

Reproduction from a clean checkout
----------------------------------

``make signoff`` ran in a fresh clone of commit aa6a431 with an empty
``build`` folder: synthesis, the flow to GDS, the whole sign-off, the own
checks and the hand-off views, in 34 min on this machine (4 threads for the
flow stages, 8 for detailed routing). The final DEF was bit for bit the one
of r12, and the run ended in SIGNOFF PASS with 30 checks, ``record`` among
them, followed by passing own checks and all hand-off views. ``make ci`` in
the same clone with an empty ``HOME`` passed in 6 min 18 s.
