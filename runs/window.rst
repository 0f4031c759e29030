Window width and cell count
===========================

The plan sizes the block at about 32,000 cells with ``WINDOW`` = 16, and
accepts 12 to 16. We synthesized the full design at 16 first and then at 12,
with the same flow through detailed placement on the provisional die.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - synthesis cells
     - placed cells
     - registers
     - placed setup WNS
   * - 16 (r1)
     - 33,675
     - 41,897
     - 5,985
     - +0.705 ns
   * - 12 (r2)
     - 32,542
     - 40,368
     - 5,930
     - +0.035 ns

Placement adds tie cells, port buffers and repair buffers, so the placed
count lies about 8,000 above the synthesized one at either width. WINDOW 12
comes nearest the plan and was adopted; all twelve bench runs pass at 12.
The placed slack at 12 is the repair's leftover, not a worse path: both
runs sit near the repair's target.

Cells by unit, from each unit's trial synthesis at WINDOW 16 (slow corner,
0.5 ns margin in the uncertainty):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - census_input
     - 779
   * - row_setup (with its divider)
     - 4,804
   * - row_prior_cache
     - 901
   * - window_centre
     - 1,767
   * - census_line_buffer
     - 677
   * - window_rotator
     - 1,860
   * - cost_lane, all eight
     - 2,529
   * - winner_select
     - 2,192
   * - result_output
     - 300
   * - frame_pass (convert, warp, stream, divider, shared multiplier)
     - 8,761
   * - map_fusion
     - 1,565
   * - map_store
     - 1,859
   * - ring_slave, ring_registers, ring_crossing
     - 3,436
   * - mbist_controller and 16 collars
     - 2,882

The map path (about 12,200 cells) and the three copies of the configuration
in the ring part (1,107 flops) are larger than the plan assumed. Worst paths
at placement in r1: ``u_window_centre.penalty_weight`` to ``u_cost_lane.cost``,
``u_row_setup.step`` to its product, and the divider quotient to
``u_frame_pass.product``. No RTL path needed fixing to meet the placed
floor of -0.37 ns.
