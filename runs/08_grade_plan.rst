Speed grade plan: release 1.0 timed at 909 ps
=============================================

Before any layout of the 1.1 GHz grade, the routed levels of release 1.0 were
timed at a core clock of 909 ps, with no change to their layout. The inputs
were the sign-off runs' netlists and extracted parasitics of the clean
``make signoff`` of commit ebc1239 (run record 07), read at the slow corner in
``func`` with the constraints at ``CLOCK_PERIOD_PS=909``. ``make grade-probe``
times each level alone and the whole design flat (the flat timing check on the
late change's levels), and sorts every failing setup endpoint by the cause of
its path. Hold does not depend on the period and was not part of this run.

Results
-------

============  ==========  ========  =========  ================================
level         failing     worst     TNS        worst path
              endpoints   (ps)      (ps)
============  ==========  ========  =========  ================================
lec_lane      118         -33.6     -1,664     ``u_registers.sr_gain`` to
                                               ``u_bias.s7_sr_low``
lec_lane_eco  140         -66.5     -2,243     ``u_bias.s7_sr_low`` to the
                                               limited ``u_bias.bias``
lec_density   188         -61.8     -4,661     accumulation bank read to
                                               ``u_buffers.write_data``
lec_top       109         -40.8     -1,548     ``u_axi_slave.s_axi_bresp`` to
                                               ``scan_out[0]``
lec_top_eco   111         -40.8     -1,597     the same
flat          769         -66.5     -13,735    the limited bias of ``u_lane3``
============  ==========  ========  =========  ================================

By cause, flat and for each level after the late change:

=============================  =====  ============  ===========  ==========  ===========
cause                          flat   worst flat    lane (eco)   density     top (eco)
                                      (ps)
=============================  =====  ============  ===========  ==========  ===========
memory read                    103    -61.8         12           55          0
logic depth                    583    -66.5         112          133         0
conflict check and clip loop   64     -33.0         16           0           0
map broadcast                  0                    0            0           0
wires between partitions       0                    0            0           0
port budgets                   18     -19.5         0            0           110
AXI side                       1      -7.2          0            0           1
=============================  =====  ============  ===========  ==========  ===========

The memory reads are the lane's map banks into the first interpolation
register (-27.0 ps) and the density partition's accumulation banks into the
column-sum write register (-61.8 ps). Logic depth is the interpolation of the
lane (132 endpoints flat), the late change's saturation of the total bias
(-66.5 ps, 92 endpoints from ``u_bias`` into ``u_edge``), the gain registers
into the CD bias multiply, the grid index of ``u_address`` and, in the density
partition, the reciprocal multiply of the normalization (-60.2 ps) and the
pass-1 port register into the binning of each slot. The conflict check and
its clip with the previous shot in the row, which must close in one cycle,
missed by 33.0 ps. At the top alone, 102 endpoints are ``pass2_valid`` into the
enables of the ingress skid register (-38.5 ps), and the rest are scan ports in
``func`` and one path from the AXI slave's last scan flop to ``scan_out[0]``.
Flat, with the partitions' real port arrivals, the ingress paths miss by 4.9 ps
only.

.. code-block:: text

   lec_lane_eco: 140 failing setup endpoints, worst -66.53 ps
     memory read                       12  worst   -27.01 ps  u_maps.g_bank[1].u_bank.u_macro/rdata_out[38] -> u_interpolate.s4_sr_step_0[15]$_DFFE_PP_/D
     conflict check and clip loop      16  worst   -32.99 ps  u_conflict.entry_row[0][0]$_DFF_P_/QN -> u_conflict.s11_newer_clip[9]$_DFF_P_/D
     logic depth                      112  worst   -66.53 ps  u_bias.s7_sr_low[13]$_DFFE_PP_/QN -> u_bias.bias[6]$_DFFE_PP_/D
   lec_density: 188 failing setup endpoints, worst -61.78 ps
     memory read                       55  worst   -61.78 ps  g_slot[3].u_bin.u_bank.u_macro/rdata_out[17] -> u_buffers.write_data[28]$_DFF_P_/D
     logic depth                      133  worst   -60.18 ps  u_normalize.columns_recip[2]$_DFF_P_/QN -> u_normalize.round_low[21]$_DFF_P_/D

Plan
----

No endpoint fails between partitions or on the broadcast, so the grade keeps
every outline, pin plan and macro place, and the budgets follow from the
period by the rules of 1.0 (*Timing budgets*, section *Speed grade 1.1 GHz*).
Every failing path lies inside one level and misses by at most 7% of the
period. These were synthesized and repaired for 1,000 ps with RVT and LVT
cells only, so the plan is to synthesize afresh for 909 ps and let the layout's
setup repair swap cells on the paths that still miss to SLVT, with hold repaired
at the fast corner after each round (*Ratonel-LEC specification*, section
*Speed grade 1.1 GHz*). No RTL change is planned.
