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

Release 1.2 adds 13 bench cases (``runs/coverage.rst`` lists them with the
branches they reach). The function run ``fn13`` on commit b8d2b22
(``signoff run --only lock,design,bench,coverage,mutants``) caught 28 of
30 mutants (93.3%) and 19 of 20 control mutants (95%), with lines at
99.69% (1,601 of 1,606) and branches at 99.14% (693 of 699). The
``map_tuser`` control mutant is caught by ``second_cut`` and, on the
corrected stream RTL, by ``backpressure`` first. Three mutants survive:
the two of the 30 from release 1.0 and the reset of ``config_hold``; each
has its reason below. The correction of ``map_stream`` changed the control
draw: the ``clear_blocked`` mutant left it, one in ``census_input`` joined
it, and the ``config_hold`` mutant is number 106.

.. list-table::
   :header-rows: 1

   * - run
     - mutants
     - control mutants
     - lines
     - branches
   * - function run ``fn13``, commit b8d2b22
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 99.69%
     - 99.14%

The extra BIST adds 10,655 core cycles to the 607,104 of the
``+test=mbist,mbist_fault`` run. The bench runs of the release run took
46 s in all, over the 40 s that the
sign-off command advises for its gate-level and mutant runs (a note, not a
failure). In ``fn13`` the twelve runs, now with 27 cases,
took 83 s in all, on a machine shared with two gate-level runs; release
1.1 took 69 s.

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

The function run with ``second_cut``, ``second_cut_held`` and
``second_cut_stalled`` added to the ``backpressure`` run caught 28 of 30
mutants and 19 of 20 control mutants. Since each queued beat now carries
its own held flag, the control draw lost the ``clear_blocked`` mutant and
gained one in ``census_input``, and the ``config_hold`` mutant is number
106 (107 in r17).

- ``map_tuser`` stuck at 0 in ``eligible_take`` in ``map_stream`` (92,
  control): answered by ``second_cut``. A closing beat pushed after its cut
  has no held flag, so only ``map_tuser`` keeps its take from being
  counted. The case holds ``map_tready`` low from the first pass, and the
  second pass start cuts the packet with cells 0 and 1 held. One ready
  cycle then takes cell 0 and moves the closing beat into the skid
  register, the next packet starts with no room, and the third pass start
  cuts it. The first closing beat is still queued at that cut and gets the
  flag, but the second is pushed after it. ``map_tready`` rises 300 cycles
  after the third frame, when the convert has written the posterior of
  cell 0. The mutant counts the take of the second closing beat, whose
  ``map_tdata`` is 0, and clears cell 0, and the case stops at the first
  beat of the next packet with ``beat 4 expected 0000000029d960000 got
  00000000000000000``. Any closing beat taken without the flag shows the
  mutant, so ``backpressure`` (beat 2730, the first failure in the sign-off
  run), ``second_cut_held`` (beat 5) and ``second_cut_stalled`` (beat 4)
  catch it as well. ``make check-bench-bad`` repeats the catch of
  ``second_cut`` on an RTL copy (``closing_beat_counted``).

- The reset of ``config_hold`` removed in ``ring_crossing`` (106,
  control): the hold is loaded from the ring registers at every
  ``ring_clk`` edge on which no copy is in flight. A ring reset returns the
  registers to their defaults at once and clears the request and the
  synchronised acknowledge, so from the first ``ring_clk`` edge after the
  assertion the hold of the mutant holds the defaults as well. Up to that
  edge it keeps the copy that was in flight. The reset value therefore
  reaches the core only through a copy in flight at the ring reset, taken
  by the core between the assertion and that edge. The core then keeps
  the defaults (with the mutant, the configuration from before the reset)
  until the first transfer after the release.

  Whether the core takes a copy in that window of less than one ring cycle
  depends on where the reset edge falls in the handshake, which is set by
  the phase of ``ring_rst_n`` against both clocks. The specification only
  says that the core takes the default configuration at the next transfer,
  and the model leaves its arrival open from the assertion to 200 cycles
  after the release and raises ``Ambiguous`` for a pixel that depends on
  it. A case that showed the mutant would rest on clock phase, not on the
  specification.

