Timing budgets
==============

Ratonel-LEC is timed in two modes at every level. In ``func`` the core clock
runs at 1.0 GHz and ``scan_en`` is held low. In ``shift`` every clock runs at
100 MHz and ``scan_en`` is held high. Synthesis and layout read a third set of
constraints, which has the clocks and port budgets of ``func`` but leaves
``scan_en`` free, so that the shift paths between scan flops also get hold
repair.

==================================  ==========================================
file                                use
==================================  ==========================================
``constraints/<level>.sdc``         synthesis and layout
``constraints/<level>_func.sdc``    sign-off mode ``func`` (holds ``scan_en``
                                    at 0, then reads ``<level>.sdc``)
``constraints/<level>_shift.sdc``   sign-off mode ``shift``
``constraints/<level>_common.tcl``  memory derates, drivers and loads, and the
                                    top's reset exceptions, read by all three
``constraints/lec_margins.tcl``     clock uncertainty and on-chip variation,
                                    read at every level
==================================  ==========================================

All values in the SDC files are in ps and fF, the units of the ASAP7 Liberty.

Clocks
------

=========  =======================  ===========  ============
clock      source                   ``func``     ``shift``
=========  =======================  ===========  ============
clk        port, every level        1,000 ps     10,000 ps
axi_clk    port, top only           2,000 ps     10,000 ps
=========  =======================  ===========  ============

Both clocks of the top are defined on their ports with rising edges at 0.
They are timed together, so a path from ``clk`` to ``axi_clk`` or back is
checked against the 1,000 ps between the nearest rising edges, as the register
handshake between the AXI slave and the register-bus master requires.

The uncertainty is 30 ps for setup and 8 ps for hold on every clock. Cell and
net delays are derated by 5% early and late. The three memories
(``fakeregfile_128x64``, ``fakeram_256x64`` and ``fakeram7_64x28``) have only a
typical Liberty view, so their cell delays are derated by 10% instead. The
partitions' own views are written at the slow, typical and fast corners and
take the 5% of every other cell at the top.

Port budgets
------------

Every budget is an external delay counted from the mean clock arrival at the
registers of the level, which the sign-off tool's ``at_mean_arrival`` helper
gives once the clock tree is built (before the tree it is the ideal clock
edge). The minimum external delay is 0 on every port, so every port keeps its
hold check. Every port, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF.

Top
~~~

====================================  ========  ==========  ===========
ports                                 clock     ``func``    ``shift``
====================================  ========  ==========  ===========
``pass1_*``, ``pass2_*``              clk       450 ps      3,000 ps
``out_*``                             clk       400 ps      3,000 ps
``s_axi_*``, ``irq``                  axi_clk   1,100 ps    3,000 ps
``scan_in``, ``scan_out``             clk       300 ps      3,000 ps
``scan_en``                           clk       held at 0   3,000 ps
``rst_n``, ``axi_rst_n``              none      see below   see below
====================================  ========  ==========  ===========

The scan ports carry nothing in ``func``. They are given 30% of the period,
the share that ``shift`` gives them, so that they are timed and get hold
repair without binding any path.

``rst_n`` and ``axi_rst_n`` are asserted asynchronously into their reset
synchronizers and have no input delay. In both modes each has a maximum delay
that ignores clock latency, 1,000 ps for ``rst_n`` and 2,000 ps for
``axi_rst_n`` (one period of the clock that releases it), and no hold check.
The bound keeps each synchronizer close to its port.

Partitions
~~~~~~~~~~

A partition port either faces logic of the top or continues through the top
to a top port. Every partition port but ``clk``, ``rst_n``, ``scan_en`` and the
lane's ``out_ready`` is registered right at the boundary.

On a port that faces logic of the top the external delay is 60% of the period,
600 ps. That leaves 1,000 - 600 - 30 = 370 ps inside the partition, which holds
only a clock-to-output or a wire to the port register. The top keeps 600 ps for
its wire, repeaters and the little logic ahead of its own register. Where two
partitions meet with no top register between them (``map_free`` from the lanes
to the density partition), both insides together leave the top 1,000 - 30 -
2 x 370 = 230 ps of wire. ``rst_n`` of a partition is the core reset that the
top has already synchronized, and it is budgeted like these ports.

On a port that continues to a top port the external delay is the top port's
budget plus the top's own segment from the port buffer to the partition pin.
The density partition sits at the west edge behind a 4 um strip of port
buffers, and the lanes' east sides sit behind the same strip at the east edge.
With the kit's signal wire of 32 ohm/um and 0.17 fF/um, a run of 100 um has
an RC delay of 0.5 x 3.2 kohm x 17 fF = 28 ps, and the port buffer and the pin
load add about 20 ps at the slow corner. The segment is therefore taken as
50 ps, which also covers pins that do not lie level with their port. The scan
ports run from the south edge to the farthest lane, about 200 um, and their
segment is taken as 100 ps.

