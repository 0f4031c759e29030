Outline for 52% and parasitics by corner (r10 to r12)
=====================================================

The routed areas of r9 (cells 760,163 um2, SRAMs 1,515,577 um2) give 52%
utilization of the core less the keep-out on a die of about 2531 x 1808 um at
1.4:1. Three runs took the design there from the provisional 2480 x 1772 um.

r10: 2532 x 1808.6 um, overflow at a channel mouth
--------------------------------------------------

Global routing overflowed on 25 gcell edges, all at the west mouth of the
channel between the first two prior banks:

.. code-block:: text

   [WARNING GRT-9016] 25 gcell edges exceed the adjusted capacity by 25 tracks ...
   the tightest area is near (1742.4, 892.8) um
   Tightest area (1742.4, 892.8) (1771.2, 921.6) um: 135% of what detailed
   routing can fill

Both banks of a map pair face the 80 um channel with all their pins, and every
wire leaves it westwards. The wider die moved the map column 52 um east and
spread the logic, so more wires turned into the channel at one place. The map
channels were widened to 90 um, which gives each layer about 24 more
horizontal tracks there. The rerun had no overflow in the first global route
(9 edges after the repairs, which detailed routing cleared with 0 markers).

r11: 2532 x 1808.6 um, sign-off slack against the flow's
--------------------------------------------------------

The whole sign-off (run with ``--record``) passed IR only after its sources
were moved to the new taps, and failed setup by 0.066 ns on five endpoints of
the divider operand, where the flow's own extraction had read +0.107 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.066445 ns (at least 0),
     u_map_store.read_bank[1][0]$_DFF_PN0_/Q to
     u_frame_pass.u_serial_divider.divisor[3]$_DFFE_PN0P_/D;
     5 of 14106 endpoints miss, by 0.2582 ns in all

The path crosses the die from the map bank select to the pass divider, and
one inverter drives 209 fF of it. Both extractions gave the net the same wire
(0.160 and 0.161 pF), but the sign-off SPEF of the slow corner carries
``*C_UNIT 1.12 PF``: the kit's rules are nominal, and sign-off scales their
capacitance by 1.12 at slow and 0.88 at fast. The flow now writes copies of
each extraction scaled the same way and reads them by corner. The ECO stage
then read -0.181 ns on the routed design and closed it in one round
(+0.112 ns, r11b). With those repairs the routed cells grew to
759,074 um2, which is 52.02% on this die: the floorplan check failed it.

The same run showed that ``equiv`` and ``rtl`` pass their clock comparison
once the scan configuration also holds ``test_mode`` at 0, as functional mode
does. Every group clock mux then passes ``core_clk``, so a flop that the flow
moves to the mux of its strip keeps its clock.

r12: 2540 x 1814.3 um
---------------------

The outline was computed again from r11b's routed areas, with the rows that
the core loses to the site grid, for 52% less a margin of 0.3 points for the ECO's
repairs. Routed, the floorplan check reads 51.8%.

.. list-table::
   :header-rows: 1

   * - figure
     - r9 (2480 x 1772)
     - r12 (2540 x 1814.3)
   * - die area (mm2)
     - 4.395
     - 4.608
   * - utilization, routed (own check)
     - 54.0%
     - 51.8%
   * - cell area (um2)
     - 760,163
     - 761,738
   * - hold buffers (share of cell area)
     - 
     - 5.3%
   * - setup WNS, own scaled extraction (ns)
     - 
     - +0.103

The supply taps are now centred on twice the manufacturing grid in
``flow/power_grid.tcl``. The ECO stage's former snapping is a guard that stops
the stage on any supply shape off the grid. It was seen to stop on a routed
database with one TopMetal2 shape moved 1 nm off the grid, and to pass the
clean one.
