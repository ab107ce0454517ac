Release 2.1 spare cells
=======================

Release 2.1 is release 2.0 with spare cells at both levels and one rehearsed metal-only change at
each level. The RTL is unchanged since ``36700a4``, and the outline, pins and pin order are the
locked ones. The floorplan step places the spare clusters after the taps and before global
placement (Escalante-OIC plan, Spare cells): 21 clusters of 12 cells on a 7 by 3 grid in the tile
(252 cells) and 72 on a lattice over the top's spine (864 cells). Every run used the Makefile's
thread counts (4 for the tile, 8 for the top) in one build folder.

Spare pattern
-------------

Run 96 placed the tile's grid with placer seed 2, as release 2.0, and the top's lattice with its
outer rows half a pitch inside the spine. The spare check failed the top::

    spares: oic_top: distance to nand2  31.00 um Manhattan,  25.93 um Euclidean, farthest cell at 347.49 137.56 um (rebuffer2118)
    spares: oic_top: FAIL (8 failed)

The lattice keeps every point within 22 um only between its outer rows, which stood 8 to 10 um
inside the spine's edges, and the cells along the edges east of 160 um, where the lattice is
single, lay up to 31 um from a cluster. The lattice now has one more row, with the outer rows on
the spine's edges, and doubles its density within 120 um of the west edge instead of 160 um. Run
98's top has 72 clusters and a largest distance of 24.5 um (limit 25). The tile's grid gives
12.1 um (limit 15). Three clusters of the top stand together beside the capture SRAMs, where three
lattice points fell on the memories and moved to the nearest free place.

Tile seed
---------

With the spares in, the three placer seeds gave, routed and extracted by the flow (6_final) and
with the clock tree's power at SS from the flow's default activity:

.. list-table::
   :header-rows: 1

   * - Seed
     - Setup
     - Hold at FF
     - Clock buffers
     - Clock tree power
   * - 1
     - +11.4 ps
     - +5.8 ps
     - 248
     - 1.57 mW
   * - 2 (release 2.0)
     - +8.2 ps
     - +4.4 ps
     - 231
     - 1.61 mW
   * - 3
     - +12.9 ps
     - +5.5 ps
     - 212
     - 1.54 mW

Seed 3 gives both the most setup and the smallest tree, so no setup is bought with clock power.
At sign-off the tile's power on the workload is 3.67 mW against release 2.0's 3.81 mW, of which
the clock network takes 1.00 mW.

ECO hold margin
---------------

``make check-hold-margin`` now also compares, class by class, the final layout timed with the
flow's parasitics, which is the ECO stage's view, with sign-off's timing over the ends under
30 ps. On release 2.0's tile the inputs lost 4.33 ps against the ECO margin of 3 ps, and the
check fails on those tables::

    inputs      293 ends, worst loss  +4.33 ps (33.9 to 29.6 ps at u_full_state.lane_branch[3].two[1]$_SDFF_PP0_/D), OVER the margin
    FAIL ECO hold loss of oic_tile at ff

The tile's ECO margin is now 5 ps. On release 2.1's layouts the losses are:

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, margin 5 ps
     - Top, margin 10 ps
   * - Inputs
     - 3.40 ps
     - 3.26 ps
   * - Registers
     - 1.81 ps
     - 5.45 ps
   * - Macros
     - \-
     - 6.74 ps
   * - Scan links
     - 1.99 ps
     - 4.13 ps

Closure
-------

Run 97 is the tile with seed 3 and the new margin. Its ECO stage padded one input end (one cell,
two nets routed again), and it passed sign-off with ``SIGNOFF PASS oic_tile: 27 passed``, writing
its figures to the record. Run 98 is the top on run 97's views. Global route had no overflow left, setup +13.0
ps and hold +9.6 ps at the flow's estimate, and the ECO stage padded 3 failing and 51 thin hold
ends with 44 cells. It passed sign-off with ``SIGNOFF PASS oic_top: 29 passed``. Both runs wrote
``runs/signoff.csv`` again. Every project check passed on these layouts (``make checks
check-floorplan-routed hold-classes check-hold-margin``).

