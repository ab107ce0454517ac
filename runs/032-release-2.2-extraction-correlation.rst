Release 2.2 extraction correlation
==================================

Release 2.2 is release 2.1 with the flow's extraction correlated with sign-off's, hold margins
derived from the residual that is left, spare clusters kept half a pitch apart, and the hand-off
parasitics taken from the signed-off extraction. The RTL is unchanged since ``36700a4``, and the
outline, pins, pin order and port budgets are release 2.1's. Every run used the Makefile's thread
counts (4 for the tile, 8 for the top).

The two extractions
-------------------

Run 102 compared the router's final SPEF of release 2.1's layouts (runs 97 and 98) with sign-off's,
net by net, with ``scripts/compare_spef.py``:

.. list-table::
   :header-rows: 1

   * - Release 2.1, final layout
     - Total
     - Ground
     - Coupling
     - Resistance
     - Via elements of 17.2 / 11.8 / 8.2 ohm
   * - Tile, router
     - 12.16 pF
     - 10.07 pF
     - 2.08 pF
     - 3.597 Mohm
     - 1,882 / 0 / 0
   * - Tile, sign-off
     - 10.90 pF
     - 6.28 pF
     - 4.62 pF
     - 3.672 Mohm
     - 19,458 / 488 / 0
   * - Top, router
     - 97.09 pF
     - 66.74 pF
     - 30.35 pF
     - 18.181 Mohm
     - 6,961 / 0 / 0
   * - Top, sign-off
     - 90.19 pF
     - 49.21 pF
     - 40.98 pF
     - 18.432 Mohm
     - 66,338 / 5,069 / 1,796

The median net reads 15.8% (tile) and 14.9% (top) more capacitance in the router's file, clock
nets 12.6% and 16.3%. Both files count a coupling in both nets of the pair and keep total equal to
ground plus coupling on every net. The difference has two parts:

- The router keeps a coupling only where a pair of nets couples by 0.1 fF or more and moves the
  rest to ground. Sign-off keeps 92,352 smaller pairs in the tile (1.24 pF). Above 0.1 fF the two
  agree within 3% (tile 1.04 against 1.07 pF, top 15.18 against 16.03 pF).
- On top of that the router reads more ground capacitance, and the excess equals the whole
  difference in total (1.25 pF in the tile, 6.89 pF at the top). It grows with the wire, about
  0.34 fF (tile) and 0.38 fF (top) for each kilohm of a net's resistance (R² 0.85 and 0.65), with
  no offset per net or per pin. Clock nets do not differ more than others.

The summed resistance is 2% lower in the router's file, whose via resistance is mostly merged into
the wire segments. The router's extraction was run on the tile with each of its settings (coupling
threshold, merge resistance, coupling reach, context depth, LEF resistance, its older engines and
the DEF read in place of its database; the tools' log of extraction settings gives the table).
None moves the total of the engine that the flow runs. The nearest combination, an older engine
with no coupling threshold, a reach of two tracks and a context of one layer, reads 10.56 pF, with
the ratio of each net to sign-off's spread from 0.84 to 1.17 (5th to 95th percentile), so it matches
no net and is not a correlation. OpenROAD's extraction of the final DEF with the kit's via
resistances on the cut layers (``flow/scripts/extract.tcl``) writes a file equal to sign-off's in
every line but the date, at both levels, in 6 s (tile) and 24 s (top). It now makes every
extraction of the flow, and the router's file of each final layout is kept as
``6_final.router.spef`` for this comparison.

Timing end by end
-----------------

``make correlation`` times every end of a final layout as the ECO stage does (the router's timer,
both corners in one session, the constraints read again on the extracted wires) and sets it beside
sign-off's tables. Run 102 did so on release 2.1's layouts, first with the router's parasitics
(before) and then with OpenROAD's (after), in functional mode. Shift mode gives the same figures on
the ends that both modes time. Differences are the ECO stage's slack less sign-off's, in ps, as the
largest positive (the ECO stage optimistic) and largest negative over all ends:

.. list-table::
   :header-rows: 1

   * - Level, class
     - Setup SS, before
     - Setup SS, after
     - Hold SS, before
     - Hold SS, after
     - Hold FF, before
     - Hold FF, after
   * - Tile, inputs
     - +1.1 / -17.6
     - +2.4 / -8.3
     - +5.9 / -10.1
     - +2.5 / -10.7
     - +3.5 / -6.1
     - +1.2 / -6.6
   * - Tile, registers
     - -1.1 / -22.6
     - +0.2 / -15.0
     - +10.5 / -11.2
     - +0.2 / -13.3
     - +5.3 / -6.3
     - +0.1 / -7.4
   * - Tile, scan links
     - +1.7 / -7.1
     - +2.3 / -0.1
     - +6.4 / -1.6
     - +2.4 / -0.1
     - +3.0 / -2.4
     - +1.1 / -0.0
   * - Tile, outputs
     - -18.9 / -35.3
     - -8.9 / -21.7
     - -15.8 / -23.4
     - -8.9 / -21.5
     - -8.5 / -12.5
     - -4.6 / -11.7
   * - Top, inputs
     - +5.9 / -9.7
     - +0.3 / -0.5
     - +27.1 / -5.5
     - +0.5 / -3.1
     - +14.0 / -3.4
     - +1.2 / -1.6
   * - Top, registers
     - +12.0 / -36.3
     - +0.4 / -19.4
     - +35.7 / -20.9
     - +0.3 / -24.6
     - +16.8 / -12.2
     - +0.4 / -12.8
   * - Top, macros
     - +5.5 / -36.1
     - +0.4 / -8.7
     - +31.3 / -5.9
     - +0.3 / -9.4
     - +16.3 / -3.8
     - +0.3 / -3.3
   * - Top, scan links
     - +4.6 / -15.6
     - +0.2 / -0.3
     - +11.9 / -3.2
     - +0.5 / -0.2
     - +8.1 / -2.3
     - +1.1 / -0.1
   * - Top, outputs
     - -10.4 / -47.0
     - -9.3 / -41.1
     - -2.1 / -45.0
     - -9.2 / -41.1
     - -2.6 / -31.9
     - -5.6 / -24.1

With the router's parasitics 12,914 of the top's 18,241 hold ends at FF were more than 0.5 ps
apart from sign-off; with OpenROAD's 1,511 are, and on internal paths the ECO stage now reads at
most 0.4 ps better setup than sign-off and at most 1.1 ps better hold. The 0.5 ps aim is not met
at every end. What is left was traced to four causes, none of them the parasitics:

- Port budgets. Each counts from the register nearest the mean clock arrival
  (``at_mean_arrival``), which the ECO stage chooses over both corners at once and sign-off at one
  corner alone. On the tile at SS the ECO stage counts ``scan_out[3]`` from
  ``u_full_state.lane_branch[2].high_carry[15]`` (clock at 146.9 ps) and sign-off from
  ``u_partial_sum.u_line.store[8].entry[32]`` (174.8 ps), 21.5 ps apart after the common path is
  taken out. Outputs therefore read up to 42 ps worse in the ECO stage and inputs up to 2.5 ps
  better, and scan links from a ``scan_in`` port (the tile's +2.4 ps at SS) with them.
- Delay on long or heavily loaded nets. At the top's SS hold on
  ``u_coef_store.g_copy[3].addr[4]`` the AO32x2 driving 24.3 fF takes 43.0 ps in the ECO stage
  against 61.3 ps at sign-off, with 77 against 106 ps of slew, on the same parasitics. Such nets
  make the ECO stage up to 24.6 ps pessimistic on a few hundred ends.
- Other worst paths through non-unate cells. At the tile's SS setup on
  ``u_full_state.lane_branch[3].low_carry`` the ECO stage's worst path takes other edges through
  the XOR and full adders and reads 89.4 ps against sign-off's 104.4 ps.
- The clock port's wire. The ECO stage splits the driver and wire delay of ``clk_core`` at the port
  differently (10.5 against 13.3 ps), with the same sum at the first buffer.

Setting on-chip-variation analysis in the ECO stage, as sign-off does, changed no end. In shift
mode the router's timer lists no setup check at the scan-enable pins and a few scan ports (7,462
ends at the top), which sign-off reads with at least 6.1 ns of the 10 ns period to spare;
``make correlation`` counts them apart.