- ``~prior_busy`` stuck at 1 in ``row_setup`` (5): the mutant changes only
  ``cache_rd_en``, so a row setup also reads the prior cache while the
  initialisation or a pass holds the prior banks. No stimulus shows it:

  * The priority chain hands each prior bank to the initialisation, a warp
    write or a convert read first, so an extra read only gets a bank that
    none of them uses in that cycle. The read has no grant, so no request
    is stalled or acknowledged and nothing is delayed.
  * ``read_refused`` still sees ``prior_busy``. The row is marked without
    prior and goes to FINISH as before, and ``window_centre`` never uses
    the cache of such a row.
  * A bank's data register loads two edges after its read. The convert
    takes its prior word in slot cycle 2, before an extra read in the
    cycle after its own can reach the register, and the warp reads only
    the current banks.
  * In test mode the macros are deselected, and during memory BIST the
    hold keeps the core in reset.

- Bit 0 of the bank constant inverted in bank 3's convert write test in
  ``map_store`` (8): in the logic of ``u_current_bank3.ren`` the convert
  write test then matches bank 2 cells instead of bank 3 cells, so ``ren``
  can change only in cycles in which the convert writes a cell of bank 2
  or bank 3. No other unit
  reads bank 3 in such a cycle. The warp reads only in its own step, the
  stream was cut or had finished at the pass start and starts again only
  after the warp, and fusion is idle, because the pass starts only once
  fusion is idle and a frame whose first road row comes during a pass is
  not fused. The convert reads in slot cycle 0 and writes in slot cycle
  38, never both. ``ren`` is therefore 0 with and without the mutant.

The then arm of ``stale_from`` (``rtl/map_stream.sv:107``) is not covered.
It needs a data beat taken in the exact cycle of the pass start, which the
specification places only within 64 cycles after the last pixel of the
frame. The model widens the start by that much and raises ``Ambiguous``
for any take that may fall within two cycles of it, so no case can
predict such a take.

Weaknesses
----------

- The select check and the stuck bits rest on the testbench's own wrappers
  of the kit macros. They find each macro by its instance name, which holds
  ``u_line_bank6`` and the like in the RTL and in both netlists, and the
  run fails if any of the 16 is not found.
- The check in test mode covers ``MEN`` and ``BIST_MEN``. The RTL does not
  gate the read and write enables, which act only with a select.

Release 1.3
-----------

Release 1.3 gates the map pass and the ring registers and captures every
group on ``scan_clk0`` through the scan clock muxes, so the draw moved with
the RTL. The function run ``fn_main`` on commit 6876430 (``signoff run
--only lock,design,bench,coverage,mutants``) caught 27 of 30 mutants (90%)
and 19 of 20 control mutants (95%), with lines at 99.72% and branches at
99.22%. The mutant rate misses release 1.2's 93.3% by one mutant, and that
target stays open.

.. list-table::
   :header-rows: 1

   * - run
     - mutants
     - control mutants
     - lines
     - branches
   * - function run ``fn_main``, commit 6876430
     - 27 of 30 (90%)
     - 19 of 20 (95%)
     - 99.72%
     - 99.22%

The survivors:

- 5, ``~prior_busy`` stuck at 1 in the logic of ``u_map_store.cache_rd_en``
  (``row_setup.sv``), and 10, bit 0 of a bank constant in the read enable of
  ``u_current_bank3`` (``map_store.sv``): the two survivors of release 1.0,
  with the reasons above. On an RTL copy with mutant 5, an assertion that
  no cache read starts while the prior bank is busy fails in
  ``short_frame_setup`` and ``setup_pending``. The sign-off command's mutant
  run ignores RTL assertions, so that assertion does not count, and no case
  that shows the mutant at the ports was written for this release.