=======================  ==============================  ==========  =========
port                     derivation                      external    inside
=======================  ==============================  ==========  =========
lane ``shot_*``,         60% of the period               600 ps      370 ps
``map_*``, ``rb_*``,
``rst_n``
lane ``out_*``           400 ps + 50 ps segment          450 ps      520 ps
density ``map_*``,       60% of the period               600 ps      370 ps
``rb_*``, ``rst_n``
density ``pass1_*``      450 ps + 50 ps segment          500 ps      470 ps
``scan_in``,             300 ps + 100 ps segment         400 ps      570 ps
``scan_out``
=======================  ==============================  ==========  =========

The inside column is the period less the external delay and the setup
uncertainty. ``out_ready`` is the one lane port with logic between its pin and
a register. It drives the load enables of the two-entry output stage in the
same cycle, so of the 520 ps inside, the pin, the enable logic and the fanout
to the stage's registers take all but the register's setup time. It must not
reach an output of the lane through logic alone, because such a path would
have 1,000 - 30 - 2 x 450 = 70 ps.

In ``shift`` every partition port is given the top's 3,000 ps unchanged.
A budget of 3,000 ps on both sides of a boundary leaves 3,970 ps for the top's
segment and the inside, far more than any shift path takes.

Scan enable
-----------

``scan_en`` has neither case analysis nor an input delay in the flow's
constraints. The mode files hold it at 0 in ``func`` and at 1 in ``shift``,
where it also has the 3,000 ps of every port. Its transition between shift and
capture is therefore not timed at any level.

Timing views of the partitions
------------------------------

The clock port's driving cell would be counted into every arc of a partition's
timing view. The view is therefore written from the flow's constraints with the
Tcl variable ``lec_clock_driver`` set to 0, which leaves that one driving cell
out.

Speed grade 1.1 GHz
-------------------

The grade's constraints are the same files, read with ``CLOCK_PERIOD_PS`` set
to 909. ``clk`` then has a period of 909 ps, ``axi_clk`` of 1,818 ps, and the
reset bounds of ``rst_n`` and ``axi_rst_n`` follow the periods. The top's port
budgets are the specification's and do not change. The partitions' budgets are
derived as for 1.0.

=======================  ==============================  ==========  =========
port                     derivation                      external    inside
=======================  ==============================  ==========  =========
lane ``shot_*``,         60% of the period               545 ps      334 ps
``map_*``, ``rb_*``,
``rst_n``
lane ``out_*``           400 ps + 50 ps segment          450 ps      429 ps
density ``map_*``,       60% of the period               545 ps      334 ps
``rb_*``, ``rst_n``
density ``pass1_*``      450 ps + 50 ps segment          500 ps      379 ps
``scan_in``,             150 ps + 250 ps segment         400 ps      479 ps
``scan_out``
=======================  ==============================  ==========  =========

The segments are wire and port buffer, and do not depend on the clock.

The top's scan ports carry nothing in ``func`` and are timed there only so
that they get hold repair. At 1.0 they had 30% of the period, 300 ps. The
grade's first layout (run record 09) missed by 76 ps from ``scan_in`` to the
north lane and by 63 ps from the lanes' ``scan_out`` to the south edge, with
every other path met. The route of a scan bit from the south edge to the
farthest lane is about 200 um, which only M7 and the top's channels carry, and
took about 400 ps of buffered wire, four times the segment taken above. The
grade therefore gives the top's scan ports 150 ps in ``func``
(``SCAN_BUDGET_PS``), and the partitions keep 400 ps, now 150 ps plus a
segment of 250 ps. In ``shift`` every partition port is given the top's 3,000 ps unchanged, as at 1.0.
Between two partitions with no top register (``map_free``) the top keeps
909 - 30 - 2 x 334 = 211 ps of wire, against 230 ps at 1.0. On the AXI side the
1,100 ps budget leaves 1,818 - 1,100 - 30 = 688 ps inside the top. A path from
``axi_clk`` to ``clk`` or back is checked against the 909 ps between the
nearest rising edges.

Before the grade's layout, release 1.0's routed levels were timed at 909 ps
(``make grade-probe``, run record 08). No path between partitions and no
broadcast path failed. The failing endpoints were inside the partitions
(memory reads, the lane's conflict check and the depth of the interpolation,
bias and normalization logic) and at the top's ports (``pass2_valid`` into the
ingress skid register, the scan outputs in ``func``). All of them lie inside
one level, so the grade keeps 1.0's budgets by the rule above and closes each
path in its own level.