.. list-table:: Against release 2.0 (runs 93 and 94)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Tile setup, SS
     - +15.0 ps
     - +19.1 ps
   * - Top setup, SS
     - +26.9 ps
     - +19.1 ps
   * - Flat setup, SS
     - +15.7 ps
     - +15.4 ps
   * - Hop into lane 4, SS
     - +53.7 ps
     - +61.5 ps
   * - Hold at FF, tile inputs
     - +8.6 ps
     - +5.0 ps
   * - Hold at FF, tile registers
     - +22.7 ps
     - +24.3 ps
   * - Hold at FF, tile scan links
     - +5.8 ps
     - +7.0 ps
   * - Hold at FF, top inputs
     - +9.1 ps
     - +8.6 ps
   * - Hold at FF, top registers
     - +13.3 ps
     - +10.3 ps
   * - Hold at FF, top macros
     - +7.6 ps
     - +13.6 ps
   * - Hold at FF, top scan links
     - +9.6 ps
     - +9.6 ps
   * - Flat hold at FF, inputs, registers, macros, scan links
     - +10.1, +13.3, +11.4, +6.1 ps
     - +9.1, +10.6, +14.9, +7.4 ps
   * - Standard cells, tile and top (sign-off)
     - 12,177 and 40,409
     - 12,254 and 41,780
   * - Utilization with macros, tile and top (flow)
     - 68.1% and 53.4%
     - 68.7% and 53.5%
   * - SLVT share, tile, top and chip
     - 24.9%, 6.9%, 19.5%
     - 24.2%, 6.2%, 18.8%
   * - Hold buffers, tile and top
     - 732 and 5,937
     - 496 and 5,901
   * - Summed drop, VDD and VSS
     - 0.920% and 0.904%
     - 0.911% and 0.896%
   * - Tile clock pins apart, SS and FF
     - 12.4 and 13.5 ps
     - 10.9 and 9.8 ps
   * - Lane-port registers from their copy's mean, SS and FF
     - 19.6 and 13.4 ps
     - 18.4 and 13.2 ps
   * - Power on the workload at TT, tile and top
     - 3.81 and 139.47 mW
     - 3.67 and 138.66 mW

One class lost more than 3 ps. The tile's inputs went from +8.6 to +5.0 ps, the ECO margin, at
``lane_coef_data[33]`` into ``u_correction.coefficient[33]``. The inputs are set by the margins:
global route repairs them to 4 ps in its own estimate, which reads their wires slower than the
extraction, and the ECO stage pads every end under 5 ps on the extracted wires. Release 2.0's
placement left no input within 8.6 ps, so neither margin came into play, while seed 3's placement
left ``u_correction.coefficient[31]`` at +4.2 ps after global route, which the ECO stage padded.
The top's registers lost 3.0 ps, within the bar, at a capture write-data register of the SRAM
path.

The top's worst setup path moved from the term products (+26.9 ps) to the block state's update
loop of branch 1 (``lookahead[0]`` to ``state[0][10]``, +19.1 ps), whose data path is 723 ps of
adder logic and which stood at +63.5 ps in release 2.0. Its registers sit at the spine's east end,
where the placement changed around the clusters and the hop registers. This was read from the
sign-off reports only; the path was not timed on both layouts side by side.

Rehearsals
----------

Run 99 is ``make rehearsals`` on runs 97 and 98, with ``--record``. Each rehearsal patches a copy
of the RTL and the bench, rewires spare cells on a copy of the routed level and signs off the
result. The ``nets_rerouted`` bounds, twice the nets whose pins the change moves, were written into
the configurations before the first run.

