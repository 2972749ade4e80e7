Ratonel-LEC specification
=========================

Ratonel-LEC corrects the shots of a variable-shaped-beam mask writer for the
loading effect and for CD linearity. Every stripe of the pattern is sent to it
twice. On the first pass the density partition bins the shot area into a coarse
grid and turns it into two maps of the stripe. On the second pass the top deals
the shots to four identical lanes. Each lane interpolates both maps at the
shot, adds a CD-linearity bias taken from a table, moves the shot's edges,
splits or drops the shot, clips it against the previous shot of its row and
buffers the result for the shot sorter.

The block is built in ASAP7 for a 1.0 GHz core clock. It is a top level
(``lec_top``) with five hardened partitions: the density partition
(``lec_density``, instance ``u_density``) and four copies of the lane
(``lec_lane``, instances ``u_lane0`` to ``u_lane3``). The ports and registers
are listed in the Ratonel-LEC interface reference. This document gives the
function exactly enough for the reference model and the RTL to agree bit for
bit, and the plan of the implementation.

Data formats
------------

Shot
~~~~

A shot is a 64-bit record in address units (AU).

======  ========  ====================================
bits    field     meaning
======  ========  ====================================
63:44   x         lower-left corner, unsigned
43:24   y         lower-left corner, unsigned
23:14   w         width, unsigned
13:4    h         height, unsigned
3:0     shape     shape code, passed through unchanged
======  ========  ====================================

The shot covers x to x + w and y to y + h. Its centre is
``cx = x + (w >> 1)`` and ``cy = y + (h >> 1)``, computed with 21 bits.

Stream beat
~~~~~~~~~~~

Both input streams (``pass1_`` and ``pass2_``) carry 256-bit beats of four
shots, slot k in bits 64k+63 to 64k. ``keep[k]`` marks a slot that holds a shot.
``last`` marks the final beat of a stripe. A beat with ``last`` set may hold no
shot. A transfer takes place on a rising edge of ``clk`` with ``valid`` and
``ready`` both high. Once ``valid`` is high, the sender holds the beat until it
is taken. The lanes' outputs (``out_``) follow the same rule.

Grid and tile
~~~~~~~~~~~~~

The coarse grid has a pitch of 2^G AU in x and y. G is the GRID register of
each partition, from 8 to 14. Software writes the same value into the density
partition and into all four lanes, and changes it only while no stripe is in
flight.

A stripe is eight grid rows high and is aligned to a multiple of 8 x 2^G in y.
Every shot of a stripe lies inside it, so the row of a point inside the stripe
is ``(y >> G) mod 8``. The map of one stripe is a tile of 64 columns by 8 rows.
Column c covers x from c x 2^G to (c + 1) x 2^G. The value of a map point
belongs to the centre of its grid cell.

A map point is 32 bits: the loading bias LB in bits 31:16 (signed, in 1/16 AU)
and the short-range density SRD in bits 15:0 (unsigned, 65,535 being a fully
covered cell).

Sub-field
~~~~~~~~~

A sub-field is 2^S AU wide along x, S being the top's SUBFIELD register. The
shot goes to lane ``(x >> S) mod 4``.

Function of the density partition
---------------------------------

Binning
~~~~~~~

Every shot of pass 1 adds its area to the grid cell that holds its centre:
column ``min(cx >> G, 63)`` and row ``(cy >> G) mod 8``. The area is scaled so
that a fully covered cell sums to 2^16, with the discarded remainder carried to
the slot's next shot. With ``s = 2G - 16`` and ``rem[k]`` the remainder of
input slot k:

.. code-block:: text

   total  = w * h + rem[k]
   add    = total >> s
   rem[k] = total mod 2^s
   A[k][c][r] = min(A[k][c][r] + add, 65535)

Each slot k has its own partial sums ``A[k]``. All ``A[k]`` and ``rem[k]``
start at zero after a core reset and again after every stripe. Within one beat,
slots are taken in order 0 to 3. The area of a stripe's shots is conserved up
to the last remainder of each slot and the saturation.

Cell density
~~~~~~~~~~~~

At the end of a stripe the cell density is

.. code-block:: text

   D[c][r] = min(A[0][c][r] + A[1][c][r] + A[2][c][r] + A[3][c][r], 65535)

