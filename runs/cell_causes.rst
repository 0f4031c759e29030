Placed cells by cause, r17 and r18
==================================

Release 1.2 (r18) places 42,267 standard cells against the goal of 38,000.
We took both routed databases apart before any change for release 1.3:
``make cell-count`` gives the classes, and ``make cell-causes`` traces every
inserted cell back to the net of the design that it serves
(``scripts/cell_causes.py``, reading ``build/flow/final.def``). A repair
buffer is counted by the class of its root net, a hold buffer by the scan
groups of the registers before and after its chain (through up to eight
levels of logic), a clock-tree buffer by its root. A cell that cannot be
traced fails the count, and ``make cell-causes-bad`` shows that on a DEF
with the input of one repair buffer cut.

Classes
-------

=====================================  ======  ======  =====
class                                  r17     r18     moved
=====================================  ======  ======  =====
combinational logic                    23,393  23,663  +270
registers                              5,914   5,918   +4
clock gates and clock muxes            100     100     0
tie cells                              647     647     0
clock-tree buffers                     1,485   1,551   +66
setup and electrical repair buffers    7,064   7,356   +292
hold buffers                           2,583   3,032   +449
standard cells as placed               41,186  42,267  +1,081
=====================================  ======  ======  =====

Of the logic, 152 gates (r17) and 615 gates (r18) were remapped by the
repairs, and 2,932 cells of r18's logic are buffers and inverters from
synthesis.

Repair buffers by the net they serve
------------------------------------

"Fewest" is the number of buffers that the library's fanout limit of 8
alone needs for the loads of the class.

==========================  =====  =====  ======  ======
class of root net           r17    r18    loads   fewest
==========================  =====  =====  ======  ======
other logic (timing, slew)  3,534  3,711  17,220  1,309
``scan_en``                 1,205  1,268  6,013   858
SRAM inputs                 1,153  1,107  2,084   168
resets                      705    768    3,257   462
output ports                158    166    399     1
other input ports           123    120    307     24
SRAM outputs                105    118    118     0
BIST bits                   25     32     79      8
``test_mode``               29     30     52      7
scan ports                  19     27     16      0
reset and BIST pins         7      9      7       0
==========================  =====  =====  ======  ======

The loads and fewest buffers are r18's. The three reset nets are the
outputs of the core reset synchronizer (1,513 loads), of the functional
reset (886) and of the ring reset (852). Their drivers in the synthesized
netlist are an ``inv_1`` and two ``mux2_1``. Every tree above was built by
the timing-driven placement, which buffers for the core clock as it goes:
5,884 of r18's 7,356 repair buffers were in place at the end of global
placement. ``scan_en`` is timed in the flow from ``core_clk`` with no input
delay, so its tree was built for a 7.352 ns cycle.

The SRAM inputs carry 6.6 buffers a net against 0.6 that the fanout limit
asks. A typical net is a write data bit of the line buffer
(``u_census_line_buffer.write_data[16]``), which runs from its register at
(229, 1433) um to the eight line banks of the west column. Its tree leaves
the column, passes two inverters at x = 806 um, 380 um east of the column's
pins, and comes back to a pair of banks each. The placement pulls these
buffers towards the logic between the columns, so the repeaters come from
where the buffers were placed and not from the length of the column.

Hold buffers by cause
---------------------

=====================  =====  =====
cause                  r17    r18
=====================  =====  =====
between scan groups    1,218  1,712
into SRAM pins         1,183  1,134
within one group       21     117
from input ports       87     33
other                  74     36
=====================  =====  =====

Between scan groups, by the group of the registers at both ends (a chain
that serves several groups counts under "several"):

=========  =======  =====  =====
start      end      r17    r18
=========  =======  =====  =====
group 1    group 0  168    333
group 2    group 3  159    231
group 1    group 3  105    228
group 2    group 1  15     158
group 0    group 1  176    149
group 1    group 2  153    64
group 0    group 3  4      19
several    several  434    530
=========  =======  =====  =====

These chains serve capture, where the four groups run on four clocks with
0.35 ns of hold uncertainty between them, and where each scan pin's trunk
reaches its group at a time of its own. The SRAM pins keep 0.1 ns more hold
uncertainty in the flow than sign-off asks, and their hold time at the fast
corner is 0.29 to 0.41 ns. One such path (``quotient[5]`` of the frame pass
divider into ``u_current_bank1`` ``A_DIN[5]``) carries three hold cells and
holds 0.390 ns at sign-off's fast corner, and 0.297 ns in the flow's own
timing at global route, so the repair pads some ends well beyond its
margin.

Clock-tree buffers
------------------

=========================================  =====  =====
root                                       r17    r18
=========================================  =====  =====
behind the 95 clock gates                  1,149  1,186
free registers below the four group roots  219    259
ring, free and behind its gate             156    150
trunks from the six clock pins             22     22
=========================================  =====  =====

The gated branches hold 5,127 of the 5,918 registers, so 641 leaf buffers
of eight sinks would serve them. They have 1,186 buffers.

What moved from r17 to r18
--------------------------

The RTL fix of release 1.2 added 7 cells in synthesis (30,884 to 30,891,
sign-off's ``synth_cells``). The placement then took another course:

=====================  ======  ======
step                   r17     r18
=====================  ======  ======
synthesis              30,884  30,891
global placement       35,077  35,464
detailed placement     36,108  36,947
clock trees            38,205  39,021
global route           40,915  42,085
ECO, as placed         41,186  42,267
=====================  ======  ======

Global placement built 433 more repair buffers, detailed placement 452 more
cells and the global route 354 more. The hold cells between scan groups
grew by 494 and the remapped gates by 463, while SRAM hold cells fell by 49.
None of these classes follows from the 7 cells of the fix. A change of the
netlist this small moves the placed count by about 1,000 cells, about 2.5%,
so a change of the flow is judged on a class that it moves by more than
that, at placement or global route, and is named by the class it moves.
