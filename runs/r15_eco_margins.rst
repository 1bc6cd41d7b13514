Timing ECO with margins
=======================

Run r15 took run r14's build up to the detailed route and ran the timing
ECO again with margins for the reroute that follows it: setup repair aims
at +20 ps, slew and capacitance repair at 10% under the limits, and slew and
hold are repaired once more after the hold cells go in. The whole block was
then routed again from a new global route, as in run r14.

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
routed, extracted                       setup -49.2 ps, hold +3.1 ps (run r14's route)
timing ECO repair          5 min        31 slew nets (42 buffers), 44 setup endpoints (14
                                        cells to a faster Vt), 147 hold endpoints (138 hold
                                        cells); setup +20.6 ps, hold +10.0 ps; 200 cells and
                                        384 nets changed
ECO reroute, whole block   24 min       0 violations, 21.8 GB at 14 threads
final (fill, extraction)   3 min 29 s   setup +3.0 ps, hold -3.1 ps, one slew pin at 380 ps
=========================  ===========  =====================================================

``signoff run --only slack,electrical`` on it::

    fail hold/func/FF: -0.003122 ns (at least 0), u_port0.g_group[4].g_lane[35].v2c_q[2]$_DFF_P_/QN
         to u_bank0.u_plane2.u_macro/wdata_in[35]; 1 of 49392 endpoints miss
    fail pending/setup/func/*: nothing fails under the pending row ldpc_slice:slack:setup/func/*
    fail slew/func/SS: 5 pins over; worst place10478/A 0.38 ns (at most 0.32)
    fail slew/func/FF: 16 pins over; worst _090161_/B 0.3268 ns (at most 0.32)

Setup passes. Two causes are left. The reroute moved the worst setup
endpoint by 17.6 ps and a bank write's hold by 13.1 ps, because every net
got a new global route and so new wires. And the nets that the repair made
had no parasitics in the ECO's session, so their slew read as if they had no
wire: a new hold cell (``hold19485``, HB4) took over an 81 um net and drove
it at 380 ps. The 16 pins at the fast corner hang on one 80-load net whose
slew moved from under to just over the limit with its new wires.

Run r16 keeps the guides for the reroute and gives repeaters to every long
net of a new cell.
