Held beats after a second cut (r18)
===================================

The bench cases added for release 1.2 found one fault in the RTL of
release 1.1, in ``map_stream``. It shows only when the host stalls the
map stream across two pass starts.

Cause
-----

After a cut, the beats still queued in the output and skid registers
belong to the cut packet and must leave without clearing their cells. The
RTL kept this in one flag, ``clear_blocked``, set at a cut and cleared by
the take of any closing beat. With a second cut while the first closing
beat still waited, the take of that first closing beat cleared the flag,
and the next held beat, one of the second cut packet, was counted as an
ordinary take. It cleared cell 0 after the convert of the third pass had
written it, so the third packet sent height 0 and variance 0 for cell 0
and the warp read the zeroed cell. The same flag had a second effect: a
cut while a closing beat was still pending added none, so a host that
stalled through both cuts got one closing beat for two packets.

``second_cut_held`` failed on the RTL of commit 813fc95 with::

   case second_cut_held, command 113: beat 5 expected 0000000029d960000 got 00000000000000000

and ``second_cut_stalled`` with::

   case second_cut_stalled, command 110: beat 3 expected 30000000000000000 got 0000000029d960000

Fix
---

Each queued beat now carries its own held flag (``map_held`` and
``skid_held``), set for both registers at a cut and cleared when a new
beat is pushed, so the flag leaves with its beat. The closing beats are
counted (``close_count``, four bits) instead of flagged, so each cut
packet gets its own. The specification and the interface note now say
that a host stalling through several cuts still sees one packet a pass,
and that up to 15 closing beats can wait.

Both cases pass on the corrected RTL, and ``make check-bench-bad`` keeps
the fault shown: ``held_flag_single.patch`` restores the single flag and
fails ``second_cut_held`` with the message above.

Layout
------

The fix went through the whole flow as r18, on the outline, floorplan and
settings of r17. Synthesis gave 23 cells and 4 registers more. Placement
then took a different course, and the routed design has 1,081 cells more.
Sign-off figures:

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - synthesized cells
     - 30,884
     - 30,907
   * - placed cells after the ECO stage
     - 41,186
     - 42,267
   * - cell area (um²)
     - 725,615
     - 745,417
   * - setup, slow, func and mbist (ns)
     - +0.170
     - +0.161
   * - hold, fast, func and mbist (ns)
     - +0.059
     - +0.042
   * - hold, fast, shift and capture (ns)
     - +0.087, +0.085
     - +0.062, +0.062
   * - power on the workload (mW)
     - 10.92
     - 11.63

The figures of r18 are those of the whole sign-off run ``so13``, which
gave SIGNOFF OPEN with the placed cell goal as its only open item. The
gate-level run ``gl13_r17`` ran the new bench on r17's netlists, rebuilt
bit for bit from the RTL of commit 813fc95: 22 of its 24 runs passed, and
the ``backpressure`` run failed on both netlists, from every start, with
the message of ``second_cut_held`` above. On r18 (``gl13``) all 24 passed.
