Speed grade at 1.25 GHz
=======================

A speed grade of the block for a 10 GS/s DAC would run ``clk_core`` at 800 ps (1.25 GHz) with
every other figure of the specification as it is: the uncertainties, corners and OCV, the
register clock, the port delays in picoseconds, scan shift at 100 MHz, the outline goals, the
SLVT share, the layers, the drop and the bit slices. Runs 54 to 72 measured what that grade
needs. Each run took release 1.2's patched copy (the frozen RTL with the limit monitor) through
synthesis, placement, clock tree and global route as the release flow runs them, with scan flops,
clock gates, OCV and uncertainty in, and the trials that changed something did so in the copy
alone. Nothing here makes a release, and no release stage, key, result or target changed.

How the runs were made
----------------------

``make study-speed-grade STUDY_BUILD=DIR STUDY_PERIOD=800 STUDY_TRIAL=NAME`` runs one trial in
a build folder outside the checkout, in the flow variant ``speed_grade``, on 4 threads, with at
most two trials side by side. ``study/speed_grade.mk`` copies the frozen sources and
constraints, applies the limit monitor's patch and then the trial's own patches from ``study/``,
and writes the constraints with the compute period replaced (``study/period_copy.py``, which
fails on a file without exactly one top-level ``set core_period`` line). Synthesis runs with the
release's script and settings (``tools/study.mk``). Each level then goes through the release's
stages and hooks to global route, with the release's stage reports and the study's own report of
path groups (``study/path_groups.tcl``) after placement and global route. The tile's abstract and
slow and fast timing views are written from its global route, and the top reads them. Flat
timing reads both netlists with the parasitics that each level's global routes give, eight copies
of the tile under the top, at SS for setup and FF for hold, with the top's copied constraints in
functional mode. ``make study-tile`` and ``make study-top`` stop after one level. The study's targets,
patches and scripts left the main line with release 2.0, and build from commit ``5c14f9b``.

