Mutants at WINDOW 12
====================

The sign-off command's mutant run on the bench caught 24 of 30 mutants at
WINDOW 12 (r9), against a bar of 85%. Two survivors were answered by
stimulus, and the whole sign-off of r12 caught 26 of 30 (86.7%), with 16 of
20 control mutants (80%, bar 70%). Two more were answered by the new
``test_mode`` and ``mbist_fault`` cases (commit 39a6fbe), whose function
run caught 28 of 30 (93.3%), with 18 of 20 control mutants (90%). A stuck
bit planted late in a BIST answers one more control mutant (commit
a6021ee), and the function run of that change and the release run caught
28 of 30 (93.3%), with 19 of 20 control mutants (95%). The first
figure does not move, because the control mutants are drawn apart from the
30.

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
   * - function run, commit 39a6fbe (``test_mode``, ``mbist_fault``)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 97.96%
     - 97.07%
   * - function run, commit a6021ee (late stuck bit)
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 97.96%
     - 97.07%
   * - release run, commit 70f5629
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 97.96%
     - 97.07%

Release 1.1 gated most registers of the pixel pipeline, and the mutants
are drawn from the changed RTL. The function run of that change (commit
5dead32) and the whole sign-off run of r17 caught 28 of 30 (93.3%) and
18 of 20 control mutants (90%), with lines at 98.0% and branches at 96.99%.
No mutant on a changed line survived. The two survivors of the 30 are the
prior-bank and bank-3 mutants below. The control draw changed with the
structure: ``map_tuser`` in ``eligible_take`` still survives, and the reset
of ``config_hold`` in ``ring_crossing`` is new among the survivors. The
branch rate fell because the gates took covered enable branches out of the
count: the 21 branches left uncovered are all among the 22 of release 1.0.
The bench is locked for this release, so no survivor has a new case yet.

.. list-table::
   :header-rows: 1

   * - run
     - mutants
     - control mutants
     - lines
     - branches
   * - function run, commit 5dead32 (clock gates)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 98.0%
     - 96.99%
   * - sign-off of r17
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 98.0%
     - 96.99%

The extra BIST adds 10,655 core cycles to the 607,104 of the
``+test=mbist,mbist_fault`` run. The bench runs of the release run took
46 s in all, over the 40 s that the
sign-off command advises for its gate-level and mutant runs (a note, not a
failure).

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
- ``state == LEAVE`` stuck at 0 in the ``mbist_fail`` logic (control): a
  read's compare reaches ``collar_mismatch`` four cycles after the controller
  issues it, so the last reads of the final up(r0) on port B are compared in
  LEAVE, and the mutant drops them. Every other stuck bit of the case fails
  an earlier read. The ``mbist_fault`` case now ends with one more BIST, in
  which the testbench plants bit 0 of word 255 of line bank 5 stuck at 0
  near operation 9600 of 10240. That is after the word's r0 in down(r0, w1)
  of the checkerboard pass on port B (operation 8960), and before its final
  r0 (operation 10239), the last read of the test and the only later read
  that expects a 1 there. The plant has about 640 cycles of margin on
  either side. On an RTL copy with the mutant, ``mbist_fail`` stays low and
  the case stops at command 130 with ``mbist_fail expected 1 got 0``.

  The model now takes a stuck bit set during BIST. It lists the March reads
  of each macro (the map banks have no port B pass) and fails the BIST when
  a read after the plant expects the other level, and it raises
  ``Ambiguous`` when only reads within the plant's timing spread could
  decide. ``WAIT_MBIST`` now spends the BIST length less the time already
  spent in it. A test in ``model/test_model.py`` covers the plant in a line
  bank, the same plant in a map bank, a bit stuck at the level that every
  later read expects, and a plant too close to the final read.

``make check-bench-bad`` repeats the three catches on patched RTL copies
(``line_bank6_select``, ``map_collar6_write_enable`` and
``last_compare_dropped``), each in a folder named after its patch, and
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
- ``map_tuser`` stuck at 0 in ``eligible_take`` in ``map_stream`` (control):
  not answered. A closing beat is normally taken with ``clear_blocked``
  high, because the cut that queued it also set the flag and only the take
  of a closing beat clears it. The mutant differs only when two closing
  beats are queued at once. A pass start must begin a packet while the first
  closing beat still waits, and the next pass start must cut that packet
  before the first closing beat is taken. The take of the first then clears
  ``clear_blocked``, and the second is counted and clears cell 0 (its
  ``map_tdata`` is 0). If the second is taken before the following start,
  nothing shows at the ports. No beat of the second packet can be taken
  ahead of the first closing beat, so ``stale_from`` is 0 and the convert
  already treats cell 0 as stale, and the start clears the count. If
  ``map_tready`` stays low until after that start, the new packet's count
  runs one ahead, and a cut of that packet would move ``stale_from`` one
  cell up, so one cell that was never cleared would be converted as if it
  had been. We have not simulated this route. It needs the stream held
  through three pass starts and a fourth to show it, about half a million
  more cycles where the bench has about 3 s to spare. The model also rejects
  a cut while an earlier closing beat waits (``a second cut while the
  closing beat still waits``), so it would need that support first.

- The reset of ``config_hold`` removed in ``ring_crossing`` (control,
  drawn in release 1.1): the hold register is reloaded from the ring
  registers at every ``ring_clk`` edge while no copy is in flight, which is
  so from the first edge after the ring reset, and the core takes a copy
  only after a request that follows such a load. The reset value never
  reaches the core, so no stimulus can show the mutant.

Weaknesses
----------

- The select check and the stuck bits rest on the testbench's own wrappers
  of the kit macros. They find each macro by its instance name, which holds
  ``u_line_bank6`` and the like in the RTL and in both netlists, and the
  run fails if any of the 16 is not found.
- The check in test mode covers ``MEN`` and ``BIST_MEN``. The RTL does not
  gate the read and write enables, which act only with a select.
