Release 2.0 closure
===================

The outline goals of the speed grade's RTL freeze are locked (tile at most 3,234 um², top at most
71,146 um²), and both floorplans now take that outline as given figures: a tile core of 1,640
sites by 124 rows and a spine of 103.41 um. Runs 90 to 94 closed the grade under the release bars
with the RTL unchanged since ``36700a4``. The thinnest figure of the first pass, hold at the top's
sample inputs, was repaired where its loss arises, on the routed and extracted database in the
flow's ECO stage, and the global-route hold margins came down to what register and macro paths
lose. Every run used the Makefile's thread counts (4 for the tile, 8 for the top) in one build
folder.

Sign-off of run 83's tile under the release bars, before any change, passed as it stood
(``SIGNOFF PASS oic_tile: 28 passed``), so the release bars added no failing check at the tile.

Hold at the inputs
------------------

The top's port buffers stand near the registers they feed, not at their pins: ``input940``, the
buffer of ``smp_code[127]``, is 72 um west and 40 um north of its pin on the south edge, with
112 um of wire between them on the external driver. The global routes' estimate gave that wire
20.5 ps at FF where the extraction gives 7.6 ps, and the slower slope into the buffer added 5 ps
more, so the repair at global route saw +29.3 ps where the routed layout has +13.2 ps in the
flow's own timing. No margin at global route reached those ends.

The flow's timing of the routed top also differed from sign-off's by up to 5.2 ps on inputs,
because its constraints were written when the tree was built and keep that stage's reference
register for the port budgets. Read again on the extracted wires, as sign-off reads them, the
constraints took the largest difference on inputs to 2.9 ps; on register and macro paths it stayed
6.15 ps (an SRAM's write address).

The ECO stage now reads the constraints again after the parasitics and pads every hold end under
a margin of its own, failing or not, with the place-and-route tool's option that leaves ends above
the margin alone. The margins at global route come from the first pass's losses on register and
macro paths, 4 ps at the tile (3.2 ps, rounded up) and 10 ps at the top, where they were 10 and
20 ps. The ECO's margins are 3 ps at the tile and, after run 92, 10 ps at the top.

Runs
----

Run 90 is the tile with the new margins (placer seed 1). It passed sign-off under the release
bars with setup +13.8 ps and hold +5.7 ps, and its ECO stage found nothing to repair. Its setup
was 1.1 ps under the first pass's +14.9 ps on the same chain-stage path.

Run 91 is the top with the new margins. Its ECO stage padded 77 hold ends (41 failing at FF, the worst
20 of them sample and pass-through inputs, such as ``u_pass_through.first_data[110]`` at -6.9 ps) with 81 cells
and then stopped, because the router left two violations::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_lane0
        bbox = (8.1600, 37.6560) - (8.2080, 37.8000) on Layer M6

The flow's own detailed route had left the same two, and so had run 89's clean build, whose
layout equals run 88's; run 87 had the same grid and tile rows. The run table gave 0 for them,
because the ECO stage had passed those databases on unchanged and never routed them, and sign-off's
checks on the merged GDS passed. An M6 strap of the top's grid runs at y = 37.8 um, the lower
tiles' upper edge, and its pieces in the die margins stopped 48 nm short of the tiles' abstracts,
where the rule asks 72 nm. The tiles' macro grid now has a halo of 0.5 um.

Run 92 is the top with the halo. The router left no violation, the ECO padded 13 ends with 8
cells, and sign-off passed every check but the record, whose cell area had fallen 3.2% with the
buffers taken out: setup +19.3 ps, hold +5.3 ps. The inputs were still the thinnest class, because
the ECO's 7 ps margin on inputs was below the 10 ps that every other path had at global route.

Run 93 is the tile placed with the global placer's second seed, which in the first pass left the
chain stage the most slack (+11.0 ps routed, against +8.4 ps for seeds 1 and 3). Run 94 is the top
on it with the ECO's margin at 10 ps. Its ECO padded 20 ends with 16 cells, and sign-off recorded
both levels' figures (``--record``)::

    SIGNOFF PASS oic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off, first pass against closure
   :header-rows: 1

   * - Figure
     - Tile, run 83
     - Tile, run 93
     - Top, run 88
     - Top, run 94
   * - Setup at SS, hold at FF
     - +14.9 ps, +8.8 ps
     - +15.0 ps, +5.8 ps
     - +18.8 ps, +5.7 ps
     - +26.9 ps, +7.6 ps
   * - Hold buffers (tree, global route, ECO)
     - 561, 273, 0
     - 546, 186, 0
     - 90, 8,002, 0
     - 170, 5,751, 16
   * - Their area and power at TT
     - 70.1 um², 0.089 mW
     - 60.3 um², 0.077 mW
     - 681.9 um², 1.40 mW
     - 500.0 um², 1.12 mW
   * - Routed cells, SLVT
     - 12,222, 25.9%
     - 12,177, 24.9%
     - 42,582, 7.3%
     - 40,409, 6.9%
   * - Clock tree buffers, power
     - 162, 0.81 mW
     - 237, 1.13 mW
     - 489, 3.89 mW
     - 553, 3.74 mW
   * - Power on the workload at TT
     - 3.49 mW
     - 3.81 mW
     - 137.3 mW, own cells 16.70 mW
     - 139.5 mW, own cells 16.33 mW

The top's 2,173 fewer cells and 0.28 mW less in hold buffers are the margin taken from 20 to
10 ps. The tile's second seed costs 75 clock buffers and 0.32 mW a tile (2.5 mW over the block),
which the tree builder took to hold 20 ps of skew on that placement. Power has no target, and the
seed was kept for the setup that the grade asks not to lose.

Hold by class
-------------

``make hold-classes`` takes each hold end at FF from sign-off's timing tables and from flat timing
of the block, and sorts it by its path: from an input port, into a scan input (a chain link), to or
from a macro (an SRAM, or at the top a tile copy), and between registers.

.. list-table:: Worst hold at FF by class, ps
   :header-rows: 1

   * - Class
     - Tile, run 83
     - Tile, run 93
     - Top, run 88
     - Top, run 92
     - Top, run 94
     - Flat, runs 83 and 88
     - Flat, runs 93 and 94
   * - Inputs
     - +9.1
     - +8.6
     - +5.7
     - +5.3
     - +9.1
     - +4.6
     - +10.1
   * - Registers
     - +20.3
     - +22.7
     - +13.2
     - +11.9
     - +13.3
     - +13.6
     - +13.3
   * - Macros
     - \-
     - \-
     - +12.4
     - +7.6
     - +7.6
     - +11.9
     - +11.4
   * - Scan links
     - +8.8
     - +5.8
     - +7.6
     - +9.4
     - +9.6
     - +6.9
     - +6.1

The inputs are no longer the thinnest class at either level or in flat timing. The thinnest ends
are now an SRAM's write data at the top (``u_coef_store.g_copy[3].data[35]`` to
``u_coef_lane7.u_macro/wdata_in[35]``, +7.6 ps) and scan links inside the tile (+5.8 ps alone,
+6.1 ps in flat timing).

