Stress screen
=============

Wafer sort replaces burn-in with a short raised-supply stress applied through
scan, followed by quiescent-current (IDDQ) measurements at the nominal
supply. The method is the SHOVE test described in "SHOrt Voltage Elevation
(SHOVE) Test" (Chang and McCluskey): test vectors are held above the normal
supply for a short time, which turns thin spots in gate oxides into leakage
or breakdown, and the IDDQ measured afterwards shows the weak dies. This note
sets the supply, the time, the vectors and the measurement states for the
refiner, and says what the kit does not characterize.

Stress supply
-------------

The reference sets the stress supply so that a flawless oxide sees about
6 MV/cm (section 3, equation 2: V = T\ :sub:`ox` x 0.6 V/nm). The kit's
process specification gives the thickness of the thin gate oxide among its
process control parameters (section 2): 2.45 nm (2.25 to 2.65 nm) over the
n-well, under the PMOS, and 2.65 nm (2.45 to 2.85 nm) over the p-well, under
the NMOS. It rates both low-voltage devices at a gate voltage of at most
1.65 V at 125 C (sections 2.1 and 2.2).

.. list-table::
   :header-rows: 1

   * - oxide
     - equation 2
     - field at 1.20 V
     - field at 1.50 V
     - field at 1.65 V
   * - PMOS, 2.45 nm (target)
     - 1.47 V
     - 4.9 MV/cm
     - 6.1 MV/cm
     - 6.7 MV/cm
   * - PMOS, 2.25 nm (thinnest)
     - 1.35 V
     - 5.3 MV/cm
     - 6.7 MV/cm
     - 7.3 MV/cm
   * - NMOS, 2.65 nm (target)
     - 1.59 V
     - 4.5 MV/cm
     - 5.7 MV/cm
     - 6.2 MV/cm

The stress supply is **1.50 V**. It puts the PMOS oxide of target thickness
at the reference's 6 MV/cm, stays below the NMOS figure of 1.59 V and below
the rating of 1.65 V, and it is the supply at which the kit characterizes its
cells for a raised supply (typical view at 25 C, corners at 1.35 V, 125 C and
1.65 V, -40 C). The tester must hold it within plus and minus 2%
(1.47 to 1.53 V): at the wider 10% of the nominal supply the low end would
lengthen the stress time about tenfold and the high end would reach the
rating. Timing at 1.35 V and 1.65 V bounds that window with margin.

The compact models of the kit give a thinner electrical oxide (2.24 nm
NMOS, 1.97 nm PMOS). With those, equation 2 would give 1.34 V and 1.18 V,
below the nominal supply, so the plan takes the measured thicknesses of the
process specification. Note that the reference derives the 6 MV/cm limit for
oxides over 6 nm, where Fowler-Nordheim tunneling dominates (section 3), so at
2.5 nm it is a guide and not a measured limit for this kit.

Stress time
-----------

The reference's equation 1 gives the time to break an oxide of half the
nominal thickness, with its G of 350 MV/cm and its 10 ps, which were fitted
to a 9 nm oxide (section 2). For this kit the result depends steeply on the
thickness taken:

.. list-table::
   :header-rows: 1

   * - defective oxide (half of)
     - 1.47 V
     - 1.50 V
     - 1.53 V
   * - NMOS, model thickness 2.24 nm
     - 3.8 s
     - 2.3 s
     - 1.4 s
   * - PMOS, target 2.45 nm
     - 46 s
     - 26 s
     - 15 s
   * - NMOS, target 2.65 nm
     - 500 s
     - 270 s
     - 150 s

The kit gives no oxide breakdown data, so the stress time per held state,
T\ :sub:`st`, is a parameter of the test program and is not fixed here. The
stress time of a die is T\ :sub:`sl` = n x T\ :sub:`st` / m (equation 3),
with n the held states of the set and m the fewest held states in which any
stressed pin sits at one of its levels. We take m = 1, since some pins reach
a level in one held state only. Shifting one load takes 370 cycles of 40 ns
(about 15 us), which is negligible against the holds. Stopping the clocks
holds every node of the static logic at full swing for as long as the test
program asks.

Stress set
----------

