RTL repairs on the speed-grade base
===================================

Six faults of the RTL at 06bc633 (layout g2b) were shown at the ports or by
the RTL's own assertions. Each has a new bench case, which we ran on the RTL
of 06bc633 and on the repaired RTL, and a patch in its case folder that
restores the fault on the repaired RTL, which ``make check-bench-bad`` must
see fail with the message below. All the repairs go into one new layout,
g3, since they change resets, flop types and logic in four units.

Faults, causes and repairs
--------------------------

- **Stale configuration after a core reset** (``core_reset_config``). While
  the core was in reset its acknowledge stayed at 0, so the ring side kept a
  copy loaded no later than the start of the reset and the core took it
  after the release. The ring-side halves of the configuration and commit
  handshakes now reset with the crossing's core side, so the ring side
  reloads its hold at every ring edge while the core is held and sends its
  first request after the release.
- **Commits while the core is in reset or held by memory BIST**
  (``commit_in_reset``). The ring's copy of ``core_ready`` reset to 1 on a
  ring reset, and the crossing's core side ran on the core reset rather than
  the functional reset that the BIST hold drives. The crossing now runs on
  the functional reset and its ring-side synchronizers reset with it, so the
  ring side sees a held core as not ready from the first packet after a
  ring release, and in the BIST hold.
- **Ring reset against the core's take** (``ring_reset_takes``).
  ``config_hold`` and ``commit_marker`` were reset by ``ring_rst_n`` while
  the core might sample them. No handshake state is reset by the ring now,
  the hold has no reset, and two assertions check the hold, the commit hold
  and the marker at every take. The transfer runs on through a ring reset.
- **Two packets for one pass** (``last_beat_held``). A pass start cut the
  packet whenever beat 1023 had not been taken, also when it was already
  held. It now stops the stream as before but cuts the packet, with a
  closing beat and ``STREAM_CUT``, only if cell 1023 has not been read.
- **Frame start in the warp-end cycle** (``warp_end_frame``,
  ``warp_end_fused``). The row 0 setup took the warp as finished in the
  cycle of ``warp_done`` and the fused-frame test did not. Both now count
  that cycle as after the warp.
- **Assertion in test mode** (``test_mode_after_pixel``). Every assertion on
  the pipeline is disabled while ``test_mode`` is 1.

A first version acknowledged requests in the core's 32-cycle wait without
taking them. With the handshakes reset together that is redundant: the copy
without it passes every case, and ``core_reset_config`` fails only when the
configuration handshake is put back on ``ring_rst_n``. It was removed.

Cases on the RTL before and after
---------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - RTL of 06bc633 (first error)
     - repaired RTL
     - fault patch on the repaired RTL
   * - ``core_reset_config``
     - command 1181: result 568 expected 18872c09 got 18874808 (P = 1598
       where 180 is due)
     - pass
     - ``config_request_ring_reset``: the same error
   * - ``commit_in_reset``
     - command 15: ring word expected 0001 got 0000 (``EGO_COMMIT`` read in
       BIST), then commands 127, 136 and 153 for the first packet with the
       core in reset and after a joint release
     - pass
     - ``ready_sync_ring_reset``: command 127; ``crossing_core_reset``:
       command 15
   * - ``ring_reset_takes``
     - pass (no RTL simulation shows the hazard, and this RTL has no
       assertion on the takes)
     - pass
     - ``hold_ring_reset``: config_hold changed while the core took it
   * - ``last_beat_held``
     - command 117: ring word expected 00a0 got 00e0 (``STREAM_CUT``), then
       beat 2048, a closing beat
     - pass
     - ``last_read_cut``: command 117
   * - ``warp_end_frame``
     - command 146: ring word expected 00e4 got 00c4 (``LINE_BLANKING``
       without ``MAP_OVERRUN``)
     - pass
     - ``warp_end_unfresh``: command 146
   * - ``warp_end_fused``
     - command 530: beat 1335 expected 0013700008898ffa8 got
       001370000e5cfffb4 (the frame not fused)
     - pass
     - ``warp_end_unfused``: the same beat
   * - ``test_mode_after_pixel``
     - ``census_line_buffer.sv:160`` assertion failed
     - pass
     - ``window_rule_in_test``: the same assertion

Every earlier case (30 in the bench runs and the four frame-tag cases)
passes on the repaired RTL in the project's simulator, and
``model/generate_cases.py --check`` reproduces every case file.

The case ``test_mode_after_pixel`` also enters test mode one cycle later;
no later placement of the test-mode command makes an assertion fail on the
RTL of 06bc633, so that entry guards the repair and shows nothing of the
fault. ``core_reset_config`` covers the power-up order (the ring written
while the core is held, reached through the exit from test mode), because
the testbench cannot hold ``core_rst_n`` alone while the ring is written;
the fault is the same.

Layout g3
---------

The repaired RTL was laid out from synthesis at 6.127 ns, with the flow of
g2b. Four attempts missed before g3, each for a cause found in its paths:

.. list-table::
   :header-rows: 1

   * - layout
     - worst setup (own)
     - cause
     - change for the next
   * - g3a
     - -8.229 ns at global route
     - ``mbist_en``, held at 0 in the flow's constraints, had no timed
       fanout, so its synchronizer was not held to group 1 and fell into
       group 2's strip, against its 16 ns budget on ``scan_clk1``
     - scan stitch finds such a port's registers from the netlist (12
       sinks held instead of 11)
   * - g3b
     - -0.240 ns after the ECO
     - synthesis folded the take into ``taken_count``'s increment, which
       put ``map_tready`` at the head of an 11-bit carry chain
     - the increments of ``map_stream`` kept as nets: +0.47 ns from
       ``map_tready`` in synthesis (g2b's RTL +0.33 ns)
   * - g3c
     - -0.335 ns after the ECO (-0.503 routed)
     - the BIST compare of line bank 6 runs along the 60 um channel
       between banks 6 and 7; three nets of 280 to 450 um extract at 0.09
       to 0.10 pF against 0.04 to 0.05 pF estimated, with slews up to 1.74
       ns behind an sg13g2_nand4_1, which has no larger size, and the
       repairs buffered none of them
     - the ECO stage first buffers every net with a slew over 0.8 ns on
       the worst path into an endpoint under its margin (13 nets)
   * - g3d
     - +0.055 ns; sign-off slack +0.147 ns
     - the sign-off crossing check found the functional reset reaching nine
       ``ring_clk`` flops of the crossing straight from ``core_clk``
     - ``u_handshake_reset_sync`` releases them on ``ring_clk``
   * - g3
     - +0.111 ns (routed -0.617, 10 nets buffered)
     - 
     - 

g3 was built twice, in the working folder and from a clean checkout, with the
same final DEF (sha256 5f4b1ae0...). g3c's detailed routing was also built
twice with the same DEF, and g2b was rebuilt bit for bit from 06bc633 on the
same machine before the repairs.

Sign-off of g3 (``make signoff`` with ``--record`` on a clean checkout of
c5f255b, with an empty build folder):

::

  so163g  signoff run signoff/road_refiner_163.toml --record
  SIGNOFF OPEN road_refiner_163 (not signed off): 27 passed; open: mutants
  setup/func/slow_1p08V_125C 0.16281 ns, quotient[26] to product[37]
  hold/capture/fast_1p65V_m40C 0.015167 ns, port_right[18] to pixel_right[18]
  hold/func/fast_1p32V_m40C 0.058766 ns
  power total 11.89 mW on the run test=workload,period_ns=6.127
  placed_cells 38736 (at most 39074), die_area_um2 4.5215e+06
  mutants 25 of 30 (83.3%), control 20 of 20

  so136g  signoff run signoff/road_refiner.toml --record (the same build)
  SIGNOFF OPEN road_refiner (not signed off): 27 passed; open: mutants
  setup/func/slow_1p08V_125C 1.3878 ns; hold 0.015167 ns; power 9.99 mW

The own checks of that ``make signoff`` all passed (hand-off 4 of 4 at 163.2 MHz
and 12 of 12 at 136 MHz, ports within 0.002 ps; IR 0.91% and 0.75%; row power
38.48 mW, and 46.05 mW reported at 163.2 MHz; hold buffers 1.23%; shift skew
0.262 ns; capture spread 0.101/0.054 ns; SRAM leads 0.191 to 0.997 ns slow, 0.134
to 0.439 ns fast) except the cell count, so ``make signoff`` exited 2. The count
first stopped on the 10 ``eco_slow`` buffers of the ECO stage, which it did not
know; with 7e9a1e0 it ran again on the same build and failed on tie cells alone:

::

  tie cells with those buffers                 701  limit 700
  FAIL cell count: 701 tie cells and buffers on constant nets, over 700

g2b had 655. The 370 flops of ``config_hold``, which lost their reset, are scan
flops with a reset pin, and that pin is tied high (435 tie loads in
``u_ring_crossing`` against 64). Resetting the hold with the ring-side handshake
reset, which is asserted only with the core's own reset, when the core takes
nothing, would give the pins a net again.

Layout g4
---------

b9fefac resets ``config_hold`` with ``u_handshake_reset_sync``. The hold is
held at 0 only while the core's reset holds the handshake, and it reloads at the
first ring edge after the release, the edge that sends the first request, so the
core takes the same copy as before. A ring reset still leaves the hold alone,
and the fault patch of ``ring_reset_takes`` now puts the hold back on
``ring_rst_n``. Both grades' bench (20 of 20) and ``make check-bench-bad`` (38
of 38 patches rejected, not 39 as the commit message of b9fefac says) passed on
the change before the layout.

g4 is g3's flow on that RTL. It was built in the working folder and from a
clean checkout with the same final DEF (sha256 0429d7ac...).

.. list-table::
   :header-rows: 1

   * - figure
     - g3
     - g4
   * - tie cells with the buffers on constant nets (at most 700)
     - 701
     - 655
   * - standard cells without spares (at most 38,000)
     - 37,652
     - 37,825
   * - routed setup, own (before the ECO stage)
     - -0.617 ns
     - -0.639 ns
   * - after the ECO stage, own
     - +0.111 ns
     - +0.037 ns
   * - sign-off setup, 163.2 MHz
     - +0.163 ns (``quotient[26]`` to ``product[37]``)
     - +0.112 ns (``input_second`` to ``product[45]``)
   * - sign-off hold, 1.65 V and 1.32 V
     - +0.015 ns, +0.059 ns
     - +0.030 ns, +0.071 ns