Revision 1.2 of the grade: hold
-------------------------------

Release 1.1 of the grade held 2,175 hold buffers in the lane, 2,403 in the
density partition and 870 at the top, a tenth of each level's cells. The
hold endpoints of its databases before hold repair (the tree with setup
repaired for the partitions, the extracted routes for the top) were sorted by
class at FF (``make GRADE=1100 hold-classes-1.1``, which builds release 1.1
again from its commit with two checkpoints added). The libraries time a scan
flop's SI and D pins whatever its enable, so ``func`` and ``shift`` list the
same endpoints. Figures are in ps, medians except for the worst; the derate
cost is the slack that the 5% derates take, and the CRPR credit the slack that
pessimism removal gives back on the common part of the tree.

===========  ==============  =====  =====  =====  ======  ========  =======  ======  ======  ======  ======
level        class           < 10   < 0    worst  median  capture   derate   CRPR    hold    clock   data
                             ps                           - launch  cost     credit  time    to Q    path
===========  ==============  =====  =====  =====  ======  ========  =======  ======  ======  ======  ======
lane         scan into SI    173    21     -5.4   4.2     33.2      10.1     11.3    6.8     40.8    0.1
lane         into memories   320    215    -21.6  -5.6    26.8      16.1     5.0     50.0    41.0    27.0
lane         ports           241    224    -18.7  -12.9   21.7      17.7     0       2.6     0       19.9
density      scan into SI    258    58     -15.4  6.3     34.9      11.4     16.4    6.8     38.0    0.1
density      into memories   390    256    -23.1  -6.8    43.7      13.6     16.8    50.0    43.5    30.9
density      ports           269    269    -34.5  -26.6   27.2      21.2     0       7.8     0       16.3
density      flop to flop    8      0      6.6    8.9     33.2      19.5     5.3     4.0     41.0    7.8
top          scan into SI    59     1      -3.5   7.9     41.8      12.0     24.0    6.9     38.4    0.1
top          out of          137    135    -17.9  -15.2   218.3     23.4     7.3     7.8     211.3   0
             partitions
top          ports           582    575    -24.8  -14.8   34.9      29.3     0       5.8     0       32.7
top          between clocks  4      0      8.4    9.3     37.5      30.6     0       7.7     36.9    25.6
===========  ==============  =====  =====  =====  ======  ========  =======  ======  ======  ======  ======

Every endpoint carries the 8 ps uncertainty. No endpoint crossed a
partition's root clock gate with failing slack, and functional paths between
registers failed nowhere. The top's ``out of partitions`` launch is the top's
own latency to the partition's clock pin, and the partition's tree counts
into its clock-to-output.

Sorted by the class of the path that they serve, release 1.1's hold buffers
were these (``flow/hold_buffers.tcl`` walks each chain to its driver and
sinks):

========  ============  =============  =====  ============  ===========
level     scan into SI  memories       ports  root clock    flop to
                        (in and out)          gate          flop
========  ============  =============  =====  ============  ===========
lane      362           600            1,082  93            38
density   669           538            1,058  0             138
top       5             269 (out of    526    0             70
                        partitions)
========  ============  =============  =====  ============  ===========

The causes, and what the revision does with each:

- Scan links. A chain ran along the placement whatever the clock gate of
  each flop, so 167 of the lane's 173 and 256 of the density partition's 258
  links joined flops behind different gates, whose branches share little of
  the tree (33 ps apart at the median). The chains are now taken clock gate by
  clock gate, the gates in the order of their flops' place along the chain's
  band, and each chain ends on the flop nearest its ``scan_out`` pin, since a
  gate's last flop can lie far from it and the top's scan budget has no room
  for that wire.
- Memories. The memories' clock pins were hung on their own buffers two
  levels above the registers' leaves, on BUFx4f, and still arrived 27 to 44 ps
  after the registers that write them, with 50 ps of hold at the macro pin.
  They now hang three levels above the leaves on BUFx12f, so that the memory
  clock arrives with or ahead of the launching registers.
- Ports. An input's minimum delay of 0 counts from the level's mean clock
  arrival, and the port registers sit on later branches (22 to 35 ps). Port
  paths get no CRPR credit, so the whole derate of the capture branch counts.
  The budget is the specification's and stays. At the top, where most port
  endpoints are (``pass2_data`` and the AXI inputs), the input buffer of each
  port that feeds registers directly, or through at most four cells with
  150 ps of setup slack at placement, is the delay cell HB4xp67 (about 35 ps
  at FF) in place of a buffer. In the partitions the same delay counts into
  the top's paths to their pins: in a trial it took 62 ps from the setup
  credit of the density partition's ``pass1_data`` pins and failed the top by
  34 ps, so the partitions leave their port hold to the repair.
