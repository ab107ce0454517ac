Release 2.0 first full pass
===========================

Release 2.0 implements the block again with ``clk_core`` at 800 ps. Runs 83 to 88 took both
levels from the new RTL through synthesis, placement, clock trees, routing, the ECO stage and GDS,
and ran the sign-off command in both modes, flat timing, the project's checks and the equivalence
proofs on the result. Run 88 is the top again with the hold margin that runs 83 and 87 measured,
and its layouts are the pass's result: SIGNOFF PASS at both levels, without the release bars. The RTL holds the limit monitor as part of the top and the tile's retimed
adders. The constraints hold the tile's new port budgets, and the tile repairs hold with the
derived 10 ps margin. Every run used the Makefile's thread counts (4 for the tile, 8 for the top)
in one build folder. Runs 84 and 85 are the tile with the global placer's seeds 2 and 3
(``make tile-seeds``), from the same netlist and settings.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Worst slack in synthesis
   * - Tile
     - 9,857
     - 2,234
     - 48
     - 14.6%
     - -12.1 ps
   * - Top's own logic
     - 29,562
     - 7,162
     - 68
     - 12.7%
     - -52.0 ps

The tile has 20 cells and 142 flops more than release 1.2.1's 9,837 and 2,092, which the retimed
adders account for. The top has 497 cells more than release 1.2.1's 29,065, and 32 flops more,
the limit monitor's. Both are near the plan's corrected sizes of about 10,000 and 30,000
cells, and far below the specification's estimates of 22,000 and 17,000.

Tile at 800 ps
--------------

Started at 60%, the tile's core is 88.56 x 33.48 um and its die 90.72 x 35.64 um, two rows taller
than release 1.2.1's. Placement, the clock tree and global route passed without overflow, and the
router left no violation in any of the three runs. The chain stage, the group that sets the
grade, met timing in every routed run:

.. list-table:: Tile, setup at SS by path group, global route and routed (flow's extraction)
   :header-rows: 1

   * - Group
     - Run 83, seed 1
     - Run 84, seed 2
     - Run 85, seed 3
   * - Worst of the tile, global route
     - -0.5 ps
     - +2.5 ps
     - -1.7 ps
   * - Worst of the tile, routed
     - +6.4 ps
     - +9.1 ps
     - +4.0 ps
   * - Chain in, multiply-add, global route and routed
     - -0.5, +8.4 ps
     - +6.7, +11.0 ps
     - -1.7, +8.4 ps
   * - Other lane outputs, routed
     - +6.4 ps
     - +9.3 ps
     - +4.0 ps
   * - Chain out, routed
     - +10.2 ps
     - +9.1 ps
     - +9.4 ps
   * - Correction sum (edge 21), routed
     - +13.8 ps
     - +12.0 ps
     - +10.0 ps
   * - Full state (edge 19), routed
     - +21.3 ps
     - +24.2 ps
     - +23.6 ps
   * - Cells, SLVT, cell area
     - 12,222, 25.9%, 2,014 um²
     - 12,358, 24.5%, 2,034 um²
     - 12,242, 25.6%, 2,021 um²

The chain stage's worst path has 17 cells, every one SLVT, in 532 ps of cell delay and 12 ps of
wire, from ``chain_in_ps[54]`` to ``u_chain.chain_out_ps[58]``. Routing and extraction gained 4 to
10 ps over global route on it, and no seed left it under +8 ps. The hop split is not needed.

Sign-off of run 83 measured the tile at +14.9 ps of setup (SS) and +8.8 ps of hold (FF), with
25.9% SLVT and 0 router and DRC violations. Every check passed except ``record``, whose figures
are release 1.2.1's until they are recorded again:

::

    PASS  slack        30 of 30 items passed, 133 s
    PASS  clocks       10 of 10 items passed, 421 s
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  mutants      2 of 2 items passed, 1103 s
    FAIL  record       10 of 18 items passed, 0 s
            fail period_ns: 0.8, recorded as 0.8889 (within 0.0178)
            fail power_mw: 3.4878, recorded as 2.9891 (within 0.0598)
            fail timed_endpoints: 11488, recorded as 10804 (within 216)
    SIGNOFF FAIL oic_tile (not signed off): 26 passed; failed: record

Top at 800 ps
-------------

The first top run (run 86) stopped at the placed check, as the speed-grade study had::

    oic_top: FAIL u_lane4 at (8.208, 141.216) to (98.928, 176.856) is outside the core (2.160, 2.160) to (395.280, 176.850)
    oic_top: macros: 19 checked, illegal (4 failed)

The floorplan script put each tile at the location that brings its chain pins onto the top's M4
tracks, but computed that offset from the pin's height inside the tile alone. The lower row
starts 45 tracks above the die's origin and was always right. The upper row starts at the core's
top less a tile's height, which lies on the 48 nm track grid only when the rows below it are a
multiple of eight, and the macro placement command then snapped each upper tile up onto a track,
past the core. The script now computes the offset from the pin's location in the top and places
the tiles exactly there, moving the lower row up and the upper row down onto the next track. The
floorplan test (``make test-floorplan-rows``) runs the top's floorplan with tiles 0, 1, 2, 3 and 5
rows taller, and the old script failed with 2 and 3 rows added and with this tile.

Run 87 then took the top to GDS. Its die is 397.44 x 179.01 um, 2.22:1, with a spine of
103.41 um and channels of 6.05 um. The top's own logic met 800 ps as it does at 888.9 ps, at
global route and routed:

.. list-table:: Top, setup at SS by path group (tiles as their views of run 83)
   :header-rows: 1

   * - Group
     - Global route
     - Routed
   * - Block state recurrence
     - +13.1 ps
     - +13.4 ps
   * - LMS unit
     - +13.6 ps
     - +14.7 ps
   * - Block state, look-ahead and broadcast
     - +14.8 ps
     - +18.3 ps
   * - Chain, tile to tile and through the hop
     - +51.7 ps
     - +64.2 ps
   * - Limit monitor
     - +78.2 ps
     - +83.0 ps
   * - Pass-through in and out (440 ps)
     - +83.3, +84.3 ps
     - +83.9, +88.9 ps
   * - Observation in (400 ps)
     - +96.9 ps
     - +95.3 ps

Hold was repaired once at global route with 4,888 buffers, and the routed flow read +4.2 ps. The
tile clock pins were 10.1 ps apart at SS and 10.8 ps at FF, and the spine registers at the lane
ports within 19.6 ps of the tiles' registers at SS.

Sign-off of run 87 measured +17.4 ps of setup and +3.8 ps of hold (FF). Every check passed
except ``record``, for the same reason as the tile, and ``levels``, which follows the tile's
report:

::

    PASS  slack        36 of 36 items passed, 175 s
    PASS  drc          3 of 3 items passed, 1964 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail oic_tile: build/signoff/oic_tile/report.json says FAIL
    FAIL  record       14 of 19 items passed, 0 s
    SIGNOFF FAIL oic_top (not signed off): 28 passed; failed: levels, record

Flat timing and the project's checks
------------------------------------

At placement, with ideal clocks and the placement's wire estimates, flat timing of runs 83 and 87
(``make check-flat-timing CHECK_STAGE=placed``) read -19.9 ps of setup at SS, on the block
state's look-ahead product (``partial[1]`` to ``term8`` of branch 2), and -0.1 ps of hold at FF.
Both lie within the 40 ps, 5% of the period, that the pass allowed before the clock trees and
routing, and no RTL change was needed. Routed, flat timing of the top with eight copies of the
tile, both levels' netlists and extracted parasitics, passed in both modes:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
     - Hop from lane 3 to lane 4, setup into lane 4
   * - SS, func
     - +13.6 ps
     - +12.3 ps
     - +58.7 ps
   * - SS, shift
     - +6,065.8 ps
     - +12.3 ps
     - \-
   * - FF, func
     - +204.1 ps
     - +2.5 ps
     - \-
   * - FF, shift
     - +6,409.3 ps
     - +2.5 ps
     - \-

The worst hold at FF is on the sample inputs (``smp_code[116]`` to ``u_ingress.input_code[7][4]``,
+2.5 ps), whose input delay counts from the mean clock arrival over every register of the chip,
where the top's sign-off counts it over the top's own registers (+3.8 ps). Both pass, as finding G5
asks, but with little margin.

The project's checks passed on the layouts of runs 83 and 87: scan shift through the tile's 4
chains and the top's 48 (687 shift cycles), the four-state reset simulation on the RTL, the
synthesized and the routed netlists, the clock report (copies' clock pins 10.1 ps apart, lane
port registers at most 18.9 ps from the copy's mean at SS and 13.2 ps at FF), the summed drop
(VDD 0.923%, VSS 0.906% against 2%), the SLVT share (25.9% in the tile, 8.0% at the top), the
floorplan and scan check on the placed and routed layouts (bit-slice registers 0.00 um from their
sites, tile chains of 558 and 559 flops, top chains of 87 to 472 flops), and the pin order
against the interface document once its table took release 2.0's centres. Both routed netlists
were proved equal to the RTL.

Power and cells
---------------

On the workload at TT and 1.25 GHz, a tile draws 3.49 mW (2.99 mW in release 1.2.1 at
1.125 GHz), of which 1.49 mW is sequential and 0.85 mW clock. The top draws 136.9 mW with its
tiles and SRAMs, 16.27 mW of it in its own standard cells (15.06 mW in release 1.2.1). The rise
is the clock's 11% and the tile's 142 new flops.

.. list-table:: Top, cells by class (``make cell-classes``)
   :header-rows: 1

   * - Class
     - Cells
     - Power at TT
   * - Synthesized logic
     - 28,926
     - 9.66 mW
   * - Port buffers
     - 790
     - 0.78 mW
   * - Timing-driven placement buffers
     - 2,763
     - 0.81 mW
   * - Clock tree
     - 489
     - 3.89 mW
   * - Hold repair at global route
     - 4,888
     - 0.90 mW
   * - Setup repair after the tree
     - 924
     - 0.16 mW

The top keeps 790 port buffers, against 801 in release 1.1 and 555 in release 1.0. Record *Port
buffers of the top and hold margin of the tile in release 1.1* traced the difference to the
repeaters against switching neighbours, which replaced 269 port buffers in release 1.0 by chains
of repeaters that ended in a BUFx12f at the same ports (5,188 buffers at global route). Sign-off's
electrical check asks for a buffer or pad at every digital port, so each of the 827 ports keeps a
driver either way, and release 1.0's lower count came with several thousand more buffers. No
port buffering setting lowers the count without turning the repeaters on again, so it stays.

Hold margins and run 88
-----------------------

``make check-hold-margin`` timed every endpoint's hold at FF as each level's last repair saw it,
at global route, and as sign-off times the routed layout, and the tile's endpoints alone and in
flat timing. Over the endpoints that the repair left within 20 ps of its margin, the tile lost at
most 8.75 ps and the top 19.05 ps, and flat timing added 0.01 ps and nothing. Both largest losses
are on input paths: the global routes' estimate read the wire from the pin to the port buffer
about 10 ps (tile) and 20 ps (top) slower than the extraction, so the repair saw more slack there
than sign-off did (``smp_code[116]`` to ``u_ingress.input_code[7][4]``, +22.8 ps at global route,
+3.8 ps at sign-off). On paths from registers and macros the losses were 3.2 and 10.0 ps. By the
rule of record *Port buffers of the top and hold margin of the tile in release 1.1*, the tile's
margin is 9 ps, within the 10 ps that it has, and the top's is 20 ps instead of 3 ps.

Run 88 took the top from its floorplan again with the margin at 20 ps. The tile was rebuilt by the
same make call, since a comment of its settings changed, and its routed DEF and netlist equal run
83's byte for byte. At global route the hold repair inserted 8,002 buffers instead of 4,888, the
top grew from 39,468 to 42,582 cells and from 5,780 to 6,061 um², and setup stayed at +13.1 ps.

.. list-table:: Top, runs 87 and 88
   :header-rows: 1

   * - Figure
     - Run 87, margin 3 ps
     - Run 88, margin 20 ps
   * - Sign-off setup at SS, hold at FF
     - +17.4 ps, +3.8 ps
     - +18.8 ps, +5.7 ps
   * - Flat hold at FF, setup and hold at SS
     - +2.5 ps; +13.6 ps, +12.3 ps
     - +4.6 ps; +14.5 ps, +13.7 ps
   * - Hold repair at global route
     - 4,888 cells, 394 um², 0.90 mW
     - 8,002 cells, 674 um², 1.37 mW
   * - Routed cells, cell area
     - 39,468, 5,780 um²
     - 42,582, 6,061 um²
   * - Top's own power on the workload at TT
     - 16.27 mW
     - 16.70 mW
   * - Utilization, routed with macros
     - 53.5%
     - 53.9%

The margin bought 1.9 ps of hold at sign-off and 2.1 ps in flat timing for 3,114 buffers and
0.43 mW, because most endpoints near zero at sign-off were not near the margin at global route.
The same measurement on run 88 reads a largest loss of 20.94 ps, again on a sample input
(``u_ingress.input_code[7][15]``, +26.7 ps at global route and +5.7 ps at sign-off), and would
ask for 22 ps. That endpoint stood above the margin at global route and was never repaired, so a
larger margin does not reach the loss. It comes from the global routes' estimate of the inputs'
wires, and closure has to correct that estimate or repair those inputs on the routed database.
The margin stays at 20 ps for this pass.

Sign-off of runs 83 and 88 with the figures recorded again (``--record``) passed at both levels::

    SIGNOFF PASS oic_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS oic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutants now include the held update with seed 3 and caught 30 of 30 and 19 of 20. The
project's checks and both equivalence proofs passed on run 88 as on run 87: scan shift through 48
chains, the four-state reset simulation at all three stages, flat timing in both modes at SS and
FF (the hop into lane 4 +58.8 ps), the clock report (tile clock pins 10.1 ps apart at SS and
10.9 ps at FF, lane port registers at most 21.2 and 13.3 ps from the copy's mean), the summed drop
(VDD 0.924%, VSS 0.907%), the SLVT share (25.9% tile, 7.3% top, 20.2% over the chip) and the
floorplan and scan check (53.9% of the top's core routed, channels 6.05 um). The sign-off reports
are in ``runs/signoff/``.

A clean build
-------------

Run 89 was one ``make signoff`` from a fresh clone of commit ``e18ac61`` beside the locked files,
into an empty build folder with the Makefile's thread counts. It took 55 minutes and rebuilt both
levels from synthesis to GDS. Its routed DEF and netlist of both levels equal those of runs 83 and
88 byte for byte, and sign-off compared its figures with the recorded ones::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS oic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS oic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks (scan shift, four-state reset, flat timing at SS and FF in both modes, the
summed drop, the SLVT share, the clock report, and the floorplan and scan check on the placed and
routed layouts) and the equivalence proofs of both routed netlists passed in the same run. Later
commits change documents only.

Outline at RTL freeze
---------------------

The RTL of this pass is frozen (README, Status). The outline that the starting utilizations give
is the one of runs 83 and 87:

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Die
     - 90.72 x 35.64 um
     - 397.44 x 179.01 um
   * - Die area
     - 3,233.3 um²
     - 71,146 um²
   * - Core
     - 88.56 x 33.48 um, 60%
     - 393.12 x 174.65 um, 52%
   * - Aspect ratio
     - 2.55:1
     - 2.22:1
   * - Channels, spine
     - \-
     - 6.05 um, 103.41 um

Both dies are 2.0% and 1.5% larger than release 1.2.1's 3,169.1 and 70,088.5 um².

Function
--------

The locked bench passed at 800 ps in every run that sign-off makes. Coverage reached 100% of the
tile's lines and branches and 99.0% and 97.9% of the top's. Mutants: the tile caught 28 of 30 and
18 of 20 in control logic, the top 29 of 30 and 19 of 20. The tile's survivors are those of
release 1.2.1, and their proofs still hold on the retimed RTL. The top's survivor, a stuck bit of
the block state's snapshot (``snap_partial[118]``), is caught by the held update with seed 3,
which now runs beside the locked bench; the top's 29 of 30 comes from run 87, before it was added.
The limit monitor's rule proofs run on the top's RTL in CI, 28 tests, each rule also failing on a
copy with it reversed.

A probe beyond sign-off's runs found the locked bench failing on the unchanged design when its
held update runs with seed 2 at 800 ps::

    BENCH FAIL cycle 12824: COEF_LO 61 during the update: ff7ff269

The same run passes at 888.9 ps. At 800 ps 8 of 40 seeds fail, and none of seeds 1 to 12 with
the register clock at 3.98 or 4.02 ns. On an instrumented copy of the bench and RTL, outside the repository, every
register read of the master copy in these runs (70 each) returned the word that the master copy
held in the cycle its read was granted, one cycle before the data came back, as the interface
document states (Requests that meet). ``ff7ff269`` is the low half of the update's write 538 to
word 61, which the master copy held when the read was granted at edge 12789. The update wrote the
next version at edge 12790, lane 0 read that version at edge 12792, and the bench's coefficient
model then retired the older one, 27 cycles before it checked the read against the versions
left. The model therefore omits a version that stood when the read was requested and was
retired while the read was in flight. Keeping the versions that stand at the request, and
accepting a match in either list, makes the eight failing seeds pass, keeps seeds 1 to 8 of both
update runs passing at both periods, and still fails a design whose read data is altered. The bench is locked, so that change waits for its next lock and the seed stays
out of the runs.

Not run or open
---------------

The bench's model omits a read version in the held update at 800 ps, as above, and no sign-off run
uses the seeds that show it.
Sign-off ran without the release bars. The SRAM paths, power and drop rest on the generated slow
and fast views and are estimates. Flat hold at FF (+4.6 ps) and the top's sign-off hold (+5.7 ps)
remain the thinnest figures, on the sample inputs. The hold margins were measured at FF in
functional mode only, on one layout of each level.