for rows r = 0 to 7. Rows -8 to -1 are the rows 0 to 7 of the previous stripe.
For the first stripe after a core reset they are zero.

Windowed density
~~~~~~~~~~~~~~~~

The windowed density is formed at the radii 1, 2, 4 and 8. For radius q the
window of point (c, r) holds the rows ``r - q`` to ``min(r + q, 7)`` and the
columns ``max(c - q, 0)`` to ``min(c + q, 63)``. It is clipped at the stripe's
upper edge, which pass 1 has not reached, and at the tile's sides. The sum over
the window is normalized by the number of cells that it holds, first by rows
and then by columns:

.. code-block:: text

   S       = sum of D over the window
   nrows   = min(r + q, 7) - (r - q) + 1
   ncols   = min(c + q, 63) - max(c - q, 0) + 1
   RECIP(n) = floor((2^17 + n) / (2n))               (round(2^16 / n))
   t       = (S * RECIP(nrows) + 2^15) >> 16
   avg[q]  = min((t * RECIP(ncols) + 2^15) >> 16, 65535)

A uniform density therefore gives the same average in every row and column and
at every radius, within 8 LSB, from the rounding of the reciprocals.

Maps
~~~~

The weights W1, W2, W4 and W8 are signed 16-bit registers. The map point is

.. code-block:: text

   LB  = sat16((W1*avg[1] + W2*avg[2] + W4*avg[4] + W8*avg[8] + 2^15) >>> 16)
   SRD = avg[1]

where ``>>>`` is an arithmetic shift and ``sat16`` saturates to -32,768 and
32,767.

Function of the top
-------------------

Dealer
~~~~~~

The dealer takes pass-2 beats and sends each kept shot, in slot order, to the
queue of lane ``(x >> S) mod 4``. A stripe is dealt only after its tile has
been sent. When it releases a stripe, the dealer first puts a stripe-start
marker into every lane queue. When it deals a beat with ``last``, it puts an
end-of-stripe marker into every lane queue behind the beat's shots. The
dealer then waits for the next tile before it deals another beat. While the
dealer waits for a tile, the pass-2 port can take up to three beats, which
wait in the ingress and the dealer.

The release follows the tile by a fixed count. The density partition raises
``map_done`` with the last beat of a tile. Exactly five cycles after
``map_done`` leaves the density partition the dealer counts one more tile
available, and it releases the next stripe as soon as one is available and the
previous stripe has ended. At most two tiles can be available, because the
density partition sends a tile only into a free map half.

Lane
~~~~

The lane treats every shot as follows.

Map position. The map is interpolated at the shot's centre. The index and the
fraction are taken half a pitch below the centre, because map values belong to
the cell centres, and both corner indices are clamped to the tile:

.. code-block:: text

   u  = cx - 2^(G-1)                      (signed)
   i0 = 0, fx = 0                         if u < 0
   i0 = u >> G, fx = (u >> (G-8)) mod 256 otherwise
   i0 = 63, fx = 0                        if i0 > 63 after that
   i1 = min(i0 + 1, 63)

and likewise for the rows with ``v = (cy mod 2^(G+3)) - 2^(G-1)``, giving j0,
fy and ``j1 = min(j0 + 1, 7)``, j0 being clamped at 7.

Bilinear interpolation. With p00 the point (i0, j0), p10 (i1, j0), p01 (i0, j1)
and p11 (i1, j1), both maps are interpolated alike, LB as a signed and SRD as
an unsigned value:

.. code-block:: text

   a0 = p00 + (((p10 - p00) * fx) >>> 8)
   a1 = p01 + (((p11 - p01) * fx) >>> 8)
   v  = a0  + (((a1  - a0 ) * fy) >>> 8)

This gives lb (signed, 1/16 AU) and srd (unsigned).

CD-linearity bias. The table has 64 entries of 28 bits. Entry e holds a base
(bits 27:12, signed, 1/16 AU) and a slope (bits 11:0, signed, 1/256 AU per AU
of width). The entry and the offset in its segment come from the shot's
original width:

.. code-block:: text

   e      = min(w >> 4, 62)
   offset = w - 992 if e = 62, else w mod 16       (0 to 31)
   cd     = base[e] + ((slope[e] * offset) >>> 4)