``make check-hold-margin`` on runs 93 and 94 measured again what each repair's timing loses to
sign-off:

.. list-table:: Largest loss of hold slack at FF, ends within 20 ps of the margin
   :header-rows: 1

   * - From, to
     - Tile
     - Top
   * - Global route to sign-off, register and macro paths
     - 4.65 ps
     - 17.45 ps (``u_capture_obs.u_macro/wd_in[18]``)
   * - The level alone to flat timing
     - 0.02 ps
     - 0.20 ps
   * - ECO stage to sign-off, inputs
     - 3.51 ps
     - 5.62 ps
   * - ECO stage to sign-off, register and macro paths
     - 2.39 ps
     - 6.38 ps

By the first pass's rule the global-route margins would be 5 and 18 ps. The ends behind those
losses ended at +5.8 ps and above at sign-off, because the ECO stage times the extracted wires and
pads what the estimate missed, so the margins stay at 4 and 10 ps. The tile's ECO margin, 3 ps, is
under the 3.51 ps now measured on its inputs, but no tile input came within 8.6 ps of zero.

The first reading of the flat comparison took the flat timing table of runs 83 and 88, since the
table was a file of its own that the layouts' newer netlists and parasitics did not remake, and
gave losses of 11 to 14 ps that the block does not have. The rule now remakes it whenever the
netlists or parasitics are newer.

Flat timing and the project's checks
------------------------------------

