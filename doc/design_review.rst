Design review
=============

The plan was reviewed before any design work, and again later on a second
reading of the plan and the requirements. Each row gives a case that failed on
the plan, its severity, the fix that the specification now carries (or the
reason for none), and the testbench run or layout run that covers it. The
rows after DR-13 are faults that the project's own checks, the late change and
the closure of every level found later. Rows DR-20 to DR-26 come from a review
of the 1.1 GHz grade's plan, given only the requirements, the plan and the
figures of run record 08, and DR-27 from the grade's targets check. Rows
DR-28 to DR-37 come from a review of the plan for revision 1.2 of the grade,
given only its requirements, the plan (*Timing budgets* and *Floorplan and
power grid*, sections on the revision) and the figures of run record 11. Row
DR-48 is the fault of table writes against a core reset, and rows DR-49 to
DR-53 come from a review of its fix, given only the requirements, the
specification's sections on resets and on the top, the interface reference
and the patch.

======  ==========  ============================================  ============================================  ============================
id      sever
======  ==========  ============================================  ============================================  ============================
DR-1    high        Lanes flipped map halves on the end-of-       A stripe-start marker, sent by the dealer     run ``maps``
                    stripe marker, about 100 cycles before the    when it releases a stripe five cycles after
                    next tile was complete, so every stripe used  ``map_done``, is the only event that flips
                    the tile before last, and the first stripe    the half.
                    after reset read a half never written.
DR-2    high        The root clock gate of an idle partition      Port registers and the enable logic run on    run ``idle``; the four-state
                    lost map beat 0, froze the first shot and     the ungated clock. The root enable is true    simulation after reset
                    pass-1 beat behind a stale ready, dropped     during reset and for any valid beat at a
                    register writes, and left state unknown       port register. ``scan_en`` drives every test
                    after a synchronous reset with the gate       enable.
                    closed.
DR-3    high        Widths of 1,008 to 1,023 AU read the spare    Table index clamped at 62. Segment 62 covers  run ``shapes``
                    entry 63, which later holds the ECO's limit.  992 to 1,023 AU with a 5-bit offset.
DR-4    high        A core reset during pass 1 left partial sums  The 128-cycle clear runs after every core     run ``core_reset``
                    and stale previous-stripe rows for the next   reset with ``pass1_ready`` low, and the
                    stripe.                                       first stripe after it takes the previous
                                                                  rows as zero.
DR-5    high        A lane with no shot in a stripe, or whose     Every lane ends every stripe with one         run ``maps``
                    last shot collapsed, could not mark the       end-of-stripe beat, a null shot with
                    stripe's end.                                 ``out_last``.
DR-6    medium      With ``out_ready`` registered, a lane could   ``out_ready`` is exempt from the registered   runs ``workload``
                    send only every other cycle, 2,000 shots per  port rule and drives the load enables of a    (throughput figure) and
                    1,000 cycles for the block.                   two-entry output stage.                       ``backpressure``
DR-7    medium      Partition budgets of 60% on both sides added  Budgets derived from the top: 40% inside a    each partition's sign-off
                    up to more than a cycle and exceeded the top  partition on top-internal boundaries, the     with its budgets, and the
                    port budgets (``out_``: 570 ps on chip        top port's budget plus the top's segment on   flat timing run
                    against 600 ps given to the lane).            ports that continue to a top port.
DR-8    high, no    The locked cell counts are twice the          None in the limits. Size is held by the       cell counts at first
        change      estimates, so a lane of 66,000 cells would    conflict window depth, set at the first       synthesis in runs/, and the
                    pass the size check while overfilling its     synthesis, by the 52% utilization of the      utilization check in CI
                    outline.                                      placed partitions and by the die-area goal
                                                                  that joins the limits at RTL freeze.
DR-9    high        Unscaled 16-bit area sums wrap for one 300 x  Areas are scaled by 2^(2G-16), each slot      run ``density``
                    300 AU shot, and sums scaled to fit a full    carries its discarded remainder into its
                    cell lose every 60 x 60 AU shot, so dense     next shot, and the 16-bit sums saturate.
                    fine patterns read as empty.
