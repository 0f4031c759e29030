Stress corners, the short-frame fix and layouts r37 and r38
===========================================================

Release 1.4 adds the raised-supply stress screen (``doc/stress_screen.rst``)
and one RTL change. Sign-off now lists six corners: the kit's three at
1.2 V for every mode, and slow_1p35V_125C, typ_1p50V_25C and
fast_1p65V_m40C for shift and capture. The SRAMs keep their nominal views
at the stress corners (``constraints/stress.sdc``).

Stress corners on r36
---------------------

Run ``so_stress0`` (``--only slack``) timed release 1.3's layout at the new
corners before anything else changed. It passed 108 of 108 items:

.. code-block:: text

   hold/shift/fast_1p65V_m40C   0.036561 ns  u_map_fusion.weighted_hold[27] to u_map_fusion.sum_word[25]/SCD
   setup/shift/slow_1p35V_125C  4.0144 ns    u_winner_select.least_index[3] to u_winner_select.runner_half[0]
   hold/capture/fast_1p65V_m40C 0.036552 ns  (same path)

Hold at 1.65 V reads about 0.05 ns below 1.32 V, since the cells run at
about 0.72 of their delay while the 50 ps uncertainty stays. The timing
group (``so_stress1``) passed as well, so r36 needed no hold cell for the
stress corners. An own timing run of r38 later found that the SRAM views
time their input checks only while a memory enable is high, so no SRAM
input is timed in shift or capture at any corner.

We tried to give the flow a stress scene of its own for hold repair. With a
third corner the flow's mode takes every corner, which would repair the
functional paths at 1.65 V as well, and a scene given the 1.65 V library
after its definition timed with mixed views (-1.0 ns on a scan input that
sign-off passes). We left the flow at two corners and rely on sign-off,
which judges the stress corners on every layout.

r37: the short-frame fix
------------------------

The new bench case ``short_frame_row0`` failed on the RTL of release 1.3
(``case short_frame_row0, command 314: result 136 expected 00004800 got
18acfc00``): a frame start inside row 0 took the factors set up for row 0
of a new frame as prepared. ``census_input`` now leaves that row unprepared.
r37 is the flow of release 1.3 on the new RTL. It routed and closed setup,
but sign-off's electrical check failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_line_bank0.u_macro/B_CLK 0.9313 ns (at most 0.5952)
   fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst fanout_tree_1595/X 379.5 fF (at most 300)

- The SRAM clock pins move up their tree to be clocked early for hold. On
  r37 seven of them landed on one net of an sg13g2_buf_2 that the tree had
  sized for its own two sinks, with 1.2 mm of wire down the west column of
  line banks. The repairs leave clock nets alone. Every net that takes SRAM
  clock pins now gets an sg13g2_buf_16 driver (16 drivers on r38).
- The scan_en tree is held from repair so that setup repair does not
  rebuild it as inverter chains, but setup repair still sized 834 of its
  868 buffers down to sg13g2_buf_1, and the one with the farthest loads
  broke the capacitance limit in capture. The held trees now get their
  smallest size back after setup repair.

r38
---

r38 is r37 with both fixes. Sign-off run ``so38`` passed every check but
``record``, whose power moved from 9.39 to 9.68 mW (the stronger SRAM clock
drivers and scan_en buffers). Hold cells by cause (``make cell-causes
METRICS_STAGE=final``):

====================================  ======  ======  ======
figure                                r36     r37     r38
====================================  ======  ======  ======
standard cells as placed              37,491  37,854  37,075
hold buffers                          1,614   1,560   1,286
of them into SRAM pins                769     932     665
between scan groups                   573     204     296
within one group                      70      212     175
from input ports                      168     173     101
other                                 34      39      49
hold buffers, share of cell area      3.41%   n/a     2.36%
setup, func slow (ns)                 +0.168  n/a     +0.180
hold, func fast (ns)                  +0.051  n/a     +0.035
hold, shift and capture fast (ns)     +0.089  n/a     +0.078
hold, shift and capture 1.65 V (ns)   +0.037  n/a     +0.025
====================================  ======  ======  ======

r37's figures come from its flow and the timing group alone; its sign-off
was stopped after the electrical failure. r38's worst hold at 1.65 V runs
from ``u_census_line_buffer.line_b_addr[27]`` to the scan input of
``u_line_bank4.a_dout[16]``.

Own checks of the stress screen on r38
---------------------------------------

.. code-block:: text

   PASS IR stress VDD: 6.1 mV, 0.41% of 1.50 V at 1.25 times the shift load, limit 2.0%
   PASS IR stress VSS: 5.0 mV, 0.33% of 1.50 V at 1.25 times the shift load, limit 2.0%
   PASS IR stress_fast VDD: 6.8 mV, 0.41% of 1.65 V at 1.25 times the shift load, limit 2.0%
   PASS IR stress_fast VSS: 5.6 mV, 0.34% of 1.65 V at 1.25 times the shift load, limit 2.0%
   full, standard-cell input pins: 94360
     (i) driven to both levels: 90140 (95.53%)
     (ii) at both levels in held states: 87376 (92.60%)
     (iii) stressed at 0: 82712 (87.66%), at 1: 87566 (92.80%), at both levels: 77703 (82.35%)
   chains loaded with 0: QUIESCENT PASS: ... 11.869 uW leakage
   chains loaded with 1: QUIESCENT PASS: ... 12.148 uW leakage

The six fixed loads alone drive 94.53% of the pins to both levels and
stress 66.16% at both, so the 24 random loads matter mostly for the stress
condition. Of the pins never driven to both levels, 2,674 sit on tie cells,
1,099 behind the SRAMs' read data, 122 on nets that test mode holds, 1 on a
clock-gate enable and 324 elsewhere (about 230 in the range compares of
``u_map_warp``). A first version of the set, with no held states and the
functional inputs held low, reached 89.79% and 69.57% on r37; the review
of the plan (``doc/design_review.rst``) gave the held states, the
alternating inputs, BIST ahead of test mode and the second quiescent state.

Not run: capture at the stress supply for IR (the shift load is the
heavier); the quiescent states after a full stress set (they are entered
after BIST and one load; every flop is loaded again and the SRAMs are not
read in test mode, so they should be the same); leakage at any corner but
typical 25 C.
