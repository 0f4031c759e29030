Mutants at WINDOW 12
====================

The sign-off command's mutant run on the bench caught 24 of 30 mutants at
WINDOW 12 (r9), against a bar of 85%. Two survivors were answered by
stimulus, and the whole sign-off of r12 caught 26 of 30 (86.7%), with 16 of
20 control mutants (80%, bar 70%). Two more were answered by the new
``test_mode`` and ``mbist_fault`` cases, and the function run of this change
caught 28 of 30 (93.3%), with 18 of 20 control mutants (90%).

.. list-table::
   :header-rows: 1

   * - run
     - mutants
     - control mutants
     - lines
     - branches
   * - sign-off of r12
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 97.96%
     - 96.93%
   * - function run of this change
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 97.96%
     - 97.07%

The sign-off command allows twelve bench runs, so each new case shares a run
with its nearest old one: ``+test=ring_reset,test_mode`` and
``+test=mbist,mbist_fault``. The testbench runs the cases of a list one after
the other, each from its own resets. Since ``test_mode`` runs the scan
clocks, ``design.json`` now gives them their period of 40 ns, which the
bench check asks of every clock that a run toggles.

Answered
--------

- Bit 10 of the camera height in the stream's height denominator: the
  ``penalty`` case uses a camera height of 10650, for which that bit changes
  the streamed heights.
- ``mean_register[8]`` inverted in ``map_stream``: with the bit inverted the
  register toggles every cycle instead of holding, and in normal streaming
  the height is always taken an even number of cycles after the load. The
  ``backpressure`` case now holds ``map_tready`` low after a cut through the
  next convert and warp, then gives one ready cycle and waits 60 cycles. The
  closing beat and the read of the new packet's first cell then start
  together, the first cell waits behind a full skid register, and its height
  comes out wrong (0x0100 for 0x0000 at beat 1327). The model now lets the
  held beats and the closing beat of a cut packet leave one per cycle, which
  the specification's beat order already implies, and a test in
  ``model/test_model.py`` holds it to that.

  The catch first rested on an even wait after the single ready cycle: with
  61 cycles the mutant passed, so an RTL change that moved the stream by one
  cycle would have lost it. The case now cuts a second packet and repeats
  the sequence with a wait of 61. On a copy of the RTL with the mutant, each
  sequence alone catches it, waits of 61 and 62 or 59 and 60 (a stream moved
  either way) are caught by one of them, and 61 and 61 are not, which shows
  that the parity is the only cause.
- ``u_line_bank6`` functional select stuck at 1: the ``test_mode`` case
  raises ``test_mode`` in mid-row while the convert runs, with shift
  stretches on the staggered scan clocks and bursts of capture pulses in which
  pixels keep coming, so the core accesses the macros as in functional mode.
  The testbench replaces the kit's wrappers of the two macros by its own,
  around the kit's behavioural cores, and these assert at every edge of a
  macro's clock in test mode that ``MEN`` and ``BIST_MEN`` are low. With the
  mutant, bank 6 is written at column 6 of a burst and the run stops with
  ``road_refiner_tb.dut.u_line_bank6.u_macro selected in test mode: A_MEN 1``.
  On an RTL copy with every select forced on, all 16 macros show up, so the
  check is not limited to the line banks. The exit through both resets is
  followed by a frame and its packet, checked against the model.
- The write enable of map collar 6 inverted: the ``mbist_fault`` case runs
  BIST once clean, then with a stuck bit held in the storage array of each
  macro in turn, then in a line and a map bank together, and expects
  ``mbist_fail`` each time. With the write enable inverted, collar 6 never
  writes ``u_current_bank2``, and each of its reads reaches the macro with the
  write enable high, so the kit's model writes the expected data and returns
  it as written. The stuck bit never reaches the read data, ``mbist_fail``
  stays low and the case stops at the fault in that macro with
  ``mbist_fail expected 1 got 0``. On RTL copies with either mutant, every
  other case passes in the simulator, so each is caught by its own case
  alone.
- The ``mbist_fault`` case also catches two former control survivors: the
  read enable of map collar 6 stuck at 0 (no compare on its macro) and the
  port select of map collar 0 stuck on port B (no access to its macro).

``make check-bench-bad`` repeats both catches on patched RTL copies, and
``make check-bench`` runs both cases on the RTL, in the simulator.

Survivors
---------

- ``~prior_busy`` stuck at 1 in ``row_setup``: the extra cache reads only
  win a prior bank that convert and warp leave idle, and their data lands in
  a cache whose mean and precision the row, marked without prior, never
  uses.
- A bank constant in bank 3's convert write test in ``map_store``: it changes
  bank 3's read enable only in cycles in which convert writes a bank 2 cell,
  and nothing else reads bank 3 then.
- ``state == LEAVE`` stuck at 0 in the ``mbist_fail`` logic (control): only
  the compares that land after the sequence has ended are lost, and every
  stuck bit of the ``mbist_fault`` case already fails an earlier read.
- ``map_tuser`` stuck at 0 in ``eligible_take`` in ``map_stream`` (control):
  not answered in this change.

Weaknesses
----------

- The select check and the stuck bits rest on the testbench's own wrappers
  of the kit macros. They find each macro by its instance name, which holds
  ``u_line_bank6`` and the like in the RTL and in both netlists, and the
  run fails if any of the 16 is not found.
- The check in test mode covers ``MEN`` and ``BIST_MEN``. The RTL does not
  gate the read and write enables, which act only with a select.
