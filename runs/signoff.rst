Whole sign-off of r9
====================

r9 is the WINDOW 12 design rebuilt from synthesis on the provisional
2480 x 1772 um die and taken to GDS. The whole sign-off command ran once on
it, without ``--record``. Its summary lines are in ``signoff_excerpt.txt``.

Result
------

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

Diagnosis and next steps
------------------------

The divider path was moved by the WINDOW 12 rebuild and met at the flow's
own extraction (+0.107 ns), so the ECO stage's timing read it better than
sign-off. The clock comparison of ``equiv`` and ``rtl`` compared mux
instances with ``test_mode`` free, since the scan configuration held only
``scan_en``. Both are taken up in r10 on the final outline.

Not recorded here: the project's own scan, four-state, BIST and IR scripts,
which were run separately on r9 and whose figures stand in the README.
