The frame tag as a metal-only change, e1
========================================

Release 1.6 makes the frame tag of ``doc/specification.rst`` (``CONTROL``
bit 2, the tag in ``map_tdata`` bits 61..58) and ``REVISION`` = 1 on the
routed database of release 1.5 (r42) in metal alone. The RTL was written for
it with the least new state, and ``eco/frame_tag.tcl`` maps its difference
from release 1.5 onto the spares: each line moves one pin to a net. The
stage ``flow/metal_eco.tcl`` applies it (``make eco``), and e1 is its run on
the base that the release checkout of 1.5 rebuilt bit for bit.

Change
------

- 19 new registers: ``FRAME_TAG`` in the ring registers, its copies in the
  crossing's hold and core registers, the frame-end count (4), the pass
  tag (4), the packet tag (4) and the closing-beat tag (4). The tag rides
  in the existing ``skid_data`` and ``map_tdata`` registers of bits 61..58,
  whose D pins move to the new logic.
- 42 gates: 23 MUX2 (hold-or-load and the tag selects), 7 inverters,
  6 AOI21, 3 NAND2, 2 XOR2 and 1 NOR2.
- ``REVISION`` bit 0: pin A2 of the read mux's ``sg13g2_a22oi_1`` moves from
  its ``u_low`` tie to the ``u_high`` tie beside it.
- 229 pins moved: on 61 spares and 10 cells of the base (the eight D pins
  of bits 58..61, the read mux's A2 of bit 0 and the A21O of read bit 2);
  61 new nets; 151 nets touched.

Spares used, by cluster, and what each has left:

=========  ===========================================  =====================================================
cluster    used                                         left
=========  ===========================================  =====================================================
ring       3 flops, MUX2, NAND2, AOI21                  1 flop, 5 MUX2, 2 each of INV1, INV4, BUF2, NOR2,
                                                        OAI21, XOR2 and diodes, 1 NAND2, 1 AOI21
map        4 flops, 6 MUX2, 2 AOI21, 2 INV1, NOR2       2 INV4, 2 BUF2, 2 NAND2, NOR2, 2 OAI21, 2 XOR2, 2 diodes
grid_4_2   2 flops, 3 MUX2, XOR2, NAND2, INV1, INV4,    BUF2, NOR2, OAI21, diode
           AOI21
grid_5_2   2 flops, 3 MUX2, XOR2, NAND2, INV1           INV4, BUF2, NOR2, AOI21, OAI21, diode
grid_4_1   2 flops, 2 MUX2                              one of every gate, 1 MUX2, diode
grid_5_1   2 flops, 2 MUX2                              one of every gate, 1 MUX2, diode
grid_4_0   2 flops, 3 MUX2, AOI21, INV1                 INV4, BUF2, NAND2, NOR2, OAI21, XOR2, diode
grid_5_0   2 flops, 3 MUX2, AOI21, INV1                 INV4, BUF2, NAND2, NOR2, OAI21, XOR2, diode
=========  ===========================================  =====================================================

Each new flop takes the nearest clock leaf of its own domain with a free
load and a reset net of its domain; no touched net goes over 8 loads. The
19 flops keep ``SCE`` and ``SCD`` on their ties, off the chains: their 201
input pins count as logic in the stress set, which drives 89,543 of 93,625
pins to both levels (95.64%, release 1.5 95.67%), and the logic behind them
has no stuck-at cover from scan.

Routing
-------

A first form of the stage destroyed the touched nets' wires and ran the
detailed router on the database. It routed them clean, but the router also
moved 90 neighbouring nets whose connections had not changed. The stage now
holds every other signal net as special wiring with its exact shapes,
routes only the touched nets, and splices their routes into the base's
wiring. Three spare outputs lie under another net's Metal2, so those three
nets are released as well.

====================================  ==============  ==============
figure                                first form      e1
====================================  ==============  ==============
nets routed                           151             154
other nets rerouted                   90              0
router markers, antenna nets          0, 0            0, 0
setup (stage's extraction, ns)        +0.121          +0.071
hold (stage's extraction, ns)         +0.03           +0.03
stage time                            2 min 8 s       2 min 3 s
====================================  ==============  ==============

The setup path is the same in both, the divider's quotient to the warp's
multiplier input: a touched reset net now runs beside one of its nets and
adds 4 fF of coupling.

Checks
------

.. code-block:: text

   ok   build/flow/final.def: release 1.5's base, bit for bit
   ok   base/: as written from 2e5f1c7
   PASS: 8 layers below Metal1 are equal (129 s)
   PASS: same components, die area and rows
   synthesis: EQUIVALENT (exit 0): ... mode replace, with registers free
   layout: EQUIVALENT (exit 0): ... mode strict, register by register
   release15: NOT-EQUIVALENT (exit 1)
   PASS cell count: 36230 standard cells placed with 61 spares used by the ECO, 810 spare cells apart, 37040 in all
   PASS spare cells: 43 clusters, 644 spares, 227 ties

The XOR of the drawn routing layers gives the masks that change: Via1
(212 polygons), Metal2 (818), Via2 (995), Metal3 (563), Via3 (293), Metal4
(218), Via4 (186) and Metal5 (89). Metal1, TopVia1, TopMetal1, TopVia2 and
TopMetal2 have none. ``check-eco-bad`` shows the two own checks reject a
moved and an added cell (on r40). The gate-level run of every locked case
and the four frame-tag cases passed on the layout netlist with the change
applied, before routing (the change file on r42's netlist).

Hand-off, IR and layout metrics
-------------------------------

``make signoff`` now points the hand-off, IR, layout metrics, cell causes
and row power at the ECO's folder (``LAYOUT_DIR``), with folders of their
own. Run on e1 with so16's timing and parasitics, on the working build:

.. code-block:: text

   PASS func_slow: setup 0.118 hold 0.164 ns ... 424 port slacks at most 0.001 ps from sign-off's
   PASS func_fast: setup 2.198 hold 0.026 ns ... 424 port slacks at most 0.001 ps from sign-off's
   PASS shift_stress_fast: setup 6.667 hold 0.029 ns ... 474 port slacks at most 0.004 ps from sign-off's
   PASS IR func VDD: 11.6 mV, 0.96% of 1.20 V at 1.25 times the estimate load (heavier than workload 0.79%), limit 2.0%
   PASS IR shift VDD: 4.6 mV, 0.39% of 1.20 V at 1.25 times the shift load, limit 2.0%
   PASS IR stress_fast VDD: 6.2 mV, 0.37% of 1.65 V at 1.25 times the shift load, limit 2.0%
   PASS row power: 37.96 mW over the full-rate row, 26.3% under 51.51 mW, limit 43.78 mW
   PASS hold buffers 1.83% of cell area, limit 10%: 1039 cells of 12614 um2
   PASS shift slow group 3 flops (1487): skew 0.378 ns, insertion 2.237 to 2.615 ns, limit 0.6 ns
   PASS capture slow between groups: mean insertion spread 0.098 ns over 4 groups, limit 0.15 ns
   PASS capture fast between groups: mean insertion spread 0.060 ns over 4 groups, limit 0.10 ns

All 12 constraint cases pass within 0.004 ps of sign-off's port slacks.
The 19 new flops hang on existing clock leaves, and the clock checks count
5,961 clocked sinks behind the group muxes (r42: 5,942). The row power is
37.96 mW against r42's 37.88 mW.

Not run
-------

- ATPG: the coverage cost of the 19 flops off the chains is not measured.