- 15, new: ``scan_en`` inverted at the SCE pin of the arithmetic clock gate
  of the frame pass, so that the gate passes every clock in function mode.
  While the gate would be closed only ``product`` changes, and it is loaded
  again with the gate open before fusion, warp or the stream read it, so no
  port shows the mutant. It costs power alone. The rule that ``product``
  holds while its enable is low catches it on an RTL copy
  (``arithmetic_gate_open`` in ``make check-bench-bad``), which the mutant
  run does not read.
- 104 (control), ``config_hold`` of the ring crossing never reset: caught on
  an RTL copy by the new rule that ``config_hold`` holds the default at the
  first core edge of each ring reset (``config_hold_unreset``), and not by
  the ports.

The whole sign-off run ``so36`` on r36 (commit 2af01bd, the RTL of
6876430) drew the same 30 mutants and 20 control mutants and left the same
four survivors: 27 of 30 (90%) and 19 of 20 (95%), lines 99.72% and
branches 99.22%. The sign-off bar of 85% passes; the release's own target,
release 1.2's 93.3%, is missed by one mutant, and no case was written in
this release that shows survivor 5, 10 or 15 at the ports, for the reasons
above.

The line-bank deselection in test mode is no longer reached in RTL
simulation: the gated ring fields load the ring word in every shift cycle,
so the ``test_mode`` bursts reach map banks alone. The faulty copy of that
check now selects ``u_current_bank2``; the gate-level scan check still holds
every SRAM select low.

Survivors of release 1.6
------------------------

We repeated the mutant run on the RTL of release 1.6 (7ff20ba, the same at
a6de57b) as run ``mut16``: ``signoff run --only mutants`` with the sign-off
configuration less the extra bench, so that only the design's own testbench
and its twelve runs count. It took 871 s on four threads and caught 27 of 30
mutants (90%) and 19 of 20 control mutants (95%). Mutant 3, a background bit
of line collar 4, was set aside by the command's rule and redrawn, and
control mutant 102 was proved equivalent. The proofs of mutants 5, 10 and
105 stopped at the command's limit of eight frames, and that of 15 compared
the clock gate alone and found its output changed.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what differs
     - own check
   * - 5
     - ``~prior_busy`` stuck at 1 in the logic of ``u_map_store.cache_rd_en``
       (``rtl/row_setup.sv:145``)
     - read flag and read register of the prior banks that a refused cache
       read reaches
     - rule at ``map_store.sv:200``, in ``frame_length`` only
   * - 10
     - bit 0 of the bank constant in the convert write test, in the logic of
       ``u_current_bank3.ren`` (``rtl/map_store.sv:130``)
     - nothing in any run
     - none can fail
   * - 15
     - ``scan_en`` inverted at the SCE pin of ``u_frame_pass.u_clock_gate``
     - ``product`` while the arithmetic enable is low
     - rule at ``frame_pass.sv:490``, ``arithmetic_gate_open`` on
       ``ego_motion``
   * - 105 (control)
     - ``u_ring_crossing.config_hold`` never reset
       (``rtl/ring_crossing.sv:80``)
     - the configuration that the core takes before the first ``ring_clk``
       edge of a ring reset
     - rule at ``ring_crossing.sv:303``, ``config_hold_unreset`` on
       ``ring_reset``

No sequence at the ports shows any of the four, for the reasons below, so
no case was added and the figures stay those of the release. Each reason
was checked in the simulator on RTL copies, and where the text says all
twelve runs, every run of ``design.json`` was repeated on the copy. The
copies, the diagnostic prints and the stimuli of the sweep below are not
part of the project.

**Mutant 5.** With the mutant, ``cache_rd_en`` equals ``read_slot``, so it
differs from the RTL in exactly the cycles of ``read_refused``
(``row_setup.sv:147``). Those are reads of a row setup while the
initialisation or a pass holds the prior banks.

- The prior banks serve the initialisation, a warp write and a convert read
  first (``map_store.sv:96-115``), so the extra read gets only banks that
  none of them uses in that cycle. No unit waits for a cache read, so
  nothing is delayed.
- ``read_refused`` and the sequencer are unchanged. The row goes to FINISH
  and is matched without prior. The word of a refused read would reach
  ``prior_mean`` three cycles later, when the phase is FINISH and no product
  is issued.