DR-10   high        A shot that collapses only after the          After the clip, a piece whose width is not    run ``shapes``
                    conflict clip (A at 900 to 1,000 AU with +5   positive is dropped and the window is left
                    per edge, then B at 1,000 to 1,002 AU with    unchanged, so the row keeps its reference.
                    +1) gets a width of -2, written as 1,022 AU,
                    and becomes the next shot's reference.
DR-11   high        The last grid row and column need map points  Map points belong to cell centres. Index and  run ``shapes``
                    outside the tile, and the parity-bank         fraction are taken half a pitch below the
                    address of row 8 wraps to row 0, so about     centre, and both corner indices are clamped
                    one shot in eight took most of its bias from  to the tile.
                    the far edge of the stripe. The map was also
                    shifted by half a pitch.
DR-12   high        Clipped box-sum windows with fixed weights    Each radius's sum is normalized by the        run ``density``
                    give a uniform pattern 0.94 of its density    number of rows and then of columns that its
                    in row 0 and 0.53 in row 7 at radius 8, a     clipped window holds, with rounded
                    sawtooth in every stripe that software        reciprocals.
                    cannot weigh away.
DR-13   high        The synchronizer's asynchronous assertion     Each reset synchronizer ends in two ordinary  run ``axi_reset``; timing of
                    reaches synchronous-reset flops inside their  flops of its own domain, and only their       the reset nets as ordinary
                    setup window, so a pending AXI write can      timed output reaches functional logic.        paths
                    reach the core with some bits cleared and
                    write the wrong register.
DR-14   medium      The column of top logic between the density   The density partition is 69.12 x 143.64 um,   the outline check
                    partition and the lanes was 22.75 um wide.    which narrows the column to 11.95 um and      (``make check-outline``)
                    The placer drew the top's logic north, so     moves its area into the north-west region.
                    beside lane 3 the column was an empty
                    channel of twice the 12 um limit.
DR-15   medium      The plan kept the edge move under 70% of      The limit acts before the bias register.      the late change's sign-off
                    the period so that the saturation could       Stage 8 compares the unrounded total with     run (runs/06) and the
                    follow the bias register. In the routed       both bounds in sums of their own, beside the  ``limit`` bench run
                    lane that stage takes 754 ps with 62 ps to    total, and the register takes the limited
                    spare, and the saturation alone, after the    bias, so stage 9 stays as routed.
                    register, took 255 ps in synthesis.
DR-16   high        The plan fed the partitions from the top's    M7 pairs on both sides of the centre line     the top's sign-off run,
                    M8 and M9 mesh through M7 straps at a 10.8    and one more pair either side, the M9 pair    check ir
                    um pitch. The top's static drop analysis      across it and M8 every 2.7 um.
                    takes each partition's current in at the
                    midpoints of its M6 pins, on the lanes'
                    centre line, which lay 1.2 um of M6 and up
                    to 10.8 um of M7 from the nearest strap:
                    3.2% (VDD) and 4.6% (VSS) against the top's
                    2%.
DR-17   medium      With M5 every 5.4 um, a memory 8.36 um wide   M5 every 2.7 um in both partitions, at an     ``make check-power-grid`` at
                    met one pair of straps where it sat between   offset in the lane that keeps the straps off  the load window; the
                    them. Over the densest 3 us of the workload   the bars over the memories' pin edges.        partitions' sign-off runs
                    the lane dropped 1.41% and the density
                    partition 1.24% against their 1% shares, in
                    the memories' M4 pin rows and the M5 over
                    them.
