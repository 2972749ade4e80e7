Ratonel-LEC interface reference
===============================

This reference lists every port and register of the three levels, and the
outcome wherever two requests meet on one address or resource. The function
behind them is given in the Ratonel-LEC specification.

Top ports (lec_top)
-------------------

Every top port is timed against a driver of ``BUFx4_ASAP7_75t_R`` and a load
of 10 fF.

==================  ====  =======  ========  ================================
port                dir   width    clock     meaning
==================  ====  =======  ========  ================================
clk                 in    1                  core clock, 1.0 GHz
rst_n               in    1        async     core reset, active low
axi_clk             in    1                  AXI clock, clk divided by two
axi_rst_n           in    1        async     AXI reset, active low
pass1_valid         in    1        clk       pass-1 beat valid
pass1_ready         out   1        clk       pass-1 beat taken
pass1_data          in    256      clk       four shots
pass1_keep          in    4        clk       slots that hold a shot
pass1_last          in    1        clk       last beat of a stripe
pass2_valid         in    1        clk       pass-2 beat valid
pass2_ready         out   1        clk       pass-2 beat taken
pass2_data          in    256      clk       four shots
pass2_keep          in    4        clk       slots that hold a shot
pass2_last          in    1        clk       last beat of a stripe
out_valid           out   4        clk       lane k's shot valid (bit k)
out_ready           in    4        clk       lane k's shot taken
out_data            out   256      clk       lane k's shot in bits 64k+63:64k
out_last            out   4        clk       lane k's end-of-stripe beat
s_axi_awvalid       in    1        axi_clk   AXI4-Lite write address
s_axi_awready       out   1        axi_clk
s_axi_awaddr        in    16       axi_clk
s_axi_wvalid        in    1        axi_clk   AXI4-Lite write data
s_axi_wready        out   1        axi_clk
s_axi_wdata         in    32       axi_clk
s_axi_wstrb         in    4        axi_clk
s_axi_bvalid        out   1        axi_clk   AXI4-Lite write response
s_axi_bready        in    1        axi_clk
s_axi_bresp         out   2        axi_clk
s_axi_arvalid       in    1        axi_clk   AXI4-Lite read address
s_axi_arready       out   1        axi_clk
s_axi_araddr        in    16       axi_clk
s_axi_rvalid        out   1        axi_clk   AXI4-Lite read data
s_axi_rready        in    1        axi_clk
s_axi_rdata         out   32       axi_clk
s_axi_rresp         out   2        axi_clk
irq                 out   1        axi_clk   interrupt, active high level
scan_en             in    1                  scan shift enable
scan_in             in    50                 scan chain inputs
scan_out            out   50                 scan chain outputs
==================  ====  =======  ========  ================================

The external delays are 450 ps on ``pass1_`` and ``pass2_``, 400 ps on
``out_``, 1.1 ns on ``s_axi_`` and ``irq``, and 3.0 ns on every port in the
shift mode. The scan port width is the sum of the chains of the top (10), the
density partition (8) and the four lanes (8 each). Bits 9:0 belong to the top,
17:10 to the density partition and 8k+25:8k+18 to lane k.

Partition ports
---------------

Every partition port except ``clk``, ``rst_n``, ``scan_en`` and ``out_ready``
is registered right at the partition boundary. ``rst_n`` of a partition is the
synchronized core reset.

Lane (lec_lane)
~~~~~~~~~~~~~~~

==============  ====  =====  ================================================
port            dir   width  meaning
==============  ====  =====  ================================================
clk             in    1      core clock
rst_n           in    1      synchronized core reset, active low
shot_valid      in    1      shot or marker valid
shot_ready      out   1      lane can take a beat
shot_data       in    64     shot; for a marker, bits 1:0 give its kind
shot_last       in    1      the beat is a marker
map_valid       in    1      broadcast beat valid
map_addr        in    7      map word address
map_data        in    128    one point for each bank, bank b in bits 32b+31:32b
map_free        out   1      the spare map half is free
rb_valid        in    1      register-bus request, one cycle
rb_write        in    1      request is a write
rb_addr         in    10     word offset in the lane's window
rb_wdata        in    32     write data
rb_done         out   1      response, one cycle
rb_rdata        out   32     read data, with rb_done
rb_error        out   1      request failed, with rb_done
out_valid       out   1      shot valid
out_ready       in    1      shot taken
out_data        out   64     shot
out_last        out   1      end-of-stripe beat
scan_en         in    1      scan shift enable
scan_in         in    8      scan chain inputs
scan_out        out   8      scan chain outputs
==============  ====  =====  ================================================

Marker kinds in ``shot_data[1:0]``: 01 end of stripe, 10 stripe start. The
other bits of a marker are zero.