- The read flag and read register of a bank (``sram_1p_256x64.sv:53`` and
  ``67``) load two edges after the extra read. The convert uses the read
  register only in slot cycle 2 of its own read, which has priority and
  loads the register at the edge before. An extra read in the cycle after
  the convert's lands one edge after that use. The warp reads only the
  current banks, and the BIST collars compare only their own reads, with
  the core held in reset.

A diagnostic copy counted 57 extra reads in ``frame_length`` and 10 in
``short_frame_setup``, all but one in INVERSE steps 5 to 7 of setups during
the convert, each to one pair of banks. In one of those in ``frame_length``
the convert reads bank 1 in the same cycle, so with the mutant the rule
that one user of the prior set acts per cycle fails at
``map_store.sv:200``. That is the only own check that sees the mutant, and
it rests on this one coincidence. The rule that release 1.3 reported, that
no cache read starts while the prior banks are busy, was run on an RTL copy
then and is not in the RTL. Written as ``prior_busy |-> !cache_rd_en`` in
``row_setup`` it held in all twelve runs, and with the mutant it failed in
three (``ring_reset,test_mode,scan_exit``,
``frame_length,short_frame_setup,short_frame_row0`` and
``roi_row0,revision,frame_tag_wrap``), with ``setup_pending`` not among the
failing cases.

**Mutant 10.** ``map_store.sv:126-153`` picks one user of each current bank
per cycle. The mutant makes the convert write test in the logic of
``u_current_bank3.ren`` match cells of bank 2 (``{cell[4], cell[0]}`` = 2)
instead of bank 3. The two expressions can differ only in a cycle in which
the convert writes a cell of bank 2 or 3 and a later arm of the chain sets
``ren``. That needs another reader of the current set in the same cycle, and none
comes:

- The convert reads in slot cycle 0 and writes in slot cycle 38.
- The warp reads only in WARP.
- The stream is cut or has finished at the pass start and starts again
  only after the warp.
- Fusion is idle from the drain to the end of the warp, because a frame
  whose first road row comes during a pass is not fused.

The rule at ``map_store.sv:202`` holds these users to one per cycle, and
under it the two expressions are the same function. An RTL copy that forms
the mutated ``ren`` beside the real one and compares them at both edges of
the bank clock passed all twelve runs, and the same copy with a wrong
shadow (a convert read added to the write test) failed in ``ego_motion``.
The mutant changes no net in any cycle that the testbench reaches, so
neither a port nor an assertion can show it.

**Mutant 15.** The SCE pin of ``u_frame_pass.u_clock_gate``
(``frame_pass.sv:257``) takes ``~scan_en``, so ``arithmetic_clk`` runs in
every functional cycle. The divider's operand gates and the accumulator
gate keep their own enables, so only the flops clocked by
``arithmetic_clk`` itself can differ. The divider starts only with the
enable high, and its ``busy`` and ``done`` fall within the same window, so
of these only ``product`` differs. With the enable low it takes the product
of the fusion operands at the next edge and keeps it. Every reader takes
``product`` only after an edge with the enable high. Fusion reads it in
``input_second``, the cycle after ``input_first`` cleared ``fusion_idle``,
the warp reads it in WARP, and the stream from task cycle 36. The mutant
therefore costs power alone. In shift the mutant gate follows its enable
instead, but the testbench checks nothing in test mode and the exit resets
every flop on ``arithmetic_clk``. The rule ``!arithmetic_enable |=>
$stable(product)`` (``frame_pass.sv:490``) shows it. We reran
``arithmetic_gate_open``, the same inversion, on ``ego_motion``, and the
rule failed twice in the run.

**Control mutant 105.** At a ring reset ``config_request`` and the
synchronised acknowledge fall to 0 at once, so ``config_idle`` is high and
the hold reloads from the ring registers, already at their defaults, at the
first ``ring_clk`` edge. Until that edge the mutant keeps the last
configuration. The core takes the hold in that window only if its own
``config_acknowledge`` differs from the fallen request, and it does so at
the third core edge after the assertion (two stages of
``u_config_request_sync``, then ``cfg_clk``). The testbench asserts
``ring_rst_n`` 18 ns after a ring edge, 22 ns before the next.