Flat timing of the top with eight copies of the tile (runs 93 and 94, both netlists and extracted
parasitics) passed in both modes:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup
     - Hold
     - Into lane 4 from the hop register, setup
   * - SS, func
     - +15.7 ps
     - +15.7 ps
     - +53.7 ps
   * - SS, shift
     - +6,031.6 ps
     - +15.7 ps
     - \-
   * - FF, func
     - +196.1 ps
     - +6.1 ps
     - \-
   * - FF, shift
     - +6,382.8 ps
     - +6.1 ps
     - \-

The scan shift through 4 and 48 chains, the four-state reset at RTL, synthesized and routed
netlists, the summed drop (VDD 0.920%, VSS 0.904% against 2%), the SLVT share (24.9% in the
tile, 6.9% at the top, 19.5% over the chip), the clock report (tile clock pins 12.4 ps apart at SS,
lane port registers at most 19.6 ps from the copy's mean), the floorplan and scan check on the
placed and routed layouts, the hand-off views with their read-back and pin order, and both
equivalence proofs (EQUIVALENT) passed on runs 93 and 94.

The testbench and the mutants
-----------------------------

``tb/patches/coef_read_versions.patch`` changes the bench's check of the register reads during the
held update: the versions of the word standing at the read's request are kept and accepted too.
It is not applied, since the bench stays locked through release 2.0. ``make test-bench-patch``
applies it to copies and builds four benches (about 4 minutes):

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Runs
     - 800 ps
     - 888.9 ps
   * - Locked, frozen RTL
     - held update, seeds 2, 11, 17, 21, 26, 29, 35, 39
     - 8 fail on the read check
     - 8 pass
   * - Patched, frozen RTL
     - the same 8 seeds
     - 8 pass
     - 8 pass
   * - Patched, frozen RTL
     - both update runs, seeds 1 to 8
     - 16 pass
     - 16 pass
   * - Patched, read data with bit 0 flipped
     - held update, the 8 seeds
     - 8 fail, 6 of 6 reads
     - not run
   * - Patched, read from a copy that holds the words from before the update
     - held update, the 8 seeds
     - 8 fail, 6 of 6 reads
     - not run

The patched check still accepts any version present when the data returns, as the locked one did,
so a read that returned a word replaced between the request and the grant would pass.

Tile mutants 4 and 104 (``skew[3]`` in ``fill > skew``, ``address_live`` in the full state's pole
power load) now have checks in ``tests/test_mutant_proofs.py``. With the tile's pole inputs held
through a lane reset of eight cycles and no switch block, the RTL keeps ``chain_out_ps`` at zero
and ``lane_out_corr`` at 0x80 over 48 and 70 half-cycle steps of a bounded check, and each mutated
copy fails it (a stale switch bit in a delay line loads the pole copy early). The checks take 40
and 74 s on the RTL and 14 and 37 s on the mutants. The top clears both pole sets with the core
reset, so its bench cannot see these mutants, and sign-off still lists them as survivors.

Release 2.0
-----------

Run 95 is release 2.0: one ``make signoff SIGNOFF_FLAGS=--release`` of a fresh clone of commit
``601eadd`` with an empty build folder, 48 min 54 s. It rebuilt both layouts byte for byte equal
to runs 93 and 94 (routed DEF and netlist of each level), and exited 0::

    SIGNOFF PASS oic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure with runs 93 and 94, the goals check held both dies to the
locked outline, and the mutants counted the locked bench alone: 28 of 30 and 18 of 20 at the tile,
29 of 30 and 19 of 20 at the top. The scan shift, the four-state reset at three stages, flat timing
in both modes at SS and FF, the summed drop, the SLVT share, the clock report, the floorplan and
scan check on the placed and routed layouts and both equivalence proofs (EQUIVALENT) passed in the
same run. Excerpts are in ``runs/signoff/``.

Open
----

- The top's thinnest hold ends are an SRAM's write data, +7.6 ps, where the global route lost
  up to 17.45 ps against the 10 ps margin.
- The tile's ECO margin, 3 ps, lies under the 3.51 ps that its inputs now lose from the ECO's
  timing to sign-off's.
- The ECO stage does not repair setup ends inside the margin. A trial on run 90's tile with that
  repair moved the worst flow figure from +6.8 to +6.7 ps, and it was taken out.