DR-18   medium      The plan repaired the top's hold after the    The top repairs hold once, on the extracted   the top's sign-off run,
                    tree and on global routes. The estimated      routes, with every routed cell held (785      check slack at FF; the flat
                    clock latency there was 44 ps over the        buffers, almost all at the input ports,       timing check
                    extracted one at the top's registers and 33   whose minimum budget is 0).
                    ps over at the partitions' clock pins (SS),
                    so repair padded paths from the density
                    partition and the lanes for a skew that
                    routing removes: 3,873 hold buffers, an
                    eighth of the top's cells.
DR-19   low         The flat timing run counted the top's port    The flat run takes the top's mean arrival as  the flat timing check
                    budgets from a reference register near the    one number a corner, from a session of the    before and after the late
                    mean clock arrival of every register,         top alone, and checks it against the sign-    change
                    partitions included. A change inside a lane   off run's figure.
                    that moved that mean by under 1 ps picked
                    another register and moved port paths by up
                    to 15.7 ps.
DR-20   medium      At 909 ps the top's scan ports, at 30% of     The grade gives the top's scan ports 150 ps   the grade top's sign-off
                    the period in func, bound the routes from     in func, and the partitions keep 400 ps       run, check slack; the flat
                    the south edge to the farthest lane: release  (Timing budgets, section Speed grade 1.1      timing check
                    1.0 at 909 ps missed 40.8 ps from the AXI     GHz).
                    slave's last scan flop to scan_out, and the
                    grade's first layout 76 ps from scan_in to
                    the north lane, where the route took about
                    400 ps.
DR-21   medium      Nothing in the plan held SLVT to 35%. A       Synthesis maps to RVT and LVT only, and only  the targets check at the
                    level could be swapped past it, since power   the layout's repair steps use SLVT. The       grade
                    recovery acts only on idle power.             targets check counts the share of every
                                                                  level and of all levels at the grade.
DR-22   medium      The plan gave no signed-off drop of 1.0.      The plan gives 1.0's drops (0.51%, 0.35%,     the grade's sign-off runs,
                    Drop scales with the current, 1.1 times at    1.04%) and the grade's estimate (0.56%,       check ir
                    the grade, so it passes only where 1.0 stood  0.38%, 1.15%), and keeps the grids.
                    under 0.91% in a partition and 1.82% at the
                    top.
DR-23   medium      The plan gave no idle or full-load figure,    The plan gives 1.0's 5.74 mW idle and 68.3    the idle-power check at the
                    so the margin to 15% and the weight of SLVT   mW full load, and the added leakage of 4.6    grade
                    leakage, which does not scale with the        mW at which the ratio would pass 15%.
                    clock, could not be judged.
DR-24   medium      The plan's hold repair after every round of   The top repairs hold only after routing on    the grade top's sign-off
                    setup repair contradicted the top's rule of   its extracted routes, as at 1.0, and is       run, check slack at FF; the
                    repairing hold only after routing, whose      timed for setup after that step.              flat timing check at FF
                    reason still holds at the grade.
DR-25   low         The probe covered func setup at the slow      The probe's figures are marked as estimates   the grade's sign-off runs at
                    corner only, the memory paths rest on a       where a memory is on the path, and hold is    FF; the flat timing check
                    typical view, and the worst miss was 7.3% of  judged by the grade's own runs.
                    the period, not under 7%.
DR-26   low         The grade's chains are cut again from its     The number of chains, their ports and the     the scan shift check at the
                    own placement, so they cannot be those of     500-flop limit are those of 1.0, and          grade
                    1.0.                                          membership and order are the grade's own.
DR-27   medium      The plan kept the pin plan of 1.0, but the    The grade's top takes every signal pin from   the targets check at the
                    pin placer places pins by the netlist's       a table of release 1.0's routed top, and the  grade (abstract)
                    connections, and the grade's netlist moved    targets check compares both abstracts pin by
                    927 of the top's 1,014 signal pins within     pin.
                    their edge regions, so the chip could not
                    take either grade in the same place.