Density partition (lec_density)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ================================================
port            dir   width  meaning
==============  ====  =====  ================================================
clk             in    1      core clock
rst_n           in    1      synchronized core reset, active low
pass1_valid     in    1      pass-1 beat valid
pass1_ready     out   1      pass-1 beat taken
pass1_data      in    256    four shots
pass1_keep      in    4      slots that hold a shot
pass1_last      in    1      last beat of a stripe
map_valid       out   1      broadcast beat valid
map_addr        out   7      map word address
map_data        out   128    one point for each lane bank
map_done        out   1      with the last beat of a tile
map_free        in    4      lane k's spare half is free (bit k)
rb_valid        in    1      register-bus request, one cycle
rb_write        in    1      request is a write
rb_addr         in    10     word offset in the partition's window
rb_wdata        in    32     write data
rb_done         out   1      response, one cycle
rb_rdata        out   32     read data, with rb_done
rb_error        out   1      request failed, with rb_done
scan_en         in    1      scan shift enable
scan_in         in    8      scan chain inputs
scan_out        out   8      scan chain outputs
==============  ====  =====  ================================================

Register bus
~~~~~~~~~~~~

The register-bus master in the top sends one request at a time to a partition,
as a one-cycle ``rb_valid`` with the address, the write flag and the data. The
partition answers with a one-cycle ``rb_done`` and, for a read, the data. A
lane answers within eight cycles, the density partition within four. A
partition answers every request, ``rb_error`` marking an offset that it does
not decode.

Address map
-----------

The AXI address is a byte address. Registers are 32 bits wide and word
aligned. Bits 15:12 select a window.

=============  ===================
window         contents
=============  ===================
0x0000-0x0FFF  top registers
0x1000-0x1FFF  density partition
0x2000-0x2FFF  lane 0
0x3000-0x3FFF  lane 1
0x4000-0x4FFF  lane 2
0x5000-0x5FFF  lane 3
=============  ===================

Every register is in the core domain. An access completes with SLVERR and
changes nothing when its address lies outside the windows or on an offset that
the window does not decode, when a write's ``wstrb`` is not 1111, or when the
core domain is in reset. Writes to read-only registers are ignored and
complete with OKAY. Bits outside a register's fields read as 0 and are ignored
on writes. Counters are 32 bits, wrap, and are cleared by the core reset.

Top registers
~~~~~~~~~~~~~

======  ==========  ====  ==========  =====================================
offset  name        type  reset       fields
======  ==========  ====  ==========  =====================================
0x000   ID          RO    0x4C454331  identifies the block
0x004   SUBFIELD    RW    10          4:0 S, the sub-field is 2^S AU wide
0x008   STATUS      RO    0           1:0 tiles available, 2 a stripe is
                                      released and its last beat is not
                                      yet dealt
0x00C   IRQ_STATUS  W1C   0           0 tile sent (set one cycle after
                                      the dealer counts the tile
                                      available, six cycles after
                                      ``map_done``), 1 stripe released,
                                      2 pass-2 stripe taken
0x010   IRQ_ENABLE  RW    0           2:0 enables of IRQ_STATUS
0x014   STRIPES     RO    0           pass-2 stripes taken (``last`` beats)
0x018   SHOTS       RO    0           pass-2 shots taken
======  ==========  ====  ==========  =====================================

``irq`` is high while any enabled bit of IRQ_STATUS is set. A write of 1 to a
bit of IRQ_STATUS clears it, unless the event happens in the same cycle, which
sets it again.

Density registers
~~~~~~~~~~~~~~~~~

======  ==========  ====  ==========  =====================================
offset  name        type  reset       fields
======  ==========  ====  ==========  =====================================
0x000   ID          RO    0x4C454344  identifies the partition
0x004   GRID        RW    12          3:0 G, a value of bits 3:0 below 8
                                      sets 8, above 14 sets 14
0x008   WEIGHT1     RW    0           15:0 W1, signed
0x00C   WEIGHT2     RW    0           15:0 W2, signed
0x010   WEIGHT4     RW    0           15:0 W4, signed
0x014   WEIGHT8     RW    0           15:0 W8, signed
0x018   STATUS      RO    0           2:0 sequencer state, 3 the tile being
                                      formed uses the previous stripe's
                                      rows (from the drain of the second
                                      stripe after a core reset)
0x01C   SHOTS       RO    0           pass-1 shots taken
0x020   TILES       RO    0           tiles sent
======  ==========  ====  ==========  =====================================

Sequencer states: 0 accumulating, 1 clearing after reset, 2 draining,
3 computing, 4 waiting for free halves, 5 broadcasting.

Lane registers
~~~~~~~~~~~~~~

======  ==========  ====  ==========  =====================================
offset  name        type  reset       fields
======  ==========  ====  ==========  =====================================
0x000   ID          RO    0x4C45434C  identifies the lane
0x004   GRID        RW    12          3:0 G, a value of bits 3:0 below 8
                                      sets 8, above 14 sets 14
0x008   SR_GAIN     RW    0           15:0 short-range gain, signed
0x00C   STATUS      RO    0x2         0 active half (1 = B), 1 spare half
                                      free, 11:2 beats written to the shot
                                      buffer and still to leave the lane,
                                      the output stage included
