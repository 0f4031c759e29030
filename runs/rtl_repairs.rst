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