Hold margins
------------

The margins were derived from run 102's residual (Escalante-OIC plan, Hold margins). At global
route the loss to the ECO stage on register and macro paths was 3.23 ps in the tile and 11.50 ps
at the top, into the capture SRAMs' write data, so 4 ps and 12 ps. The ECO stage's margin covers
the internal classes: in the tile the scan links, +2.38 ps at SS from a ``scan_in`` port and +1.12
ps plus 0.05 ps to flat timing at FF, so 3 ps; at the top the scan links, +1.00 ps plus 0.59 ps at
FF, so 2 ps. The inputs keep release 2.1's slack (5.01 and 8.57 ps at FF), which needs their
residual (1.18 and 1.07 ps) above it in the ECO stage, so an allowance of 4 ps and 8 ps over the
margin.

Run 103 built both levels with the new extraction and half-pitch spares at release 2.1's margins.
The tile, whose layout up to the ECO stage equals release 2.1's, read +6.1 ps of hold at FF in the
ECO stage and needed no repair. Its sign-off gave +19.1 ps setup and +5.0 ps hold, equal to release
2.1. The top's sign-off was stopped after its timing checks (setup +26.4 ps, hold +9.0 ps) to start
run 104.

Run 104 built both levels with the derived margins. The tile's ECO stage resized 6 cells and left
+3.3 ps (+7.3 ps on the inputs). The top's ECO stage failed::

    eco after, fast: setup 0 failing, 0 inside 5 ps, worst 212.5 ps; hold 1 failing, 0 inside 2 ps, worst -0.5 ps; ...
    Error: eco.tcl, 260 eco: 1 timing and limit violations remain over the corners

Routing its 28 new cells moved one input (``u_ingress.input_code[7][14]``) 0.5 ps back under the
margin that the repair had aimed at exactly. The ECO stage's hold repair now aims 1 ps past its
margin. The top's flow also read only +17.4 ps of setup, on the LMS unit (below).

Block-state loop
----------------

Release 2.1's top lost 44.5 ps of setup on branch 1's block-state loop (``lookahead[0]`` to
``state[0][10]``) against release 2.0, +63.5 to +19.1 ps. Timed side by side at sign-off on both
layouts:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Release 2.0
     - Release 2.1
     - Change of slack
   * - Cell delay, launch flop included
     - 674.8 ps
     - 720.6 ps
     - -45.8 ps
   * - Wire delay
     - 2.8 ps
     - 2.7 ps
     - +0.1 ps
   * - Launch clock
     - 365.1 ps
     - 356.7 ps
     - +8.4 ps
   * - Capture clock
     - 313.4 ps
     - 307.3 ps
     - -6.1 ps
   * - Common path and setup time
     - 
     - 
     - -1.0 ps
   * - Gates of the path in SLVT
     - 17 of 21
     - 8 of 21
     - 

The loop's cells stand where they stood (centroid 134.7, 53.1 um against 136.0, 51.5 um, 80% of
them within 14.9 by 7.6 and 14.3 by 7.6 um), no spare cluster, hop register or SRAM stands in their
area (the nearest cluster is 14 um from the centroid), and the clock tree is the same down to the
leaf buffers. The whole loss is in cell delay: release 2.1's global-route repair, with no failing
end in view, resized 2,009 cells, 1,259 of them to another threshold voltage, and moved the loop
from SLVT to LVT once it was no longer the top's worst path. The repair gives the slack above its
setup margin (5 ps) to area, so the top's worst path lands anywhere above it: +26.9 ps at release
2.0, +19.1 ps at 2.1, and in run 104 +17.4 ps in the flow on the LMS unit. The floorplan did not
cause the loss and is not changed. The top's setup margin is now 20 ps, release 2.1's figure
rounded up, so that no repair spends the slack that the top must keep. In run 105 the loop reads
+50.0 ps (branch 2) and the top's worst path +35.0 ps, on the LMS unit.