0x010   SHOTS_IN    RO    0           shots taken
0x014   SHOTS_OUT   RO    0           shots sent, end-of-stripe beats aside
0x018   SPLITS      RO    0           extra pieces from splits
0x01C   DROPS       RO    0           shots dropped after the edge move
0x020   CLIPS       RO    0           pieces clipped and kept
0x024   CLIP_DROPS  RO    0           pieces dropped after the clip
0x028   LIMIT       RO    0x0000807F  6:0 upper bound in effect, 15:8
                                      magnitude of the lower bound in
                                      effect (release 1.3)
0x400   TABLE[i]    RW    none        27:0 CD-linearity entry i at
                                      0x400 + 4i
======  ==========  ====  ==========  =====================================

A read of TABLE[i] in a lane's window returns that lane's entry. A write to
TABLE[i] in any lane's window is sent to all four lanes at once, so their
tables stay equal, from release 1.4 also when a core reset meets the write
(*Where requests meet*). The table is not cleared by a reset.

In the lane after the late change, a write to TABLE[63] also loads bits 7:0
into the lane's edge-bias limit L, which a core reset sets to 255 (no limit).
A read of TABLE[63] returns the table entry, not L.

Release 1.3 of the grade adds LIMIT, which shows the bounds that the bias
stage uses: min(L, 127) in bits 6:0 and min(L, 128) in bits 15:8. L of 128
and above reads 0x0000807F, the value after a core reset, so LIMIT tells
software that the limit is off, not which L was written. A write to LIMIT is
ignored and completes with OKAY. Offsets from 0x02C up to 0x3FC are not
decoded and complete with SLVERR.

Where requests meet
-------------------

=============================================  ===============================
case                                           outcome
=============================================  ===============================
AXI write and read arrive in the same cycle    the write is served first, and
                                               the read returns the new value
AXI write and read of one register in          served in arrival order
different cycles
table write while shots read the table         the lane stalls its input one
                                               cycle for the access; shots
                                               taken before it use the old
                                               entry, later ones the new
table read while shots read the table          the lane stalls its input one
                                               cycle; shots are unchanged
register write while shots flow (GRID,         order is free for shots in
SR_GAIN)                                       flight; write these only
                                               between stripes
write of TABLE[63] while shots flow (after     either limit may apply to
the late change)                               shots in flight; write it only
                                               between stripes
read of LIMIT after a write of TABLE[63]       the read returns the new
(release 1.3)                                  bounds, since the write
                                               completes after the limit
                                               register has taken them; after
                                               a core reset that met the
                                               write, it returns 0x0000807F
read of LIMIT in the first cycle after a core  returns 0x0000807F; TABLE[63]
reset ends (release 1.3)                       keeps its entry
broadcast into a half against a flip of it     cannot occur: a tile is sent
                                               only into a free half, and the
                                               stripe-start marker that flips
                                               comes five cycles after the
                                               tile's last beat
pass-2 beat with ``last`` while queues are     the beat waits until every
nearly full                                    queue has room for its shots
                                               and the end-of-stripe marker
core reset with shots in flight                shots in flight and buffered
                                               shots are lost; no port takes
                                               or offers a transfer until the
                                               reset ends
core reset with a TABLE write pending          answered SLVERR, and no lane
(release 1.4)                                  changes, when the reset is in
                                               effect on any of the three clk
                                               edges up to the one on which
                                               the core takes the write; else
                                               done in all four lanes and
                                               answered OKAY. After a
                                               TABLE[63] write the limit
                                               register holds no limit either
                                               way
core reset with another AXI access pending     the access completes with
                                               SLVERR and changes nothing
AXI reset with an access in the core           the access completes in the
                                               core; its response is lost
AXI reset with shots flowing                   shots are unaffected
first cycle after a reset ends                 a transfer offered then is
                                               taken as usual (pass 1 waits
                                               for the 128-cycle clear)
=============================================  ===============================

An access arrives when the slave takes it: a read with its address, a write
with the first of its address and data.

The core takes a write on the third rising edge of ``clk`` after the
``axi_clk`` edge that takes the later of its address and data, when it has
finished the access before. A core reset is in effect on the edges on which
it resets the core's flops, from the third rising edge of ``clk`` after
``rst_n`` falls to the fourth after it rises.

Programming
-----------

After power-up, software writes the 64 table entries, GRID into the density
partition and every lane, the four weights, every lane's SR_GAIN and SUBFIELD.
Streams can then start. These registers are rewritten only between stripes,
that is, while no stripe is in flight: every beat offered has been taken on
both passes, every lane has sent the end-of-stripe beat of the last stripe,
and no beat of the next stripe has been offered.
After the late change, TABLE[63] holds the edge-bias limit, and software
writes it again after every core reset. From release 1.3 of the grade,
software can read LIMIT in each lane's window to see the bounds in effect: a
read of 0x0000807F while TABLE[63] holds an L below 128 shows that a core
reset has cleared the limit and that TABLE[63] must be written again.
