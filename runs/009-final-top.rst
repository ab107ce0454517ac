Final top
=========

Run 13 took the top to GDS on the views of the tile of run 7, with the memory clock buffers of
record *Clock arrival at the top's memories*, the pin channel of record *Pin channel beside the
code buffer* and the committed grid, and merged the tile's layout
into the GDS. This is the final top.

==============  ===========  ===========  ============  ================
Figure          Placement    Clock tree   Global route  Final, extracted
==============  ===========  ===========  ============  ================
Setup WNS (SS)  -38.5 ps     +36.3 ps     +30.9 ps      +34.9 ps
Setup TNS       -38.5 ps     0            0             0
Hold WNS (FF)   \-           +10.0 ps     +10.1 ps      +6.2 ps
Standard cells  41,911       48,522       56,807        56,807
Cell area       6,206 um2    6,810 um2    7,376 um2     7,376 um2
Utilization     53.9%        54.8%        55.7%         55.7%
SLVT share      5.5%         2.7%         4.5%          4.5%
==============  ===========  ===========  ============  ================

The one placed miss, thru_out_data[12] (a weak QN driving across the upper tile row), was repaired
after the tree. Repair added 5,986 hold buffers after the tree (4,383 endpoints, mostly scan shift
paths) and 3,218 more at the global route (746 endpoints), as the routed clock estimate spread the
tree. The global route left no overflow against the tracks (28 gcell edges over the 75% adjusted
capacity, all with free tracks), and the router had no violation from its sixth iteration (4,568 at
the first). The worst setup paths end at branch 3 registers of u_lms and u_block_state (+35 ps),
and the worst hold paths are scan shift paths in u_block_state (+6.2 ps).

The clock tree has 633 buffers on clk_core (7,051 sinks), 14 on clk_reg (87 sinks, 6 ps skew) and
the 11 memory buffers. Routed at SS, the top's registers lie at 316.4 to 346.3 ps and the tile
clock pins within 6.4 ps of each other (4.3 ps at FF). With the view's insertion added, the tiles'
registers stand within 16.3 ps (SS) and 10.0 ps (FF) of the 782 spine registers at the lane ports.
The 246 registers at the top's ports lie within 17.4 ps of the mean. The scan_en tree has 835
buffers and inverters in 38 levels. The project's clock check and SLVT check pass (SLVT share
29.96% in the tile, 4.49% in the top, 20.94% over the chip).

The flow's drop analysis (SS, default activity, 158 mW, tiles drawing no power) reads 1.46% on VDD
and 1.40% on VSS, within the top's 1.5% share. Every path through a memory is timed on the
generated macro views, so its slack is an estimate. Open: flat timing in func mode (run 16, record
011). Not checked here: sign-off's timing, DRC and LVS, and sign-off's drop check on this layout
(run 15 read the top of run 11).
