Trials on the top's added cells
===============================

Runs 29 to 41 took the top from its synthesized netlist through global route, each with one
change against the one before, to find the causes behind the classes of record *Cells added by the
layout in release 1.0*. Run 29 used
release 1.0's settings and reproduced run 28's figures exactly (56,325 cells, setup +17.6 ps and
hold +9.9 ps at global route), so the later runs differ from it by their change alone. All ran
on the tile views of release 1.0 with 4 threads, except where stated. Cells are standard cells as
the stage report counts them. Slacks are the flow's, at global route.

.. list-table:: Top at global route, runs 29 to 35
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Kept by timing-driven placement
     - repair_design at global route
     - Hold after the tree, at global route
     - Setup WNS
     - Hold WNS
   * - 29
     - release 1.0's settings
     - 56,325
     - 11,329
     - 5,234
     - 5,632, 2,982
     - +17.6 ps
     - +9.9 ps
   * - 30
     - no repeaters against switching neighbours
     - 41,577
     - 3,375
     - 5
     - 4,235, 3,468
     - +26.8 ps
     - +10.0 ps
   * - 31
     - as 30, placement keeps no repair
     - 40,156
     - 0 (1,946 by repair_design after it)
     - 48
     - 3,881, 2,860
     - +14.1 ps
     - +10.0 ps
   * - 32
     - as 30, hold margin 3 ps
     - 40,768
     - 3,375
     - 6
     - 3,788, 3,085
     - +17.9 ps
     - +4.3 ps
   * - 33
     - as 32, hold repaired at global route alone
     - 39,383
     - 3,375
     - 4
     - 0, 5,280
     - +14.0 ps
     - +4.4 ps
   * - 34
     - as 33, the kit's hold delay cells free
     - 40,698
     - 4,973
     - 3
     - 0, 4,622
     - +34.2 ps
     - +7.6 ps
   * - 35
     - as 34, the delay cells reserved for hold repair
     - 40,698
     - 4,973
     - 3
     - 0, 4,622
     - +34.2 ps
     - +7.6 ps

Nets into and over the tiles
----------------------------

In run 29 the repair at global route reported ``Found 4204 net(s) into or over blocks that need
sharper edges`` and inserted 5,399 buffers on 4,793 nets, and timing-driven placement kept
11,329 buffers for the same aim. The tile's timing views state a transition limit of 296 to 320
ps at its inputs, the kit's own, and input capacitances of 0.7 to 14 fF (scan inputs up to 20.5
fF), so no stated limit asked for these buffers. They are the place-and-route tool's repeaters
against switching neighbours, which sign-off does not judge. Run 30 turned them off: the repair
at global route then found 5 nets to buffer, placement kept 3,375 buffers, and setup slack rose
by 9 ps. Run 31 also had
placement keep none of its repairs. The repair after placement then put 1,946 buffers on the
same long nets, for 1,400 fewer cells in all, but setup fell to +14.1 ps, so placement keeps its
repairs.

Hold
----

In run 29, 3,307 of the top's 8,614 hold buffers stood on scan links, 2,674 on functional paths
between registers and 2,632 on paths into or out of the SRAMs and tiles (traced from each hold
buffer to its endpoints in the routed database). Run 32 cut the margin from 10 to 3 ps. The
margin covers what run 28 measured between the steps: the routed hold slack read 0.7 ps below
global route's, and sign-off's 0.1 ps below the routed flow's. Flat timing read the top's own
hold no worse than the top alone.

Hold repaired after the tree worked on the tree's estimate of the clock wires. On the global
routes of run 30, the clock arrival at 1,018 sampled registers (every seventh) was 8.4 ps later
on average than on the tree's estimate, from 1.1 ps earlier to 18.7 ps later, so the spread grew
from 16 to 32 ps and hold buffers added after the tree were partly wasted and partly undone: run
32 added 3,788 after the tree and 3,085 more at global route. Run 33 repairs hold at global route
alone and needs 5,280. Taken through routing and the ECO stage, run 33 had five ends that missed
hold by up to 7.5 ps in the routed extraction, and the ECO stage mended them with six cells.

