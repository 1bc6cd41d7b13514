Timing ECO rerouted on kept guides
==================================

Run r16 took run r14's build up to the detailed route, as run r15 did, and
ran the ECO of commit cbd75c6. Two things changed against run r15. Every net
that a new cell drives and that is longer than 30 um (half-perimeter) gets
repeaters by length, with all other nets held. And the reroute drops every
signal wire but keeps the guides: the changed nets have those of the repair
stage's incremental global route, and the others those of the global-route
stage, so the unchanged nets are routed much as before.

=========================  ===========  =====================================================
stage                      time         result
=========================  ===========  =====================================================
routed, extracted                       setup -49.2 ps, hold +3.1 ps (run r14's route)
timing ECO repair          5 min 3 s    31 slew nets (42 buffers), 44 setup endpoints (14
                                        cells to a faster Vt), 147 hold endpoints (138 hold
                                        cells), 42 long nets of new cells, up to 117 um (74
                                        repeaters); setup +20.6 ps, hold +10.0 ps; 274 cells
                                        and 458 nets changed
ECO reroute, whole block   32 min       0 violations, 14 threads, while other runs shared
                                        the machine
after the ECO, extracted                setup +17.1 ps, hold +3.5 ps
final (fill, extraction)   4 min 49 s   setup +17.1 ps, hold +3.5 ps, worst slew 288 ps
=========================  ===========  =====================================================

With the guides kept, the reroute cost the worst setup endpoint 3.5 ps (run
r15: 17.6 ps), and hold kept 3.5 ps of its 10 ps margin.