DR-28   high        Ports, the largest hold class, were left to   The budget (minimum delay 0 at the mean       the grade top's sign-off
                    repair in the partitions: the lane's port     arrival) is the specification's and stays. A  run, check slack; hold
                    endpoints below 0 went from 224 to 222 and    delay cell in the partitions' port buffers    classes (run 11)
                    the density partition's stayed at 269, and    cost the top 62 ps of setup at pass1_data in
                    repair adds delay on the partitions' input    a trial, so the partitions keep their port
                    paths that counts into the top's paths to     hold in repair, and the top's sign-off run
                    their pins.                                   judges what that repair costs its setup.
DR-29   high        The top's input buffers made delay cells      The run record and the integration notes      run 11, hold buffers; the
                    (HB4xp67) do the work of hold buffers, and    give the top's hold buffers with and without  grade top's sign-off run,
                    the targets counted only cells named as hold  these port buffers, by count and area, and    check slack
                    buffers.                                      the integration notes give the added input
                                                                  delay.
DR-30   high        Every target was shown by the flow's figures  The targets are judged from the sign-off      the grade's sign-off runs,
                    only, the top's setup moved between -34 and   runs of the clean build. The recovery keeps   check slack; flat timing
                    +45 ps over small changes, and the recovery   every endpoint at or above the lower of its   check
                    leaves many paths near the routed worst       own slack and the routed worst slack, and
                    slack.                                        only slows data cells, so hold can only
                                                                  rise.
DR-31   high        The flow times scan_en at the functional      The libraries time the SI and D pins          the grade's sign-off runs in
                    period, which sign-off does not, and the two  whatever the enable, so both modes list the   shift, check slack; scan
                    modes were not listed apart.                  same hold endpoints, which Timing budgets     shift check
                                                                  now says. The flow keeps scan_en free so
                                                                  that shift paths get hold repair; its setup
                                                                  at the functional period costs repair effort
                                                                  only.
DR-32   medium      The memories' earlier clock can cost hold on  None needed in the plan: memory reads showed  the grade's sign-off runs,
                    their read paths and setup on their writes,   no hold endpoint below 10 ps in the           check slack; hold classes
                    and the plan gave no figure for either.       revision, and setup at SS is the sign-off     (run 11)
                                                                  run's.
DR-33   medium      The equivalence, structure and scan checks    The spares check reads the spare list of the  sign-off checks equiv and
                    were not planned for the spares and the       5_spares checkpoint and fails on any change;  structure; own checks spares
                    reordered chains, and the chip team needs     the sign-off runs judge equivalence and       and scan shift
                    the new chain order.                          structure with the spares in place, with no
                                                                  waiver; the scan shift check flushes the new
                                                                  chains.
DR-34   medium      Idle power, static drop and leakage before    The leakage report gives TT and SS for each   make leakage (run 11); sign-
                    and after recovery had no figure for any      level before and after recovery and for       off checks power and ir;
                    level.                                        release 1.1; idle power and drop are the      idle-power check
                                                                  sign-off run's and the idle-power check's.
DR-35   medium      The spare distance rule did not state its     The distance is the straight line from a      spares check
                    metric, and the share of logic cells could    cell's centre to the centre of the nearest
                    not be reproduced from the cell count.        cluster. Logic cells are the level's
                                                                  standard cells less those that the layout
                                                                  inserts (port, clock, repair and hold
                                                                  buffers), so the lane's 324 spares are 1.96%
                                                                  of 16,536.
DR-36   medium      The class analysis of release 1.1 came from   The rebuild repeats release 1.1 (2,175,       hold classes of release 1.1
                    a rebuild, some hold buffers had no class in  2,403 and 870 hold buffers, as released).     and of the revision (run 11)
                    the endpoint table, and the revision's hold   Buffers are classed by the path that they
                    buffers were not split by class.              serve after repair, which also catches
                                                                  endpoints that repair on global routes and
                                                                  after routing found; the revision's buffers
                                                                  are classed the same way.
DR-37   low         The layout's cell list bars xp33 cells for    The rule is the load at which the transition  sign-off check electrical
                    drive yet frees A2O1A1Ixp33, NAND3xp33 and    reaches 320 ps, not the name: those three     (transition and capacitance)
                    OAI222xp33.                                   reach it at 10.5 fF or more. FILLERxp5 is a
                                                                  filler, freed so that the finishing step may
                                                                  use it.
DR-38   high (as    A LIMIT access while the core is in reset     The change can only clear the error bit,      run limit (the read-back's
        raised, no  was taken to complete with OKAY, since the    never set it, and in reset the top answers    accesses in reset, RTL and
        change)     word hit clears the error term.               every core-domain access with SLVERR itself,  gate level); sign-off equiv
                                                                  whatever the lane's port holds.
DR-39   high (as    Only the hold select was taken to move to     Each hold splice moves both pins of the hold  sign-off equiv and gatesim
        raised, no  the new gate, so a read of LIMIT would        term, the hold select and the register's      of lec_lane_1100_metal_eco
        change)     return the old value ANDed with the bound.    value; the gate list now says so.             (run 13)
DR-40   medium      The read relies on the old logic loading 0    The resynthesised RTL is the reference: the   sign-off equiv (run 13); run
                    in all 32 bits with hold low on a read of     sign-off equivalence check proves every       limit
                    the undecoded word 0x00A, which the plan      register's next state of the changed netlist
                    argued from hold alone.                       equal to it.
DR-41   high        The plan gave no slack per new path, left     Timing budgets, section on the change, lists  sign-off slack of
                    out the path into the error register (56.1    the paths with the sign-off slacks before     lec_lane_1100_metal_eco (run
                    ps at 1.2), and did not quantify the load     and after, error register and ports           13)
                    that the read-data gates add to the output    included.
                    ports (65.2 ps).
DR-42   medium      Gates without a cluster list could take any   The stage chooses deterministically on the    reports/metal_eco_plan.txt
                    free spare, so the planned distances might    1.2 database by the wire that a spare adds,   (run 13); masks and spares
                    not hold.                                     and writes the choice to its plan report;     checks
                                                                  the floorplan's table is that report's.
DR-43   low         The OAI22 gates used a signal kind, the hold  Defined in the gate list: the input of the    sign-off equiv (run 13)
                    select's complement, that the gate list did   inverter that drives the hold select; the
                    not define.                                   stage fails if that driver is no inverter.
DR-44   low         The claim that every new path has at least    Corrected in Timing budgets; hold at FF on    sign-off slack at FF (run
                    four cells was false: limit and read-data     the read-data registers is at least 40.8 ps   13)
                    flops reach the data gates through two or     after the change.
                    three cells.
DR-45   low         The read buffer was said to drive 15 gates;   Corrected; the sign-off electrical check      sign-off electrical (run 13)
                    it drives 14 pins, and its slew was not       holds its transition and load.
                    shown.
DR-46   medium      The grade's flat setup read +17.2 ps on a     The flat check's timer took some gates'       flat timing check (run 13)
                    lane path that the lane's own run gives       inputs as switching together; it now takes
                    +38.0 ps, and differed from lane to lane on   them one by one, as the sign-off command's
                    one netlist and one set of parasitics.        timer does (timing hook in tools/). The
                                                                  clock was not the cause.
DR-47   medium      The change's setup loss on paths that it      Traced to coupling to the new wires: only 11  net-by-net wire and
                    does not touch was put down to the router     untouched nets were routed differently, none  parasitic comparison, fifth
                    moving their wires, and holding every other   on the paths that lost slack. Holding every   layout (run 14)
                    wire was not tried.                           other wire lengthened the new nets and lost
                                                                  more (-34.5 against -3.1 ps in the flow).
DR-48   high        A TABLE write met by a core reset left the    The lanes' port register, table request and   run core_reset (reset sweep)
                    lanes' tables unequal, or was answered        pending access outlive the reset, so a write
                    SLVERR over a changed table: each lane took   that the master has sent is done in all four
                    the write in a cycle of its own, the reset    lanes, and the slave answers it OKAY once
                    cleared the pending accesses, and the slave   the core has taken it.
                    answered SLVERR at once.
DR-49   medium      A TABLE[63] write answered OKAY over a core   Documented in both; software writes           run core_reset (entry 63
                    reset leaves the limit register at no limit,  TABLE[63] again after every core reset, as    trials and the stripes after
                    which the LIMIT row of the interface          before.                                       them)
                    reference and the integration notes did not
                    say.
DR-50   medium      The sweep compared the response only with     Each trial checks the response against the    run core_reset
                    the lanes, so a slave that answered OKAY to   specification's edges; GRID writes, the
                    any access taken before the reset passed it.  shortest reset and both resets together were
                                                                  added.
DR-51   low         The edge on which the core takes a write was  Counted from the edge that takes the later    run core_reset (resets from
                    counted from the edge that holds both         of the two, with the outcome given by the     ten cycles before the write)
                    address and data, and a reset that ends near  reset being in effect on any of three edges.
                    the write was not covered.
DR-52   low         The lanes' register-bus port takes a          Stated in the specification as the one such   run core_reset
                    transfer on the edge on which a core reset    port; only a table write acts on it, since
                    takes effect, against the rule that no port   the table is the one store that a core reset
                    takes a transfer in reset, and the documents  does not clear.
                    did not say so.
DR-53   low         DR-38 rested on the lane port's valid flop,   DR-38 now rests on the top's own SLVERR       run limit
                    which no longer has a reset.                  during a core reset.
======  ==========  ============================================  ============================================  ============================
