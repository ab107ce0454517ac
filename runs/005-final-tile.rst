Final tile
==========

Run 7 repeated run 6 with repair margins of 10 ps for setup and 15 ps for hold. This is the tile
from which the views (LEF, GDS, and Liberty at SS, TT and FF, each corner written separately)
were made for the top.

==================  =================  =================
Final, extracted    Run 6              Run 7
==================  =================  =================
Setup WNS (SS)      +2.9 ps            +7.3 ps
Setup TNS           0                  0
Hold WNS (FF)       +0.3 ps            +13.9 ps
Standard cells      12,746             13,099
Cell area           2,002 um2          2,039 um2
Utilization         69.0%              70.2%
SLVT share          31.7%              30.0%
Clock insertion SS  149.6 to 168.6 ps  149.2 to 167.8 ps
==================  =================  =================

Repair after the tree added 1,967 hold buffers for 1,669 endpoints, and 59 more at the global
route. Nearly all sit on scan shift paths into SI pins, where the 8 ps hold uncertainty and the
margin exceed a flop's own clock-to-output delay at FF. The global route left no overflow against
the tracks (12 gcell edges over the 75% adjusted capacity, all with free tracks), with M3 and M4
56% used and M5 and M6 under 15%. The router left no violation.

The clock tree has 159 buffers in six levels. The registers at the ports lie within 4.2 ps of the
mean arrival, and the view's clock path is 157 ps (max) and 127 ps (min) at SS, 117 and 96 ps at
TT, and 94 and 78 ps at FF. The scan_en tree has 84 buffers and inverters in eight levels. The
bit-slice registers stay at their scripted sites (0.0 um) through routing. The worst setup paths
are at the lane_out_code and chain_out_ps output ports (+7.3 ps).

The flow's own drop analysis (SS, default activity, 45.7 mW) reads 0.69% on VDD and 0.80% on VSS,
over the 0.5% share. That activity puts about 40 transitions a cycle through the adder trees,
some 14 W/mm2, whereas a uniform toggle rate of 0.2 gives 6.3 mW. Padding each full adder by two
sites on each side gave 0.78% and 0.72% and was not kept. Sign-off's check at the workload's
activity passes (run 14, record *Sign-off power and drop of both levels*).

Not checked here: sign-off's timing, DRC and LVS of this tile.
