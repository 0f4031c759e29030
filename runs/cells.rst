Cell count of r12
=================

The requirements count about 32,000 standard cells as placed. We counted
the routed design of r12 (``build/flow/final.def``) with
``make cell-count METRICS_STAGE=final``, which reads the DEF and the
kit's LEF and sorts each cell by its master and by the name that the step
which added it gives. A cell of no class fails the count, and
``make cell-count-bad`` shows that on a DEF with one hold buffer renamed.

::

    class                                      cells   share    area um2   share
    combinational logic                        24853   54.3%    237740.8   31.2%
    registers                                   5890   12.9%    374992.9   49.2%
    clock gates and clock muxes                   45    0.1%      1333.6    0.2%
    tie cells                                   2345    5.1%     17019.1    2.2%
    clock-tree buffers                          1109    2.4%     26417.7    3.5%
    setup and electrical repair buffers         8114   17.7%     63614.7    8.4%
    hold buffers                                3388    7.4%     40619.0    5.3%
    antenna diodes                                 0    0.0%         0.0    0.0%
    standard cells as placed                   45744            761737.7

    of the logic, buffers and inverters         3512
    of the logic, gates remapped by repair       526

    fill (not counted)                        155260           1921565.7
    decap (not counted)                            0                 0.0
    SRAM macros (not counted)                     16           1515577.3

The placed count is 45,744, 43% over the planned 32,000, so the cell
count target is not met as written. The specification's area budget now
gives the measured size and its causes: the fanout limit of 8 on reset,
tie and clock nets, one tie cell for each tied macro pin, and hold repair
(doc/specification.rst, Budgets). WINDOW is already 12, the low end of
its accepted range, and the design was neither padded nor cut.

Synthesis figures
-----------------

The synthesis report of r12 gives 32,542 cells, which includes the 16
macros. The sign-off command's figure ``synth_cells=32526`` is the same
netlist without them. Its size check notes 31,460 cells, which are the
same netlist without its 1,064 buffers and 2 tie cells, and the README
had taken that figure.

.. list-table::
   :header-rows: 1

   * - step
     - standard cells
   * - synthesis (r12)
     - 32,526
   * - after global placement
     - 38,417
   * - after detailed placement (tie cells split)
     - 40,324
   * - after the clock tree
     - 44,325
   * - after global routing
     - 45,387
   * - after the ECO, as placed
     - 45,744

The counts per step were read from the netlist that each stage of r12
wrote.