The kit's hold delay cells (HB1xp67 to HB4xp67, 20% narrower than BUFx2 for HB1xp67) are barred
with the weak cells by the flow's don't-use list. Freed in run 34, they cut hold repair at global
route to 4,622 cells, but every other repair took them too: placement kept 4,973 buffers instead
of 3,375, and the top grew by 1,300 cells. Reserving them for hold repair in the tool's settings
(run 35) gave the same figures in every stage, so the reservation made with the floorplan did
not reach the later stages. The
flow keeps BUFx2 for hold.

Scan chain order
----------------

Run 36 (3 threads) reordered each scan chain after the tree so that flops on one clock leaf follow each other
and the leaves are visited on a short path, with each chain's flops and ends kept. On release
1.0's settings this put 6,406 of the top's 7,114 scan links on one leaf (3,942 before) and cut
the hold buffers on scan links from about 3,300 to about 340 (53,978 cells at global route,
setup +25.7 ps, hold +10.1 ps). In the tile, whose hold is still repaired after the tree, the same
order cut hold repair from 2,026 to 952 cells and the tile from 13,099 to 12,028 cells, with setup
at +7.5 ps in the flow.

Planned scan_en tree
--------------------

In run 29 repair built the scan_en net to 901 buffers and inverters in 35 levels, most of them
hold padding against the net's early arrival. Run 37 (3 threads, release 1.0's settings) removed
placement's repeaters from the net after the chains were stitched and built a tree from the port:
leaves of at most 32 loads within 150 um, branches, and BUFx16f repeaters at most 150 um apart
from the east-edge port, all kept from repair. A first version with wider leaf boxes left three
leaf inputs at up to 330 ps of slew against the 320 ps limit, which the repeaters and the extra
branch level cured. The tree has 244 buffers in 7 levels. At the SE pins hold was met with at
least 108 ps to spare at the fast corner after routing, and the worst slew was 240 ps at the slow
corner. On release 1.0's settings the top's total moved by more than the tree saved, since hold
repair after the tree varied by some thousand cells with small changes of placement, which run 33
then removed.

Clock tree
----------

Runs 38 and 39 put the changes above together, on a tile rebuilt with the scan order (12,028
cells; sign-off's power, slack, electrical and clock checks passed at 2.99 mW, setup +22.0 ps and
hold +12.0 ps). Sign-off's checks on the top of run 39 passed, but its standard cells drew 15.52
mW on the workload, over the 15.5 mW target, and the clock tree's buffers drew 4.25 mW of it.
The tree builder bounds the sinks' slew at 40 ps at the slow corner, while sign-off allows 60 ps
at the typical one. Runs 40 and 41 went from run 39 to the ECO stage and through sign-off's power,
slack, electrical and clock checks.

.. list-table:: Top, clock tree trials
   :header-rows: 1

   * - Run
     - Change
     - Tree buffers
     - Tree power
     - Standard-cell power
     - Setup, hold (sign-off)
   * - 39
     - slew bound 40 ps, BUFx4 to BUFx12f
     - 539
     - 4.25 mW
     - 15.52 mW
     - all checks pass
   * - 40
     - slew bound 55 ps
     - 461
     - 3.45 mW
     - 14.77 mW
     - +34.8 ps, +2.8 ps
   * - 41
     - BUFx4 and BUFx8 only, BUFx12f root
     - 761
     - 3.67 mW
     - 14.77 mW
     - +21.4 ps, -0.5 ps (fail)

The flow takes the 55 ps bound of run 40. Run 42 added the planned scan_en tree to it and went to
the ECO stage with 39,053 cells, setup +17.5 ps in the flow's extraction, and two hold ends that
the ECO stage mended with two cells. The routed runs were not taken through sign-off's DRC and
LVS, which run 43 does on the layout of run 42.