We swept the phase of the reset against the handshake with 32 stimuli made
with the ``Stimulus`` class of ``model/generate_cases.py``.
``HORIZON_ROW`` was written to 0x1234 (default 0x2300), the core was reset
for 200 cycles, and W core cycles after its release the ring was reset for
20 ring cycles (800 ns). The simulator printed ``cfg.horizon_row`` at each
change, on the RTL and on a copy with the mutant.

.. list-table::
   :header-rows: 1

   * - W
     - handshake at the assertion
     - RTL, default in the core after the assertion
     - mutant
   * - 16 to 30
     - first transfer after the core reset not yet taken
     - never left
     - same
   * - 32 to 46
     - request 1, core acknowledge 1
     - 17.5 to 21.6 ns
     - 918 to 922 ns
   * - 48 to 52
     - request 0, core acknowledge 1
     - 3.7 ns
     - 923 ns
   * - 54 to 62
     - request 0, core acknowledge 0
     - 919 to 924 ns
     - same
   * - 64 to 68
     - request 1, core acknowledge 0
     - 1.3 ns
     - 920 ns
   * - 70 to 78
     - request 1, core acknowledge 1
     - 16.9 to 20.1 ns
     - 917 to 921 ns

With the mutant the core keeps the old configuration through the reset and
takes the default at the first transfer after the release, 117 to 124 ns
after it, at every W. The RTL does the same when the reset meets the
handshake with request and acknowledge at 0 (W of 54 to 62). Which of the
two the RTL shows is set by the phase of the handshake, which no port
shows. ``doc/interface.rst`` (Resets) says only that the core takes the
default configuration at the next transfer, and the model leaves its
arrival open from the assertion to 200 cycles after the release and raises
``Ambiguous`` for a pixel that depends on it. A case that showed the
mutant would have to predict the crossing to the core cycle, which the
specification does not define, so we wrote none. The rule at
``ring_crossing.sv:303`` shows it. Rerun, ``config_hold_unreset`` fails
``ring_reset`` with ``config_hold left its reset value during a ring
reset``.

Not checked: ``mut16`` did not measure coverage, and it ran the mutants on
the design's own testbench alone, without the frame-tag cases of the
derived testbench. The checks on RTL copies ran in the simulator, not in
the sign-off command's own build of the testbench.

Survivors of the 163.2 MHz grade's RTL
--------------------------------------

The sign-off command's mutant run with ``signoff/road_refiner_163.toml`` on
the RTL of the grade (commits 460036e and af9af78) caught 25 of 30 mutants
(83.3%), under the command's bar of 85% and our goal of 90%. Of the control
mutants 19 were caught, 104 (``config_hold`` never reset) survived and 101
was proved equivalent. Mutant 5, a background bit of line collar 4, was set
aside by the command's rule. Survivors 11, 15 and 28 are mutants 10, 15 and
5 of release 1.6, with the reasons above. Two are new, both in the early
decodes of the multiplier operands.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what differs
     - own check
   * - 3
     - ``select_stream`` stuck at 1 at bit 46 of ``{52{select_stream}} &
       accumulator_stream`` (``rtl/frame_pass.sv:477``)
     - nothing in any run
     - none can fail
   * - 30
     - ``start`` stuck at 0 as the condition at ``rtl/map_stream.sv:254``, in
       the logic of ``select_high_part``
     - ``select_high_part``, ``multiply_a`` and ``product`` for one cycle
       after a stream start that follows a cut at task cycle 36
     - rule at ``map_stream.sv:490``

No sequence at the ports shows either mutant, for the reasons below, so no
case was added and the figures stay 25 of 30.

**Mutant 3.** Bit 46 of ``accumulator_stream`` (``accumulator >>> 14``) is
the accumulator's sign, bit 51. The mutant ORs it into bit 46 of
``accumulator_shifted`` whatever the owner, and the accumulator takes
``accumulator_shifted`` only at an add (``frame_pass.sv:499``).