The 163 cells more are the reset tree of the hold. The worst setup path moved
within the frame pass's multiplier, from the divider's quotient to the fusion
operand select (``u_map_fusion.input_second`` through 35 cells to
``u_frame_pass.product[45]``, 5.28 ns from its clock pin at slow), and keeps 0.012 ns
over the project's goal of +0.10 ns. The sign-off of g4 is in
``runs/g4_signoff_excerpt.txt`` and ``runs/index.rst`` (so163h, so136h).

Own checks on the release build
-------------------------------

On the clean checkout of b9fefac, after its ``make signoff``, we ran the ``-bad``
twins of the own checks and the equivalence target on that build
(``make -k checks-bad metrics-bad check-ir-stress-bad cell-count-bad
cell-causes-bad check-spares-bad check-stress-set-bad check-quiescent-bad
check-handoff-constraints-bad check-floorplan-bad check-row-power-bad equivalence``
with the final netlist). Every planted fault was rejected but one twin failed:

::

  FAIL row power: 51.51 mW over the full-rate row, 0.0% under 51.51 mW, limit 43.78 mW
  FAIL row_power: no message like '^FAIL row power: 45.89 mW' in build/metrics/faults/row_power/row_power.log

The check rejected the planted figure, but the twin still expected the
baseline of before d1bf23c (45.89 mW), which release 1.6 already carried.
2648966 takes the expected figure from the baseline, and the twin then passed on
the same build. Equivalence of the synthesized and the final netlist with the
RTL:

::

  synthesis: EQUIVALENT (exit 0) ... mode replace, with registers free
  layout: EQUIVALENT (exit 0) ... mode strict, register by register

Not run on the release build: ``check-bench-bad`` (run in the working checkout
on the same RTL, 38 of 38), the hand-off twins with the 163.2 MHz constraints,
and the metal ECO twins, whose stage does not run on this base.

Model corrections and three cases
---------------------------------

Reading the documents for the repairs showed three places where the model
differed from the specification and the RTL, and writing cases for them showed
a fourth. Each correction has a unit test that fails on the model before it
(475109a, 5c05fc8, f9ddcb6):

- The row setup takes ``CENTRE_COLUMN``; the model took it at the pixel.
- A frame that ends before the initialisation after a core reset or BIST
  starts no pass and raises ``PASS_SKIPPED``; the model ran a pass.
- A core reset or the BIST hold resets the core side of the status handshake,
  so an event in flight may be lost and a later ring reset sends nothing from
  before it; the model kept the events.
- A pixel before the first line start after a core reset raises
  ``LINE_LENGTH``; the model gave the bit as surely 0. The model now leaves the
  bit open there. Giving it as surely set (5c05fc8) changed an expected read of
  ``core_reset``, whose files are locked, and the sign-off's lock check failed
  on it in the first whole run of 2648966, which we stopped. f9ddcb6 restores
  the locked file, so the bit stays masked in that read.

Three cases check the first three at the ports (0e1b68d), each with a fault
patch that ``make check-bench-bad`` rejects (41 of 41 patches in all):

.. list-table::
   :header-rows: 1

   * - case (run)
     - stimulus and check
     - fault patch, and how the case fails on it
   * - ``centre_column_row`` (``protocol``)
     - ``CENTRE_COLUMN`` written while row 5's setup runs; row 5 keeps its
       lateral cells, rows 6 and 7 move
     - the column read at the line start: result 80 expected 10b4fc00 got
       10bcfc00
   * - ``frame_in_init`` (``frame_length``)
     - one-pixel frames ending a few cycles after a core release; STATUS
       reads ``SHORT_FRAME`` and ``PASS_SKIPPED`` without ``NO_MOTION``, and a
       commit made before such a frame end is taken by the next pass
     - the frame end served after the initialisation: ring word expected
       020a got 008a
   * - ``status_core_reset`` (``core_reset``)
     - ``PIXEL_TOO_SOON`` in STATUS, then a core reset or a BIST hold and a
       ring reset within 400 cycles; the bit reads 0
     - the core side of the status handshake outside the BIST hold: ring
       word expected 0000 got 0001

The core-reset half of ``status_core_reset`` has no fault of its own. A status
hold reset by the ring reset alone, the first fault tried, passes the case,
because it only loses events in flight, which the model masks.

One more difference was found and is not mended, besides the ``LINE_LENGTH``
bit that the model leaves open. After a ring reset the RTL
sends the core's last status set again whenever the count of sends since the
core reset is odd, however old that set is. The model allows the repeat only for
events raised within 400 cycles before the ring reset and gives older bits as
surely 0. Allowing it at any age masks a read of ``ring_reset`` that the case
needs exact, and modelling the count of sends was not done. No case reaches the
difference, so no case fails on it, but a future case that reads STATUS after a
ring reset long after an event can fail on a correct RTL.