A path group takes every endpoint once, under the group of its worst path. The groups are:
inside the tile (by the unit of the endpoint), the chain (tile to tile, through the hop, and
lane 7 into the block state), the broadcast of the block state to the tiles, the block state's
look-ahead products and its recurrence (endpoints ``state[0]`` and ``decayed``), the LMS unit,
SRAM reads and SRAM addresses and writes, each port group, and the register clock's paths with
the crossings. A stage line reads as launch (the clock's latency and clock to output), cells and
their delay, wires, and where the path crosses a tile's edge.

Release 1.2's levels reached +7.5 ps (tile) and +14.8 ps (top) of setup slack at global route in
the release build, and signed off with +22.0 and +24.5 ps (run 53), 2.5% and 2.8% of 888.9 ps.
The study takes those global-route slacks as the bar for a level at 800 ps. A level that reaches
them is expected to sign off with about 3% of margin, as release 1.2 did. The flow's repair aims
at 10 ps in the tile and 5 ps at the top and stops near there, so a slack of a few picoseconds
at global route is the flow's usual ending where a path is at its limit.

.. list-table:: Runs of the study, at global route
   :header-rows: 1

   * - Run
     - Trial, period
     - Level
     - WNS, TNS (ps)
     - SLVT
     - Cells
     - Cell area, utilization
   * - 54
     - base, 800 ps
     - tile, top, flat
     - -1.6, -5.6; +14.5, 0; flat +6.5
     - 42.2%, 5.8%
     - 12,642; 39,436
     - 2,013 um², 68.6%; 5,814 um², 53.2%
   * - 55
     - retimed adders, 800 ps
     - tile, top, flat
     - +0.5, 0; +19.3, 0; flat +13.0
     - 20.1%, 7.8%
     - 12,561; 40,082
     - 2,082 um², 68.0%; 5,846 um², 53.2%
   * - 56
     - base, no SLVT in layout repair, 800 ps
     - tile
     - -112.2, -13,668
     - 4.4%
     - 12,513
     - 1,992 um², 67.9%
   * - 57
     - base, 760 ps, tiles of run 54
     - top
     - +13.7, 0
     - 13.6%
     - 39,834
     - 5,838 um², 53.3%
   * - 58
     - base, sizing keeps synthesis' Vt, 800 ps
     - tile
     - -23.2, -702
     - 25.8%
     - 12,588
     - 2,024 um², 68.9%
   * - 59
     - base, 700 ps, tiles of run 54
     - top
     - -38.8, -6,438
     - 16.8%
     - 40,737
     - 5,897 um², 53.3%
   * - 60
     - base, 830 ps
     - tile
     - -11.0, -196
     - 36.6%
     - 12,233
     - 1,971 um², 67.9%
   * - 61
     - base, 860 ps
     - tile
     - -5.2, -89
     - 32.8%
     - 12,130
     - 1,964 um², 67.7%
   * - 62
     - retimed adders and port budgets, 800 ps
     - tile, top, flat
     - +3.8, 0; +11.8, 0; flat +11.7
     - 23.2%, 7.6%
     - 12,680; 39,628
     - 2,093 um², 68.5%; 5,820 um², 53.2%
   * - 63
     - port budgets, 800 ps
     - tile
     - -0.9, -2.5
     - 40.2%
     - 12,393
     - 1,995 um², 68.0%
   * - 64
     - lean retiming and port budgets, 800 ps
     - tile, top, flat
     - -0.3, -0.3; +12.6, 0; flat +13.3
     - 25.8%, 6.8%
     - 12,431; 40,470
     - 2,034 um², 68.6%; 5,916 um², 53.4%
   * - 65
     - as 64, tile started at 62%, 800 ps
     - tile, top, flat
     - +0.2, 0; +20.5, 0; flat +12.4
     - 24.6%, 8.8%
     - 12,234; 39,682
     - 2,018 um², 70.2%; 5,817 um², 53.3%
   * - 66
     - as 65, placer seed 2
     - tile
     - +5.4, 0
     - 25.4%
     - 12,465
     - 2,036 um², 70.8%
   * - 67
     - as 65, placer seed 3
     - tile
     - +4.4, 0
     - 23.6%
     - 12,370
     - 2,033 um², 70.7%
   * - 68
     - as 65, 820 ps
     - tile
     - +6.7, 0
     - 23.4%
     - 12,383
     - 2,050 um², 71.3%
   * - 69
     - as 65, 780 ps
     - tile
     - +1.2, 0
     - 28.6%
     - 12,388
     - 2,041 um², 70.7%
   * - 70
     - base, 740 ps, tiles of run 54
     - top
     - +3.4, 0
     - 18.4%
     - 40,504
     - 5,894 um², 53.4%
   * - 71
     - as 65, 760 ps
     - tile
     - -9.7, -160
     - 25.0%
     - 12,353
     - 2,029 um², 69.9%
   * - 72
     - base, 720 ps, tiles of run 54
     - top
     - -33.9, -3,339
     - 15.5%
     - 40,288
     - 5,855 um², 53.2%

Release 1.2's build had, at global route, 12,028 cells, 31.4% SLVT, 1,946 um² and 67.0% in the
tile and 39,053 cells, 3.6% SLVT, 5,724 um² and 53.2% at the top.

Tile at 800 ps
--------------

Synthesis of the copy at 800 ps gave 10,077 cells and 2,092 flops, with 29.7% SLVT and a worst
slack of -68.8 ps in its own timing. At global route (run 54) three groups fail and the SLVT
share is 42.2%, over the specification's 35%.

.. list-table:: Tile, run 54, global route, SS
   :header-rows: 1

   * - Group
     - Worst slack
     - Failing ends
     - Worst path
   * - chain out (output budget 150 ps)
     - -1.6 ps
     - 6 of 64
     - ``chain_out_ps`` register, 3 cells in 35 ps to the pin
   * - other lane outputs (150 ps)
     - -1.6 ps
     - 1 of 287
     - ``lane_coef_addr`` register, 3 cells in 51 ps
   * - chain in, multiply-add (input delay 180 ps)
     - -0.3 ps
     - 1 of 64
     - ``chain_in_ps`` to ``chain_out_ps``, 17 cells in 522 ps, all SLVT, 15 ps of wire
   * - inside, correction sum (edge 21)
     - +6.3 ps
     - 0 of 207
     - ``full_state`` to ``registered_sum``, 23 cells in 652 ps, all SLVT
   * - inside, full state (edge 19)
     - +10.0 ps
     - 0 of 412
     - partial-sum line to ``registered_sum``, 21 cells in 626 ps, 18 SLVT
   * - coefficient word in
     - +236.2 ps
     - 0 of 60
     -
   * - block state in (``lane_state``)
     - +337.5 ps
     - 0 of 64
     -

The chain's multiply-add is the path of the plan's budget. It starts after the input delay of
180 ps, counted from the mean clock arrival at the late corner, and ends at a register whose
clock comes 33 ps before that reference with the early derate::

    198.11  198.11   clock network delay (propagated)
    180.00  378.11 v input external delay
            916.44   data arrival time
    164.89  964.89   clock network delay (propagated)
    -25.00  939.89   clock uncertainty
            916.09   data required time
             -0.35   slack (VIOLATED)

The output paths hold a register at the pin and two buffers. Their budget of 150 ps from the
mean clock arrival is a fixed figure of the tile's constraints and does not shrink with the
period, so these groups miss by a few picoseconds at 800, 830 and 860 ps alike (runs 54, 60
and 61), wherever the tree puts the port registers' clocks. In flat timing the same hops have
+41 ps (below). In the tile's own timing each half of the hop carries the 25 ps uncertainty and
the OCV of its own clock path, while the whole path carries them once.

With sizing held to synthesis' threshold voltages (run 58, 25.8% SLVT) the tile misses by
-23.2 ps in the multiply-add, -15.0 ps in the correction sum and -8.5 ps in the full state. With
no SLVT at all in layout repair (run 56) it misses by -112 ps. The repair of run 54 bought its
last 20 ps with SLVT, on the chain stage and on the two adders after the chain.

Top at 800 ps
-------------

The top's own logic meets 800 ps as it is. Run 54 read +14.5 ps at global route, the release's
+14.8 ps within 0.3 ps, with 5.8% SLVT, and no group fails.

.. list-table:: Top, run 54, global route, SS, tiles as their views of run 54
   :header-rows: 1

   * - Group
     - Worst slack
     - Failing ends
     - Worst path
   * - block state, look-ahead products
     - +14.5 ps
     - 0 of 3,254
     - ``power24`` to ``term24``, 21 cells in 632 ps, 15 SLVT
   * - LMS unit
     - +15.8 ps
     - 0 of 3,457
     - ``oldest`` to ``block_state`` in a branch, 16 cells in 592 ps
   * - block state recurrence
     - +17.3 ps
     - 0 of 255
     - ``state[2]`` to ``decayed``, 19 cells in 638 ps, 11 SLVT
   * - chain, tile to tile and through the hop
     - +42.5 ps
     - 0 of 707
     - hop register 2 to ``u_lane4/chain_in_ps``
   * - register block
     - +44.7 ps
     - 0 of 3,409
     -
   * - top to tile
     - +54.9 ps
     - 0 of 968
     - ingress to ``u_lane4/lane_nprev``, 64 ps of wire
   * - pass-through in, out (440 ps)
     - +64.4, +64.6 ps
     - 0 of 129 each
     -
   * - DAC codes out (360 ps)
     - +117.6 ps
     - 0 of 193
     -
   * - observation in (400 ps)
     - +137.3 ps
     - 0 of 97
     -
   * - SRAM address and write, SRAM read
     - +141.3, +155.9 ps
     - 0 of 978, 0 of 582
     - estimates on the generated SRAM views
   * - samples in (320 ps)
     - +157.4 ps
     - 0 of 132
     -
   * - block state broadcast to the tiles
     - +202.0 ps
     - 0 of 512
     -
   * - register clock and crossings, register port (1.8 ns)
     - +634.2 ps
     - 0 of 258
     -

The upper row of tiles stood 6 to 42 nm above the core in runs 54, 57, 59, 62, 64, 70 and 72
(the placed check's ``macros: 19 checked, illegal (4 failed)``), whose tiles are two or more rows
taller than the release's, and within it in runs 55 and 65. The cause in the floorplan scripts
was not traced here; record *Release 2.0 first full pass* traces and fixes it. The study records the check and goes
on, since the overhang leaves the top's timing as it is.

Flat timing at 800 ps
---------------------

Run 54 timed the top with eight copies of the tile of run 54, both at global route. Setup read
+6.5 ps at SS, and hold +25.3 ps at SS and +5.8 ps at FF. No group fails. The worst are the tile's
correction sum (+6.5 ps), its full state (+10.0 ps), the block state's look-ahead (+14.7 ps) and
recurrence (+17.9 ps), the LMS unit (+20.7 ps), the tile's chain stage behind the skew line
(+35.8 ps) and the chain itself (+41.2 ps, hop register 2 into lane 4). The broadcast of the
block state has +201.0 ps and the SRAM paths +144.3 and +156.7 ps.

Shortest period with the RTL as it is
-------------------------------------

The top's own logic reaches the release's global-route slack at about 760 ps and zero slack at
about 725 ps. On the tiles of run 54 the top read +13.7 ps at 760 ps (run 57), +3.4 ps at
740 ps (run 70), -33.9 ps at 720 ps (run 72) and -38.8 ps at 700 ps (run 59). At 740 ps the chain
from tile to tile is the worst group, with the block state's recurrence at +15.5 ps. At 720 ps
the chain misses by 33.9 ps, and the recurrence (-1.6 ps) and look-ahead products (-1.3 ps) just
miss. At 700 ps the pass-through and observation inputs keep only +2 to +4 ps, since their
delays stay at 440 and 400 ps.

The tile reaches 800 ps only by spending SLVT over the cap (run 54, 42.2%). Within the cap it
missed at 830 ps by 11.0 ps with 36.6% SLVT (run 60) and at 860 ps by 5.2 ps with 32.8% (run
61), both on the output budgets that no period relieves, while its paths between registers had
+8 to +15 ps at 860 ps. With the RTL and the constraints as they are, the tile's shortest period
within the SLVT cap is therefore about 860 ps, and the release's 888.9 ps is the grade that it
closes with margin.

What 800 ps takes
-----------------

Correction sum and full state. Both adders after the chain finish a whole multiply-add in one
cycle (edges 19 and 21) and pass the next register a sum that the following stage only
saturates or rounds. Patch ``study/tile_retime.patch`` moves work across the existing registers
without adding a cycle. The full state registers the tree's sum and carry above bit 12 with the
carry out of the low twelve bits and adds them at edge 20 ahead of the saturation. The
correction registers one tree's sum and carry for each branch at edge 21 and adds them up at edge
22. ``study/tile_retime_lean.patch`` registers the correction in two halves instead, 120 bits in
place of 240. Both passed the bench on the patched copy in all nine tests (workload, gaps,
registers, update, update_held, switch, resets_core, resets_reg, limits), so the latency and the
model's result hold. With them the repair no longer needs SLVT there, and the tile ended at 20.1%
SLVT in run 55 and at 23 to 26% in runs 64 to 67, with the correction sum at +12 to +14 ps and the
full state at +19 to +33 ps.

Chain ports. Patch ``study/port_budget.patch`` gives every tile output 165 ps instead of 150 ps
before its pin, and takes the 25 ps uncertainty out of the chain input's budget, which becomes
170 ps instead of 180 ps, because the hop is one path that flat timing checks with the
uncertainty once. The spine inputs' delays grow by 15 ps with it. Alone (run 63) it left the
tile at -0.9 ps with 40.2% SLVT. With the retimed adders the output groups ended between -0.3
and +11.5 ps and the chain's multiply-add between +0.2 and +7.9 ps (runs 62 and 64 to 67), one
or the other the tile's worst group. The tile uses the time that the budget gives it, so the
hop into lane 4 in flat timing fell from +41.2 ps (run 54) to +37.5, +26.8 and +12.7 ps (runs
62, 64 and 65), and the flat check must hold it.

Outline. The 800-ps netlists are larger, and at the specification's starting utilizations the
tile grows to 132 rows and both dies exceed their outline goals. Run 65 starts the tile of run
64 at 62% so that its die keeps the release's 130 rows. Its global-route slack was +0.2, +5.4
and +4.4 ps with the placer's seeds 1, 2 and 3 (runs 65 to 67), a spread of about 5 ps.

Vt mix. The cap alone closes nothing. Runs 56 and 58 show that the chain stage and the two
adders need SLVT on nearly every cell of their worst paths. After the retiming the chain stage
still has every cell of its worst path in SLVT (16 of 16 in run 65), and the rest of the tile
needs little, so the share stays at 23 to 29%. More SLVT cannot speed the chain stage further.

Pipelining the hop would add a cycle on each of the eight chain positions and deepen the skew and
partial-sum lines. The specification does not fix that latency, but the plan calls it an
architecture change, and flat timing holds the hop at 800 ps in every run, so it was not tried.
The top needs no change at 800 ps. Below about 740 ps it would need the block state's
look-ahead products started one cycle earlier from the delay registers before them, the
recurrence's product split across ``state[2]`` and ``decayed`` in the same way, and the LMS
unit's word update split, none of which adds latency. These were not tried.

.. list-table:: Tile at 800 ps, global route, before and after
   :header-rows: 1

   * - Figure
     - Run 54, base
     - Run 55, retimed
     - Run 64, lean and budgets
     - Run 65, as 64 at 62%
   * - Setup WNS (worst group)
     - -1.6 ps (chain out)
     - +0.5 ps (chain in)
     - -0.3 ps (lane output)
     - +0.2 ps (chain in)
   * - Chain in, correction sum, full state
     - -0.3, +6.3, +10.0 ps
     - +0.5, +12.9, +27.9 ps
     - +7.7, +14.1, +22.0 ps
     - +0.2, +12.2, +19.0 ps
   * - SLVT share
     - 42.2%
     - 20.1%
     - 25.8%
     - 24.6%
   * - Flops (synthesis)
     - 2,092
     - 2,354
     - 2,234
     - 2,234
   * - Cells, cell area
     - 12,642, 2,013 um²
     - 12,561, 2,082 um²
     - 12,431, 2,034 um²
     - 12,234, 2,018 um²
   * - Die, against the goal of 3,170 um²
     - 89.86 x 35.64 um, 3,203 um²
     - 90.72 x 36.72 um, 3,331 um²
     - 90.72 x 35.64 um, 3,233 um²
     - 89.42 x 35.10 um, 3,139 um²
   * - Top die, against the goal of 70,089 um²
     - 393.98 x 179.55 um, 70,740 um²
     - 397.44 x 183.06 um, 72,755 um²
     - 397.44 x 179.01 um, 71,146 um²
     - 392.26 x 177.66 um, 69,688 um²
   * - Sequential and clock power, TT, default activity
     - 7.71 mW
     - 9.19 mW
     - 8.30 mW
     - 8.40 mW
   * - Flat setup, SS
     - +6.5 ps
     - +13.0 ps
     - +13.3 ps
     - +12.4 ps

The power figures come from the timer's default activity on the global routes, and serve only to
compare the runs. The combinational part of that estimate (52.6 mW for run 54 against 35.7 mW for
run 65) follows the default activity through the multiplier trees and is no measure of the
workload's. The added flops are the lasting cost, 142 a tile with the lean retiming and 1,136
for the eight tiles. At the plan's 1.5 uW a flop on the workload at 1.125 GHz they draw about
0.2 mW a tile against the tile's 2.99 mW, about 1.7 mW for the block, and more at 1.25 GHz. The
higher clock raises every dynamic figure by the ratio of the frequencies as well.

Outline goals. The tile's starting utilization of 60% and its die area goal cannot both hold at
800 ps. At 60% the tile of run 54 is 1% over its goal and the top, whose rows and spine follow
from the tile, 0.9% over its own. With the tile started at 62% (run 65) both dies are within
their goals, the top's aspect ratio is 2.21, its channels stay at 6.05 um and the placed check
passes at both levels. The top kept its starting utilization of 52% in every run.

Recommendation
--------------

At 800 ps the top closes as it is, at the release's margin, and the tile needs three changes:
the lean retiming of its two adders (142 flops, no added latency), the port budgets with the
uncertainty counted once over the hop, and a starting utilization of 62% so that both outlines
stay within their goals. Runs 65 to 67 then reached +0.2 to +5.4 ps at global route in the tile,
against the release's +7.5 ps, with 24 to 26% SLVT, and +20.5 ps at the top and +12.4 ps in flat
timing (run 65). The cost is 142 flops a tile (7% more), 5 um² more cell area than run 54 and
72 um² more than the release's tile, and roughly 0.2 mW a tile on the workload.

The fastest grades reached at global route are about 725 ps for the top's own logic with the RTL
as it is (runs 70 and 72), and about 780 ps for the changed tile (+1.2 ps at 780 ps in run 69,
-9.7 ps at 760 ps in run 71). The tile's chain stage sets the block's grade, since it is the
changed tile's worst group at every period tried (runs 65 to 69 and 71) with all its cells in
SLVT.

The grade that a release could sign off is 800 ps with the three changes, at a margin near 2% at
sign-off rather than release 1.2's 2.5 to 2.8%, since the tile's global-route slack stays a few
picoseconds under the release's. At 820 ps the changed tile reached +6.7 ps (run 68), close to
the release's +7.5 ps, so 820 ps is the grade for release 1.2's margin. A release at either grade
needs the adders' register stages and the tile's budgets reviewed as architecture changes, the
tile's starting utilization agreed, and the top's floorplan script made to hold the upper tile
row inside the core for a tile of any row count.

Not run
-------

No run went past global route. There was no detailed routing, extraction, hold ECO or sign-off,
and no layout of the top with the tiles' routed views. The tile views came from global routes,
so the top's figures and the flat timing rest on estimated wires. The SRAM paths rest on the
generated views and are estimates. Flat hold at SS read -4.7 ps in run 55, -1.8 ps in run 62
and -0.5 ps in run 64, in runs 62 and 64 on inputs of the top (a sample input and the
observation valid). Flat timing counts the mean clock arrival over every register of the chip,
the tiles' included, where the top's own timing counts its own registers, so those inputs' hold
budgets differ between the two. This was not traced further. Power comes from the timer's
default activity, not the workload. The patched RTL passed the bench but had no equivalence
proof, mutants, scan or four-state simulation. Each setting had one run except run 65, and runs
65 to 67 show a spread of about 5 ps between seeds. Run 54's tile was laid out twice, with the
same figures. The top's slack at 800 ps moved between +11.8 and +20.5 ps with the tiles' views
(runs 54, 55, 62, 64 and 65).

Eight runs were made while the Makefile's don't-use list and the placed check's list of cell LEFs
had lost their wildcards, so that the weak cells were free and the placed check read no cells.
They were discarded, and runs 64 to 72 were made with the release's list given on make's command
line. No figure above comes from the discarded runs.
