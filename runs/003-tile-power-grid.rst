Tile power grid study
=====================

The tile's first grid (M5 straps 0.12 um wide every 1.08 um per net, M6 every 2.16 um) gave a
static drop of 1.42% on VDD and 1.31% on VSS on the placed tile of run 3, against the tile's 0.5%
share of the specification's 2% per rail. In run 5 the grid was rebuilt on that placed tile in
several variants. Each was analysed at SS, 0.63 V, with the flow's default activity, and a trial
global route gave its routing cost (track usage, and gcell edges over the adjusted capacity). No
cell moved, so timing did not change.

The worst pins are the full adders of the multiplier trees (FAx1, about 80 uW each at the
default activity), packed along the rows. Each crossing of a rail and a strap carries up to
0.24 mA through one via stack of about 20 ohm (three V2 cuts, two V3 and two V4), and the rails
carry the current up to 0.54 um to the stack. With the resistance of V2 to V4 set to zero the VDD
drop fell to 0.81%, with that of M1 and M2 to 0.10%, and with that of M3, M5 and V5 only to 1.27%.
The via stacks and the rails between them hold the drop, not the upper straps.

=======  ==========================================  ============  =====  ==============
Variant  Grid                                        VDD / VSS     Usage  Overflow
=======  ==========================================  ============  =====  ==============
v0       M5 0.12 um every 1.08 um, M6 every 2.16 um  1.42 / 1.31%  31%    0
v1       v0 with M6 every 1.08 um                    1.33 / 1.23%  \-     \-
v2       M5 0.216 um every 1.08 um                   0.95 / 0.94%  \-     \-
v3       M5 0.12 um every 0.54 um                    0.81 / 0.80%  38%    1
v7       v3 with M6 every 1.08 um                    0.75 / 0.78%  41%    3
v13      M3 straps between the M5 straps, M6 1.08    0.71 / 0.74%  47%    55
v15      M3 straps 0.162 um wide, M6 every 1.08 um   0.58 / 0.61%  55%    734 (M3 72%)
v17      v7 with M3 straps in the M5 gaps            0.65 / 0.67%  49%    966 (M3 75%)
=======  ==========================================  ============  =====  ==============

Every variant under 0.65% needs M3 straps, whose stacks up to M6 block M4 and M5 tracks, and
overflows. M3 straps placed next to the M2 to M5 stacks removed those stacks and did worse.

flow/scripts/tile_pdn.tcl takes v7, with M5 straps of each net every 0.54 um and M6 every
1.08 um. The routed tile of run 7 reads 0.69% on VDD and 0.80% on VSS with the default activity,
still over the 0.5% share. Record *Sign-off power and drop of both levels* sets this figure against
the workload's.

Not checked here: timing and routing of the chosen grid beyond the trial global route (run 6
routes it).