- With the stream as owner the term is already selected.
- With the convert as owner, bit 46 of ``accumulator >>> 16`` is bit 51 as
  well, so the mutated bit is the same function.
- With fusion as owner no add or load is issued and the accumulator gate
  stays shut.
- With the warp as owner the bit differs only for a sum below -2^46 whose
  bit 46 is 0. Every add of the warp follows its own load in the same slot
  (slot cycles 36 and 2, ``map_warp.sv:385``), also in the prologue, which
  starts at slot cycle 14. The variance sums are four products of a 32-bit
  variance and a 17-bit weight, both zero-extended, so they are positive and
  below 2^51. The mean sums are four products of a signed 16-bit mean and a
  17-bit weight, so their magnitude stays below 2^34 and bits 34 to 51 all
  equal the sign.

An RTL copy that forms the mutated bit beside the real one counted the
cycles in which the two differ, and asserted at every add that they agree.
In the twelve runs of ``design_163.json`` and the two frame-tag runs they
never differed. The warp sums at its adds ranged from -31,457,280 to
11,120,214,016 in ``ego_motion,map_fields``, and the convert sums from
-337,564,206 to 351,778,284. With the shadow moved to bit 0, the same
comparison failed 6,194 times in that run. The rule of the accumulator
(``frame_pass.sv:531``) uses ``accumulator_shifted`` itself, and the select
rules (``frame_pass.sv:511`` and ``515``) see only the select registers, so
no assertion can fail. The mutant is equivalent in function mode. In test
mode a scan load could give the warp another sum, but the testbench checks
nothing there.

**Mutant 30.** At a stream start the mutant loads ``select_high_part`` from
the task-cycle decode of the ``else`` arms instead of clearing it. A start
always finds ``task_active`` low, because a running task either finished its
last cell or was stopped by the cut that the pass start made. The cut
stops ``task_cycle`` as well, one step past its value at the cut edge
(``map_stream.sv:138``). With the mutant, ``select_high_part`` is
therefore high in the first cycle after a start only when the stream was
cut at task cycle 36, and ``multiply_a`` then holds ``variance_high`` ORed
with the mean operand.

That product reaches ``product`` at the next edge and nothing else:

- The arithmetic gate stays open while the stream runs, so ``product`` is
  loaded again at every edge. By task cycle 36, where ``variance_high``
  takes ``product``, it has been loaded more than 30 times since.
- The low part is taken in task cycle 37, the accumulator loads and adds
  only in task cycles 37 and 38, and the height is taken at the push in
  task cycle 39.
- Convert, warp and fusion do not own the multiplier while the stream runs.

A cut at task cycle 36 needs a host that takes beats at full rate through
the pass start. Every cut in the bench comes with the stream stalled at task
cycle 0, so every start in the fourteen runs found task cycle 0. The
specification places the pass start only within 64 cycles after the last
pixel, and a cell takes 40 cycles, so the model raises ``Ambiguous`` at such
a cut. To see the mutant act we built a stimulus that cuts the stream at
task cycle 36 (two 16-pixel frames about 94,000
cycles apart, with ``map_tready`` high) and ran it on the RTL and on a copy with the mutant.
Its expected beats are the model's, less the three held beats that the model
assumes. Both runs compared the same 32 results and 403 beats, including
100 beats of the packet after the start, and their logs differ only in the
failure of the rule at ``map_stream.sv:490``, which holds the four selects
to the decode of the current task cycle. A diagnostic print showed the
selects at 0011 and ``multiply_a`` at 0xa in task cycle 0, the product
0x3d2c in task cycle 1, and the product back at 0 in task cycle 2. The rule
does not count in the mutant run, which ignores RTL assertions.

Not checked: the mutant run was not repeated, since no case was added. The
stimulus of the cut at task cycle 36, the RTL copies and their prints are
not part of the project, and the checks ran in the simulator, not in the
sign-off command's own build of the testbench.
