Mutants at WINDOW 12
====================

The sign-off command's mutant run on the bench caught 24 of 30 mutants at
WINDOW 12 (r9), against a bar of 85%. Two survivors were answered by
stimulus, and the whole sign-off of r12 caught 26 of 30 (86.7%), with 16 of
20 control mutants (80%, bar 70%).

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

Survivors
---------

- ``~prior_busy`` stuck at 1 in ``row_setup``: the extra cache reads only
  win a prior bank that convert and warp leave idle, and their data lands in
  a cache whose mean and precision the row, marked without prior, never
  uses.
- A bank constant in bank 3's convert write test in ``map_store``: it changes
  bank 3's read enable only in cycles in which convert writes a bank 2 cell,
  and nothing else reads bank 3 then.
- ``u_line_bank6`` functional select stuck at 1: it matters only with
  ``test_mode`` high. No bench run sets it (pending row
  ``bench_test_mode``). The gate-level scan shift check now holds every
  select of the 16 macros low at each strobe in test mode, and fails on a
  netlist with one select tied high, but the mutant run does not use it.
- The write enable of map collar 6 inverted: the kit's SRAM model writes the
  data in on a read with write enable high, so each BIST read writes the
  expected pattern and reads it back. It would show only on a faulty macro.

Weaknesses
----------

- The BIST collar's write enable is not covered by the bench (last
  survivor above). The gate-level BIST check with a stuck bit shows that
  comparisons fail, not that writes happen.