Spare clusters
--------------

Release 2.1 moved a lattice point that fell on a memory to the nearest free place in any
direction, which stacked three clusters beside the capture SRAMs and pairs 3.7 um apart beside the
master copy (smallest distance 2.41 um, clusters 68 and 71). The lattice now keeps every cluster
half a pitch (11 um) from the others, moves a displaced point along its row or column and drops it
where no place is left. Eight points fell where the memories leave no rows and were dropped, which
leaves 64 clusters (768 cells, 1.81% of the routed cells). The smallest distance is 11.04 um and the
largest distance from a cell of the spine to a spare of each function 24.35 um (limit 25). The
tile's grid is unchanged (21 clusters, smallest distance 11.07 um, largest 12.10 um). The spare
check fails on its test layout with two clusters 5.39 um apart.

Release candidate
-----------------

Run 105 built both levels with the top's setup margin of 20 ps and the ECO stage's aim 1 ps past its
margin, in a clone without the locked files beside it, so sign-off compared no lock. The tile passed
(SIGNOFF PASS, 27 checks). The top passed every check but its record::

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 15168, recorded as 15200 (within 0.02)

The eight dropped clusters took 16 spare flops and their 32 excepted ends with them. The top was
signed off again with ``--record``, which passed (28 checks) and renewed its figures in
``runs/signoff.csv``.

.. list-table:: Release 2.1 (runs 97 and 98) against release 2.2 (run 105)
   :header-rows: 1

   * - Figure
     - Tile, 2.1
     - Tile, 2.2
     - Top, 2.1
     - Top, 2.2
   * - Setup at SS (sign-off)
     - +19.1 ps
     - +19.1 ps
     - +19.1 ps
     - +35.0 ps
   * - Hold at FF (sign-off)
     - +5.0 ps
     - +6.1 ps
     - +8.6 ps
     - +9.0 ps
   * - Worst hold at FF: inputs, registers, macros, scan links
     - +5.0, +24.3, -, +7.0 ps
     - +6.1, +24.3, -, +7.0 ps
     - +8.6, +10.3, +13.6, +9.6 ps
     - +9.0, +10.9, +11.6, +10.7 ps
   * - Inputs' hold at SS (sign-off)
     - +20.75 ps
     - +20.75 ps
     - +21.53 ps
     - +26.16 ps
   * - Hold buffers: after the tree, global route, ECO stage
     - 374 + 121 + 1 = 496
     - 374 + 121 + 0 = 495
     - 150 + 5,707 + 44 = 5,901
     - 166 + 6,031 + 19 = 6,216
   * - Cells counted by the stage report
     - 12,199
     - 12,198
     - 40,925
     - 41,478
   * - Cell area
     - 2,035.9 um²
     - 2,036.0 um²
     - 5,990.5 um²
     - 6,037.5 um²
   * - Power on the workload at TT (own cells)
     - 3.67 mW
     - 3.67 mW
     - 16.66 mW (138.66 mW in all)
     - 16.68 mW (138.69 mW in all)
   * - Power of the hold buffers
     - 0.057 mW
     - 0.057 mW
     - 1.01 mW
     - 0.88 mW
   * - SLVT share
     - 24.2%
     - 24.2%
     - 6.2% (18.8% over the chip)
     - 8.3% (19.4% over the chip)
   * - Spare clusters, cells
     - 21, 252
     - 21, 252
     - 72, 864
     - 64, 768

Flat timing of the top with its eight tiles reads +24.7 ps of setup at SS (release 2.1: +15.4 ps),
+75.3 ps into lane 4 from the hop register (+61.5 ps), +21.1 ps of hold at SS (+17.4 ps) and
+7.0 ps at FF (+7.4 ps), the worst flat hold being the same scan link inside the tiles. The summed
drop is 0.912% on VDD and 0.898% on VSS. The tile clock pins lie within 17.1 ps of each other at
SS (10.9 ps at release 2.1, limit 20) and the spine registers at the lane ports within 19.9 ps of
the tiles' (18.4 ps, limit 30). Both routed netlists are equivalent to the RTL.

