Denser grid in the top's spine
==============================

The flow's own drop analysis of the top read 1.49% on VDD (run 11), close to the top's 1.5%
share. Run 12 put the tile's denser grid into the spine, with M5 straps of each net every 0.54 um
and M6 every 1.08 um, to gain margin. The clock tree stage passed (setup +26.5 ps, hold +9.9 ps,
48,719 cells), and the global route then failed on congestion.

==========================  ====================  ====================
Figure                      Run 11                Run 12
==========================  ====================  ====================
M5 straps, each net         every 1.08 um         every 0.54 um
M6 straps                   every 2.16 um         every 1.08 um
M5 capacity                 682,000 tracks        195,000 tracks
M6 capacity                 530,000 tracks        231,000 tracks
Global route                no overflow           10,019 tracks over
Router violations           0                     not reached
==========================  ====================  ====================

In run 12 six percent of the die asked for more than detailed routing can fill, up to 220% at
(46.7, 50.2) um over the code buffer beside its pin channel. The 270 pins of each capture buffer
and of the master copy leave upward over the macros on M5 to M7, where the denser straps over the
memories now stood.

No change was kept, and flow/scripts/top_pdn.tcl stays at M5 every 1.08 um and M6 every 2.16 um.
Sign-off's drop check later read 0.77% on VDD at the workload's activity on the committed grid,
against the 1.5% share (run 15, record *Sign-off power and drop of both levels*).

Not checked here: a denser grid over the spine's logic alone, away from the macros.