- Out of partitions. The top's registers behind the partitions' outputs were
  clocked late against the partitions' clock pins. With the partitions'
  memories and chains changed, their views changed too, and in the
  revision's build no such endpoint lies below 10 ps.

What is left goes to hold repair, which may take the kit's delay cells
HB1xp67 to HB4xp67 in RVT and LVT and nothing else of that family. Offered
as plain buffers they were taken by the resizer as its smallest buffer (a
lane output port's buffer became HB1xp67 and slowed ``scan_out`` by 180 ps).
The partitions repair hold after the tree and on the global routes with a
10 ps margin, and once more on their extracted routes with 8 ps, for the few
short scan links that detailed routing takes below it; the top repairs it on
its extracted routes only, with 5 ps. Setup repair is the only step that may
take SLVT cells, and works with 30 ps of room, which the leakage recovery
after routing gives back where slack allows.

In the revision's build before hold repair (``make GRADE=1100
hold-classes``, run record 11), the lane had 287 endpoints below 10 ps (222
below 0, all of them ports), the density partition 311 (275, of them 269
ports) and the top 72 (61, all ports). No memory endpoint was below 0 and the
scan links fell from 173 to 11 in the lane and from 258 to 17 in the density
partition. Hold repair then took 581, 1,022 and 35 hold buffers, against
2,175, 2,403 and 870.

Release 1.3: the LIMIT register in metal
----------------------------------------

This section describes release 1.3 (commit de4cd5b). From release 1.4 the
grade is laid out afresh with the LIMIT register's patch, and the change in
metal is no longer built.

The change adds three kinds of path to the lane, all inside the core clock
and all between registers of the lane or into its register port's outputs.
None crosses the lane's edge, so the partition's port budgets stay as they
are.

Decode into read data
   From the address, valid and write flops through the small gates next to
   them, the word hit in cluster c12 or c02 and the BUFx4 to the read-data
   gates: six to seven cells ahead of the hold term of each read-data
   register. The hold term's pins had at least 288 ps at release 1.2, so a
   decode of several levels with long wires fits there, and the paths through
   the load side lose only the wire and pin load that the change adds to the
   address flops' outputs.

Limit into read data
   From a limit flop through its inverter (an inverted output, for the two
   OAI22 bits) to the read-data gate: the limit changes only with a write of
   TABLE[63], but is timed as every path, with over 300 ps at release 1.2.

Read data to the port
   The true value Q of a read-data register feeds its port's buffer at the
   lane's west edge. The read-data gate's pin on Q adds load to that path,
   which is why those gates stand on Q's way west or next to the flop.

At FF the shortest new paths have two cells (a limit flop or a read-data
flop's inverted output through an OAI22 into the data gate) and three (a
limit flop through its inverter and an AO32). The limit flops change only
with a write of TABLE[63], and the hold term's new gate adds delay to each
read-data register's own hold path, which had at least 40.9 ps at FF. One
BUFx4 drives the read to 14 pins over the north and south rows; its slew is
held by the sign-off command's electrical check.

The table gives the sign-off command's slack at release 1.2 and after the
change, setup at SS and hold at FF in ``func``, for the changed registers and
their ports (the run of ``lec_lane_1100_metal_eco`` in run record 13). The
worst of each register is over every path into it.

=========================  ===========  ===========  ===========  ===========
endpoint                   setup 1.2    setup 1.3    hold 1.2     hold 1.3
=========================  ===========  ===========  ===========  ===========
read data, worst register  104.6 (5)    59.9 (10)    40.9 (15)    40.8 (15)
read data, best register   217.6 (3)    186.8 (3)    78.1 (1)     79.1 (1)
error register             56.1         55.0         51.8         52.4
read-data ports, worst     65.2 (13)    28.3 (12)    98.6 (10)    103.5 (10)
error port                 75.1         64.3         104.7        108.7
lane, worst of all paths   38.0         28.3         8.5          8.9
=========================  ===========  ===========  ===========  ===========

Figures are in ps, with the bit in parentheses. The lane's worst setup moves
from a path inside the lane (+38.0 ps) to the port of read-data bit 12
(+28.3 ps), whose gate stands in cluster c01, 24 um south of Q's way to the
port, and paths that the change does not touch lost up to 11 ps through
coupling to the new wires, which run beside theirs (run records 13 and 14).
Holding every other wire while the change is routed lengthens the new nets
and loses more (run record 14). Release 1.3 therefore misses the aim of staying within 2 ps of release 1.2's setup, and
the README lists the miss.