On run 105's layouts ``make correlation`` finds the final parasitics equal to sign-off's on every
net of both levels, and ``make check-hold-margin`` passes at SS and FF: the ECO stage's residual
needs 2.38 ps (tile, scan links at SS) and 0.95 ps (top, scan links at FF) against margins of 3 and
2 ps, and the inputs stand at or over release 2.1's floors. At the top the loss from global route to
the ECO stage on register and macro paths is now 12.60 ps at FF, 0.6 ps over the 12 ps in use; the
ECO stage padded what that left (19 hold buffers), and the margin was not raised again, since each
new margin moves the layout that measures it.

The tile's hold buffers are release 2.1's less the one of its ECO stage. The top's rose by 315: its
global-route margin, now derived from register and macro paths against the ECO stage's correlated
timing, is 12 ps instead of 10 ps, which added 324 buffers at global route, while the ECO stage
added 25 fewer. The buffers' power fell, since the new ones stand on quiet paths.

Rehearsals
----------

``make rehearsals`` on run 105's layouts, with the configurations unchanged, took clusters 25 and 43
at the top and 08 and 18 in the tile (the spare check's numbering of release 2.2), changed no cell
and rerouted 19 and 17 nets (bounds 36 and 30) on M1 to M7 and M1 to M5. The tile's rehearsal
passed sign-off (SIGNOFF PASS, 28 checks) and the scan shift through both netlists passed. The
top's failed only its record, on the same 32 excepted ends as the top itself, and was signed off
again with ``--record`` to renew its figures.

Release run
-----------

Release 2.2 is commit ``b93b58f``. Run 106 was one ``make signoff SIGNOFF_FLAGS=--release`` of a
fresh clone of it, with the locked files beside it and an empty build folder, in 69 minutes 33
seconds, exit 0. It checked first that every program and Python module it uses was installed, then
rebuilt both levels with the same routed DEF and netlist as run 105 at each level, byte for byte::

    SIGNOFF PASS oic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check passed in the same run, with ``make correlation`` (the final parasitics equal to
sign-off's on all 13,568 and 45,910 nets) and ``make check-hold-margin`` at SS and FF, and both
routed netlists were proved equivalent to the RTL. ``runs/signoff/`` keeps the two reports and the
excerpts of the correlation and the hold margins. CI in a fresh clone of the same commit passed its
10 steps in 13 minutes 51 seconds, beside the release run.

Run 107 was ``make rehearsals`` in the same clone at the release commit, in 38 minutes, with both
configurations unchanged. Both rehearsals took the spares of run 105 (clusters 25 and 43 at the top,
08 and 18 in the tile), changed no cell and rerouted 19 and 17 nets on M1 to M7 and M1 to M5, and
the scan shift through both netlists passed with the used spare flop in its chain::

    SIGNOFF PASS oic_tile-tile_first_block: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top-limit_saturation: 31 passed; not applicable: antenna, rebuilt, faults

Not run or open
---------------

- The 0.5 ps aim is met on most internal ends but not on every end: the port budgets' reference
  register, the delay on long or heavily loaded nets and some worst paths through non-unate cells
  stay apart, as listed above.
- The tile's inputs keep release 2.1's slack exactly at SS (+20.75 ps on
  ``lane_pole_power[23]``, whose path no release changed), and a ``scan_in`` link of the tile
  reads +15.4 ps at SS against release 2.1's +18.9 ps, within the scan links' margin.
- ``make test-eco`` was run on run 105's tile. The repaired case, the unrepairable one and the one
  without parasitics pass; the case whose route is cut short to one iteration fails, because the
  router now finishes the ECO stage's 36 nets clean within that iteration::

      FAIL eco case short_route: the stage ended with status 0

  It stays in as a miss.
- The top's inputs read +9.04 ps in flat timing at FF, 0.06 ps under release 2.1's +9.10 ps, while
  their sign-off figure rose from +8.57 to +9.04 ps and every floor at sign-off holds.
- The top's hold buffers rose (below the results table), since the global-route margin derived
  from register and macro paths is 12 ps, 2 ps above release 2.1's.