.. list-table::
   :header-rows: 1

   * - Rehearsal
     - Change
     - Spares used
     - Nets rerouted
     - Layers changed
     - Sign-off
   * - ``limit_saturation``, top
     - sticky ``LIMIT_EVENTS[30]``, set while ``LIMIT_COUNT`` stands at 0xFFFF, cleared by
       writing a one
     - clusters 26 and 48: 2 AOI21, 1 OAI21, 4 inverters, 1 flop
     - 18 (bound 36)
     - M1 to M7 and their vias
     - ``SIGNOFF PASS oic_top-limit_saturation: 30 passed``
   * - ``tile_first_block``, tile
     - output valid held low for the first block after a reset
     - clusters 08 and 18: 1 OAI21, 2 NOR2, 2 inverters, 1 flop
     - 16 (bound 30)
     - M1 to M5 and their vias
     - ``SIGNOFF PASS oic_tile-tile_first_block: 28 passed``

The tile's change stands for a late fix to the point at which a pipeline declares its output good
after reset: the output valid now rises one block after the tile's live bit, which takes one flop
and a compare that the fill count's bits already give. At the top the change reads the count's
saturation, the events write strobe, bit 30 of the write word, the address decode of 0x0003 and
the core reset from existing nets, which ``scripts/find_anchors.py`` finds by random simulation of
the routed netlist, and ORs the new bit into the read word by moving the read register's data pin.
The scan shift check ran through each rehearsal's netlist, and the used spare flops stay in their
chains (``spare_26_flop0`` in the top's chain 36 of 481 flops).

The top's equivalence check left 96 of 7,227 registers of the block state's products undecided
against the resynthesized patched RTL, as release 1.2's ECO did, so its configuration takes the
release's synthesized netlist with the same change made again on it; the match with the patched
RTL rests on sign-off's ``rtl`` check. The tile's configuration takes the resynthesis.

Both passed with every cell figure at zero, the frozen base layers, pins, pin order and outline
kept, timing met in both modes (tile setup +21.7 ps and hold +5.3 ps, top +19.1 ps and +8.6 ps)
and both equivalence checks decided.

Release 2.1
-----------

Run 100 is release 2.1: one ``make signoff SIGNOFF_FLAGS=--release`` of a fresh clone of commit
``d81dba5`` with an empty build folder, 52 min 19 s. It rebuilt both layouts with the same routed
DEF and netlist as runs 97 and 98 (the GDS files differ only in their time stamps), and exited 0::

    SIGNOFF PASS oic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure with runs 97 and 98, and the goals check held both dies to
the locked outline (3,233.3 and 71,145.7 um²). The scan shift through every chain with the spare
flops in them, the four-state reset at three stages, flat timing in both modes at SS and FF, the
summed drop, the SLVT share, the clock report, the spare check, the floorplan and scan check on the
placed and routed layouts and both equivalence proofs (EQUIVALENT) passed in the same run.
Excerpts are in ``runs/signoff/``.

Run 101 is ``make rehearsals`` in run 100's clone, at the release commit, 36.5 minutes (a first
start stopped when the disk filled, before any sign-off, and was run again)::

    SIGNOFF PASS oic_tile-tile_first_block: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top-limit_saturation: 31 passed; not applicable: antenna, rebuilt, faults

Both compared their figures with run 99's record, kept base layers, pins, pin order and outline
with no cell added, removed, moved or resized, rerouted 16 (tile) and 18 (top) nets, and changed
M1 to M5 (tile) and M1 to M7 (top) with their vias. The scan shift through each rehearsal's netlist
passed (4 and 48 chains, 697 shift cycles).

CI in a fresh clone of ``b64afe6`` passed its 10 steps in 12.9 minutes.

Open
----

- The top's worst setup path is now the block state's loop at +19.1 ps, 7.8 ps under release
  2.0's worst, and was not traced further.
- The top rehearsal's equivalence rests on the release's netlist with the change made again, not
  on the resynthesized RTL.
- The spare check measures the distance to the nearest spare of each function, not whether that
  spare is still free.
