Sign-off power and drop of both levels
======================================

The flow's own drop analysis left the tile over its 0.5% share (record *Final tile*) and the top
close to
its 1.5% share (record *Denser grid in the top's spine*). Sign-off's power and drop checks were
therefore run alone on the
routed tile of run 7 (run 14) and on the routed top of run 11 (run 15). Sign-off takes its
activity from the bench's sustained workload and reads power at TT, whereas the flow's analysis
is at SS, 0.63 V, with a default activity. Both checks passed at both levels, with a partial
verdict since no other check ran::

   PASS  power        3 of 3 items passed, 178 s
   PASS  ir           2 of 2 items passed, 200 s
   figures: power_mw=3.0103

   PASS  power        4 of 4 items passed, 214 s
   PASS  ir           2 of 2 items passed, 424 s
   figures: power_mw=100.53

===========  ==========  =============  ==========  ============
Figure       Tile flow   Tile sign-off  Top flow    Top sign-off
===========  ==========  =============  ==========  ============
Power        45.7 mW     3.01 mW        158 mW      100.5 mW
VDD drop     0.69%       0.068%         1.49%       0.77%
VSS drop     0.80%       0.044%         1.44%       0.75%
Share        0.5%        0.5%           1.5%        1.5%
===========  ==========  =============  ==========  ============

The flow's activity puts some 40 transitions a cycle on the tile's multiplier adder trees, and the
workload gives the tile one fifteenth of that power. At the workload the tile's grid holds its
share seven times over on VDD and eleven on VSS (0.48 mV worst, at clkbuf_leaf_6), fed over its 30
M6 pins per net. The top is fed over 23 M9 pins per net. No grid was changed after these runs.

Of the top's sign-off power, 83.6 mW is the macros' Liberty power. Sign-off counts the SRAMs and
the tiles only by what their Liberty views state, so the top's power and drop are estimates. The
activity comes from a run without cell delays, so glitch power is left out. Not checked here:
sign-off's drop on the final top of run 13, whose memory clock buffers differ from run 11 on the
same grid.
