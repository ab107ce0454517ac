Pin channel beside the code buffer
==================================

The top's first route (run 10), with the memory buffers of run 9, failed. The global route left
no overflow against the tracks, but the router stopped after four rounds with 162 violations:
75 metal spacing, 30 minimum area, 24 end-of-line keep-out, 15 shorts, 8 V5 cut spacing,
7 end-of-line spacing and 3 corner spacing. All of them lay between x = 45 um and x = 50 um, along
the code buffer at the west end.

The code buffer is mirrored, so its pins sit on its east edge at x = 49.64 um, and it abutted the
master copy, whose M1 to M4 blockage began at those pins. The wires had no room to leave the pins.

flow/scripts/top_macros.tcl now leaves a 3.24 um channel between the code buffer and the master
copy, which moves to x = 52.88 um, still 8 um west of lane 0's copy. The rows in the channel fall
within the macros' halos and are cut, so the channel carries wires only. In run 11 the router
began with 4,806 violations and had none from its seventh round, and the floorplan check passed
on the new placement.

======================  ======================  ======================
Figure                  Run 10                  Run 11
======================  ======================  ======================
Router violations left  162                     0
Setup WNS (SS)          +26.4 ps, global route  +25.2 ps, extracted
Hold WNS (FF)           +10.0 ps, global route  +6.7 ps, extracted
Standard cells          57,599                  57,800
Cell area               7,448 um2               7,464 um2
======================  ======================  ======================

Run 11 was the top on which sign-off's drop check ran (run 15) and on which the clock check found
the memory arrivals of record *Clock arrival at the top's memories*. Not checked here: sign-off's
DRC of the channel.