Segment 62 covers widths 992 to 1,023. Entry 63 is spare. It is written and
read like the others and is never used as a CD entry. In the ECO's lane it
also sets the edge-bias limit.

Total edge bias. SR_GAIN is a signed 16-bit register of the lane.

.. code-block:: text

   sr    = (srd * SR_GAIN) >>> 16
   total = lb + cd + sr
   b     = max(-128, min(127, (total + 8) >>> 4))      (AU)

The lane keeps b in its own register, so that a later saturation can be added
there.

Edge-bias limit. The lane as changed after sign-off (the ECO, under Late change) holds
an 8-bit limit register L. Every write into table entry 63 also loads bits 7:0
of the written value into L, in the cycle in which the write reaches the
table. A core reset sets L to 255. The edges then move by the limited bias

.. code-block:: text

   bl = max(-L, min(L, b))                  (AU)

in place of b. A limit of 128 or more leaves every bias unchanged, and a limit
of 0 stops every edge move. The table keeps entry 63 through a core reset
while L returns to 255, so software writes entry 63 again after each core
reset. Entry 63 is written only between stripes. For shots in flight when it
is written, either limit may apply. A read of entry 63 returns the table's
entry, not L.

Edge move. Every edge moves outward by b (bl in the ECO's lane), and the
result is clamped to the coordinate range:

.. code-block:: text

   left   = max(x - b, 0)          right = min(x + w + b, 2^20)
   bottom = max(y - b, 0)          top   = min(y + h + b, 2^20)
   W = right - left                H = top - bottom

Drop. A shot with W <= 0 or H <= 0 has collapsed and is dropped.

Split. A shot with W > 1023 is split into two pieces in x, of widths
``W - (W >> 1)`` and ``W >> 1``. Likewise in y. A shot split in both
directions gives four pieces, in the order lower left, lower right, upper
left, upper right. Each extra piece stalls the lane's input for one cycle. Every
piece has the shape code of its shot.

Row. Two pieces are in the same row when their shots had the same original y
and the pieces have the same position in a split in y (lower or upper). An
unsplit shot counts as lower.

Conflict clip. The conflict window holds the last CONFLICT_DEPTH pieces that
the lane has written, each with its row and its left and right edges. The
reference of a piece is the newest entry of its row. With the reference's
edges rl and rr and the piece's edges l and r:

.. code-block:: text

   if l >= rl and rr > l : l = rr       (left edge clipped)
   if l <  rl and r > rl : r = rl       (right edge clipped)

A piece with ``r - l <= 0`` after the clip is dropped, and the window is left
as it was, so its reference stays the reference of the row. A kept piece
becomes the newest entry. The window is emptied by the end-of-stripe marker
and by a core reset.

Output. A kept piece leaves the lane as a shot with x = l, y = its bottom edge,
w = r - l, h = its height and the original shape. The lane ends every stripe
with one end-of-stripe beat, a shot of all zeros with ``out_last`` set, after
the stripe's last shot. A lane that has no shot in a stripe still sends that
beat.

Map halves. Every map word holds one grid point for two tiles: half A in bits
31:0 and half B in bits 63:32. One half is active and is read by the shots.
The other is spare and is written by the broadcast under the bit mask. When a
stripe-start marker reaches the address stage, the lane makes the spare half
active and reports the old one free on ``map_free``. After a core reset, A is
active, B is spare and free, and the first tile goes into B. Every shot carries
down the pipeline the half that it was addressed with. ``map_free`` falls when
the first beat of a tile is written into the spare half.

Order of events
---------------

The interface reference lists the outcome wherever two requests meet on one
address or resource. In short:

- The lane takes table accesses between shots. A shot taken by the lane before
  the access uses the old entry, and one taken after it the new entry.
- A tile is broadcast only into a free half, and a half becomes free only at a
  stripe-start marker, which the dealer sends only five cycles after the tile
  has ended. A broadcast therefore never meets a flip of the same half.
- The AXI slave serves one access at a time. A write and a read that arrive in
  the same cycle are served write first.

Clocks, resets and modes
------------------------

=========  ==================================  ======  =======
clock      source                              func    shift
=========  ==================================  ======  =======
clk        port, every level                   1.0 ns  10.0 ns
axi_clk    port, top only, divided from clk    2.0 ns  10.0 ns
           outside with rising edges aligned
=========  ==================================  ======  =======

The two clocks are related and are timed together. Only the AXI4-Lite slave
and the ``irq`` flop run on ``axi_clk``. The handshake between the AXI slave
and the register-bus master is a four-phase request and acknowledge of
registered levels, timed as an ordinary path between the two clocks.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously and is taken through a reset synchronizer in the top:
two flops with asynchronous reset, followed by two ordinary flops in the same
domain. Only the output of the ordinary flops reaches the functional flops,
which use synchronous reset, so that every flop of a domain enters and leaves
reset on the same clock edge. The core reset takes effect at the third rising
edge of ``clk`` after ``rst_n`` falls and ends four rising edges after
``rst_n`` rises. The AXI reset acts alike on ``axi_clk``. Each reset must be
held low for at least four cycles of its clock. Every partition receives the
synchronized core reset.

A core reset alone (``rst_n``):

- clears every pipeline, queue, shot buffer and counter, and sets every core
  register to its reset value. ``pass1_ready``, ``pass2_ready`` and
  ``out_valid`` are low from the edge on which the reset takes effect;
- runs the 128-cycle clear of the accumulation banks after it ends, with
  ``pass1_ready`` low, and treats the previous stripe's rows as zero;
- makes half A of every lane active and half B free, and leaves the dealer
  waiting for a tile. Map banks and the CD table keep their contents, so
  software must write the table after power-up;
- leaves the AXI domain running. An access that reaches the register-bus
  master while the core is in reset completes with SLVERR and changes nothing.
  So does an access that the master has taken when the reset takes effect,
  since the reset clears whatever it wrote, except, from release 1.4, a write
  of the CD table: once taken, it is done in all four lanes, and completes
  with OKAY.

An AXI reset alone (``axi_rst_n``) clears the AXI slave. No AXI channel is
ready while it lasts and ``irq`` is low. The core keeps running with its
registers unchanged. An access that the core has already taken from the slave
completes in the core, and its response is lost.

``scan_en`` selects the scan shift mode (``shift``), in which both clocks run at
100 MHz. It drives the test enable of every clock gate. Scan chains are
inserted after synthesis. They hold at most 500 flops each, stay inside one
partition and one clock domain, and leave out the reset synchronizers.

Implementation plan
-------------------

Density partition
~~~~~~~~~~~~~~~~~

The pass-1 port register takes one beat a cycle. Each slot has a binning
pipeline that computes the cell, the scaled area and the remainder, and does
one read-modify-write a cycle on its accumulation bank (``fakeregfile_128x64``)
with a bypass for back-to-back hits on one word. A point (c, r) lies in word
``{c, r[2]}`` of its slot's bank, in bits ``16*r[1:0]+15`` to ``16*r[1:0]``.

At the end of a stripe the sequencer drains and clears the four banks in 128
cycles, with ``pass1_ready`` low because the read ports are fully used. The
drained words give D column by column and are written into one column-sum
buffer (``fakeram_256x64``). The other buffer holds the previous stripe's D,
and the two swap roles every stripe. The box-sum engine then forms the window
sums column by column, from vertical sums over each column and running sums
along the rows, normalizes and weighs them, and writes the finished tile into
the upper halves of the two buffers. Once all four lanes report ``map_free``
the tile is sent as 128 beats in ascending address order, one a cycle with
no back-pressure, and ``map_done`` comes with beat 127. Beat
``a = {j[1:0], i[4:0]}`` carries the points of rows 2j and 2j + 1 and columns
2i and 2i + 1, one for each map bank. Pass 1 of the next stripe is taken from
the end of the drain. ``pass1_ready`` is still high in the cycle after a beat
with ``last``, and one more beat can be taken then. That beat waits in the
port register until the drain ends. A stripe that ends before the sequencer
has sent the previous tile waits with ``pass1_ready`` low.

Top
~~~

The pass-2 ingress registers the west stream. The dealer's 4-by-4 crossbar
writes up to four shots a cycle into four lane queues of eight entries, and a
beat is taken only when every queue it needs has room. The broadcast pipeline
carries the density partition's beats to the lanes through two registers of
equal length for every lane. A beat leaves the density partition's output
register in cycle T, is in the lane's port register in T + 3 and is written into
the lane's banks at the end of T + 3, four cycles in all against the bound of
five. The AXI4-Lite slave on ``axi_clk`` hands each access to the register-bus
master on ``clk``, which reaches the top's own registers and, through ``rb_``,
every partition.

The master sends a table write to all four lanes in one cycle, and each lane
takes it into its table in a cycle of its own, when no shot reads the table.
From release 1.4 the lanes' register-bus port registers and table requests are
not reset, and a table access that a lane holds is done at once during a core
reset, which stops every shot. A table write that the master has sent
therefore reaches every lane's table even when a core reset follows. The AXI
slave notes that the master has taken its access, and answers such a write
with OKAY when the core reset comes before the master's acknowledge. The
lanes' register-bus port is thus the one port that takes a transfer on the
edge on which a core reset takes effect, and only a table write acts on it
then, since the table is the one store that a core reset does not clear. A
request that a lane takes in reset gets no answer, as the master is in reset
too.

Lane
~~~~

================  ==========================================================
stage             work
================  ==========================================================
1                 port register from the dealer
2                 grid indices, fractions, bank addresses, table index
3                 map bank and table reads
4                 corner selection by tile half
5 and 6           bilinear interpolation of both maps
7                 CD bias and short-range term
8                 total edge bias b, registered (bl after the late change)
9                 edge move
10                split (one input stall for each extra piece) or drop
11                compare with the older entries of the conflict window
12                compare and clip with the previous piece, fed back in one
                  cycle as the next reference
13                shot buffer write
================  ==========================================================

The map banks are four ``fakeregfile_128x64``, one for each grid parity: bank
``2*(r mod 2) + (c mod 2)`` holds point (c, r) at word ``{r[2:1], c[5:1]}``, so
that the four corners of a cell are read together. The CD table is one
``fakeram7_64x28``. The shot buffer is a 512-entry FIFO in two
``fakeram_256x64``, even entries in one and odd in the other, so that a write
and a read go to opposite banks. A two-entry output stage lets a shot leave
every cycle. The lane stops taking shots while its shot buffer holds 384
entries or more, since every beat already taken can become four pieces. A
beat counts as an entry until it leaves the output stage. ``out_ready`` is not
registered at the boundary, because it drives the load enables of the output
stage in the same cycle.

CONFLICT_DEPTH is the lane's sizing parameter (planned 8, from 4 to 12). It was
set once, after the first synthesis, to the value whose lane size lies nearest
the planned 22,000 cells: 12, at 16,339 cells. It changes neither the
throughput nor the result for rows whose shots follow each other closely.

Late change
~~~~~~~~~~~

The edge-bias limit was added after sign-off as an ECO on the routed lane, and
the frozen design's RTL, bench and scripts stay as they are. Its RTL and bench
changes are a patch on a copy of the sources. The limit register keeps the
limit as the two bounds that it sets on the 8-bit bias, min(L, 127) and
min(L, 128), loaded from every table write of entry 63 and reset to 127 and
128. Stage 8 compares the unrounded total with both bounds in sums of their
own, beside the total, and its register takes the limited bias bl, so stage 9
is unchanged. The ECO replaces the fan-in of the bias register with the cone
that synthesis gives for the changed RTL, stitches the 15 limit flops into a
scan chain behind the first bias flop, and keeps the lane's outline, pins, macros and every
other cell.

Release 1.3 of the grade adds the read-only register LIMIT at lane offset
0x028, which returns the two bounds in effect (upper bound in bits 6:0, the
lower bound's magnitude in bits 15:8). It is a second patch, applied after
the limit patch to a copy of its own, and a change in the routing layers
alone on the grade's routed lane of release 1.2. Spare cells decode the word,
and the read data enters each of the 15 read-data registers on the hold side
of its data gate, since the load side carries the register bus's longest
paths. The floorplan and timing budgets give the change's cells and paths
(*Floorplan and power grid*, *Timing budgets*, each in its section on the
change). From release 1.4 the grade is laid out afresh with this patch and
the fix of table writes, and the change in metal is no longer built.

Clock gating
~~~~~~~~~~~~

Every partition has a root clock gate behind the clock-gate wrapper, and finer
gates for its units. The boundary port registers and the enable logic run on
the ungated clock, so the first beat after an idle period is always taken. The
root enable is true during the core reset and while the partition has a valid
beat at a port register (shot, map, pass-1 or register-bus request), shots in
flight, a table access or buffered output. The test enable of every gate is
``scan_en``.

Throughput
~~~~~~~~~~

Each lane takes one shot a cycle, so the block can take 4,000 pass-2 shots per
1,000 cycles. A split costs the lane one cycle for every extra piece, and each
stripe costs every lane two marker cycles. With one shot in 32 split once and
stripes of 20,000 shots, a lane spends 33/32 of a cycle a shot, and the bound is
about 3,880 shots per 1,000 cycles. The specification's goal is 3,600. The
figure ``pass2_shots_per_kcycle`` counts the pass-2 shots taken per 1,000
cycles, from the first pass-2 beat of the second stripe to the last beat of the
workload.

Speed grade 1.1 GHz
-------------------

Release 1.1 is a speed grade of the design after the late change, for a part
whose core clock runs at 1.1 GHz. Function, ports, registers and the top's
outline and pins are those of release 1.0 with the edge-bias limit. The number
of scan chains, their ports and the limit of 500 flops a chain are those of
1.0, while the chains' membership and order come from the grade's own
placement. The grade is synthesized and laid out afresh for its clock, with no
ECO, and release 1.0 is built and signed off unchanged beside it.

=================================  ======================  ======================
item                               release 1.0             speed grade 1.1
=================================  ======================  ======================
``clk`` in ``func``                1.0 ns                  0.909 ns
``axi_clk`` in ``func``            2.0 ns                  1.818 ns
both clocks in ``shift``           10.0 ns                 10.0 ns
memory power for static drop       2.0, 1.5 and 0.5 mW     2.2, 1.65 and 0.55 mW
(256x64, 128x64, 64x28)
uncertainty (hold, setup)          8 ps, 30 ps             8 ps, 30 ps
top port budgets                   450, 400 and 1,100 ps   450, 400 and 1,100 ps
=================================  ======================  ======================

Every other target holds at the grade as at 1.0. Static drop stays within 3%
of each rail, 2% at the top and 1% in each partition. Idle power is at most
15% of full load, both taken at 1.1 GHz. SLVT cells are at most 35% of the
cells of every level and of all levels together. Throughput is at least 3,600
pass-2 shots per 1,000 cycles, which is the same figure per cycle as at 1.0.

The grade's sources are the frozen RTL with the late change's patch applied to
a copy. Synthesis maps to RVT and LVT cells for the grade's clock as it does for
1.0. SLVT cells come in only through the layout's repair steps: setup
repair swaps cells on paths that miss at the slow corner, and design and
timing repair may choose SLVT buffers, such as those on the long scan routes
of the top. The clock trees stay in LVT. The project's targets check counts
the SLVT share of every routed level and of all levels together.

At the typical corner, where power is judged, a NAND2x1 leaks 1.64 nW in SLVT,
against 0.16 nW in LVT and 0.02 nW in RVT, so a thousand SLVT cells add about
2 uW. Release 1.0 idles at 5.74 mW against 68.3 mW of full load in standard
cells (8.40%, the idle-power check on the late change's levels). Dynamic power
in both windows rises with the clock by 1.1, and leakage does not. Added
leakage L raises the ratio to (6.31 mW + L) / (75.1 mW + L), which passes 15%
only for L above 4.6 mW, several hundred thousand SLVT cells even at several
nW a cell. The idle-power check measures the figure at every level of the
grade at 1.1 GHz.

The static drop scales with the current. Release 1.0 signed off at 0.51%
(lane), 0.35% (density partition) and 1.04% (top), which at 1.1 times the
current give about 0.56%, 0.38% and 1.15%, inside the shares of 1%, 1% and 2%.
The grids are kept as they are.

A SLVT cell is also faster at the fast corner, so a swap shortens the early
arrival of the paths through it. In the partitions every round of setup
repair is followed by hold repair at the fast corner. The top repairs hold
only once, on its extracted routes after routing, as at 1.0, because the clock
estimates before routing put its registers late against the partitions' pins
and hold repair on them buffers skew that routing removes. Its setup is timed
again after that step, and the sign-off command times hold at the fast corner
at every level and the flat check across the levels.

The memory paths of the probe rest on the memories' typical view derated by
10%, and are estimates.