The reference stresses a transistor of a complementary gate when the gate's
output is connected to a supply rail through it, which a stuck-at test of
the gate's input provides (section 4). A pin driven to both levels is
necessary but not enough: four states of a four-input NAND with one input
low each drive every pin to both levels and never turn on the NMOS stack.
We therefore count three figures on the final netlist: input pins driven
to both levels during the set, pins held at both levels in the held states,
and pins held at each level in a held state in which flipping the pin would
change the cell's output. For a flop the output is the state that a clock
edge would load, so a clock pin counts where that state differs from the
one held. The set is applied through the 16 scan chains:

- Memory BIST at the nominal supply runs first. It leaves every SRAM's read
  data at a known level, since the macros are not read again in test mode.
- Test mode: ``test_mode`` high, ``mbist_en`` low, both resets pulsed low and
  released, ``core_clk`` and ``ring_clk`` low.
- Loads shifted in with ``scan_en`` high on the four staggered scan clocks
  (``scan_clk0`` to ``scan_clk3``, 40 ns, rising edges 10 ns apart), each
  followed by one capture pulse on ``scan_clk0`` with ``scan_en`` low and
  ``scan_clk1`` to ``scan_clk3`` low. The response of each load shifts out
  while the next one shifts in.
- The loads: all zeros, all ones, 0101, 1010, 0011 and 1100 along every
  chain, then 24 loads from a 32-bit LFSR on each chain with fixed seeds.
  The functional inputs alternate between all zeros and all ones from one
  load to the next.
- Each load is held twice: after its last shift edge, with ``scan_en`` high
  and the scan clocks parked high, and after its capture, with ``scan_en``
  low and every clock low. One further state is held with both resets
  asserted.

Some pins cannot reach both levels in test mode at all: ``test_mode`` and
``mbist_en`` and the logic that they hold constant (the functional inputs of
the clock muxes, the reset synchronizer outputs, the gated memory enables),
the loads of tie cells, and the logic fed by the SRAMs' read data, which
stays at the value of the last BIST read. The gate-level run of the set lists
these by cause with their counts, in ``doc/integration.rst``.

Shift and capture at the stress supply are timed by sign-off like the other
corners, both checks at both of 1.35 V, 125 C and 1.65 V, -40 C, with the
derates and uncertainties of the nominal corners and extracted wires. Hold at
1.65 V binds, since delays there are about 0.72 times those at 1.32 V while
the 50 ps of uncertainty stay. Static IR in shift is judged with every flop
toggling at 1.25 times the load, from the power of the 1.50 V typical view
and of the 1.65 V fast view, which is the highest, each against 2% of its
supply per rail.

Quiescent states
----------------

IDDQ is measured at 1.20 V, before and after the stress, in two states, and
each state's increase is judged on its own. An oxide leaks only while a field
lies across it, so one state alone would miss about half of the damaged
oxides. In both states:

- the chains are loaded, with all zeros in the first state and all ones in
  the second, and then every clock stops low (``scan_clk0`` to
  ``scan_clk3``, ``core_clk``, ``ring_clk``),
- ``scan_en`` and ``test_mode`` are high, ``mbist_en`` is low, both resets
  are released, and the functional inputs are low,
- every SRAM is deselected (``test_mode`` gates every memory enable low) and
  the BIST controller is idle: its three state flops are loaded with the idle
  code (000) in both states, since all ones is no state of the controller.

No net may float or sit at an unknown level in either state. The screen
rejects a die whose IDDQ after the stress exceeds its IDDQ before it, in
either state, by more than the test program's limit. The block's leakage in
each state, from the typical 1.20 V Liberty views, is the expected level.

What the kit does not characterize
----------------------------------

- The SRAM views stop at 1.32 V (fast at -55 C). At the stress corners each
  SRAM takes its view of the same role at the nominal supply, so the macros
  are the one part timed outside its characterized range. At 1.65 V their
  early delays are scaled by 0.65: the kit's scan flop's clock-to-output
  shrinks to 0.692 of its 1.32 V value, which with the 5% derate is 0.657,
  and slower cells shrink less. The views time the SRAM input checks only
  while a memory enable is high, so in test mode none of them is timed and
  the derate acts on the read data outputs alone. In test mode every memory
  enable is low, so the macros are neither read nor written during the
  stress, and their arrays see the raised supply only statically. BIST runs
  at the nominal supply.
- The kit gives no oxide breakdown data, so the stress time is left to the
  test program as stated above.
- The raised supply is a rail of the SoC. The rest of the chip, the sensor
  and process monitor in the keep-out included, must stand 1.50 V and be
  quiet while IDDQ is measured.
