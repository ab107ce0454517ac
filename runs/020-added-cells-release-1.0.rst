Cells added by the layout in release 1.0
========================================

The routed top of release 1.0 holds 56,325 standard cells, against 29,065 in its synthesized
netlist. To find where the difference comes from, ``make cell-classes`` classified every cell of
both routed levels of run 28 (commit ``d617c26``) by the stage whose saved database first holds
its name, and by the name that the step gave it. The step's names are kept as OpenROAD and the
flow give them: ``input`` and ``output`` for port buffers, ``rebuffer`` for the buffers that
timing-driven placement keeps, ``load_slew``, ``max_length`` and ``wire`` for repair_design,
``rebuffer`` and ``remap`` for setup repair, ``hold`` for hold repair and ``clkbuf`` for the
clock tree. A name that leaves the design and comes back counts from its return. Buffers and
inverters of the scan_en tree are counted there whatever made them, and the clock tree is traced
in the final database from the clock ports. Power is each instance's total at TT on the workload,
from the per-instance table of run 28's sign-off.

The column "New at the stage" counts the names that the stage's database holds and the one
before it does not. "Final cells" counts those left in the final database. Ties and taps are
shown below the total, since the stage report leaves them out.

Top
---

.. list-table:: Cells of oic_top by class, run 28
   :header-rows: 1

   * - Class
     - Stage
     - New at the stage
     - Final cells
     - Area (um2)
     - Power at TT (mW)
     - Share (%)
   * - synthesized logic
     - 1_synth
     - 29,063
     - 28,552
     - 4,864.1
     - 8.172
     - 47.5
   * - port buffers
     - 3_3_place_gp
     - 647
     - 555
     - 46.5
     - 0.341
     - 2.0
   * - scan port buffers
     - 3_3_place_gp
     - 32
     - 31
     - 2.4
     - 0.001
     - 0.0
   * - timing-driven placement buffers
     - 3_3_place_gp
     - 11,329
     - 10,155
     - 878.0
     - 2.015
     - 11.7
   * - repair_design at placement
     - 3_4_place_resized
     - 886
     - 731
     - 55.6
     - 0.145
     - 0.8
   * - clock tree
     - 4_cts
     - 534
     - 534
     - 124.8
     - 4.261
     - 24.8
   * - setup repair after the tree
     - 4_cts
     - 1,321
     - 1,258
     - 136.9
     - 0.639
     - 3.7
   * - hold repair after the tree
     - 4_cts
     - 5,632
     - 5,632
     - 489.0
     - 0.593
     - 3.4
   * - repair_design at global route
     - 5_1_grt
     - 5,234
     - 4,812
     - 401.7
     - 0.733
     - 4.3
   * - setup repair at global route
     - 5_1_grt
     - 182
     - 182
     - 20.3
     - 0.012
     - 0.1
   * - hold repair at global route
     - 5_1_grt
     - 2,982
     - 2,982
     - 238.9
     - 0.279
     - 1.6
   * - ECO
     - eco
     - 0
     - 0
     - 0.0
     - 0.000
     - 0.0
   * - scan_en tree
     - 3_3_place_gp to 5_1_grt
     - \-
     - 901
     - 100.2
     - 0.006
     - 0.0
   * - total counted by the stage report
     - \-
     - \-
     - 56,325
     - 7,358.2
     - 17.196
     - 100.0
   * - taps and ties
     - 2_floorplan
     - 5,291
     - 5,273
     - 164.1
     - 0.000
     - 0.0
   * - all standard cells
     - \-
     - \-
     - 61,598
     - 7,522.4
     - 17.196
     - 100.0

Tile
----

.. list-table:: Cells of oic_tile by class, run 28
   :header-rows: 1

   * - Class
     - Stage
     - New at the stage
     - Final cells
     - Area (um2)
     - Power at TT (mW)
     - Share (%)
   * - synthesized logic
     - 1_synth
     - 9,836
     - 9,656
     - 1,725.1
     - 2.013
     - 66.9
   * - port buffers
     - 3_3_place_gp
     - 411
     - 410
     - 38.7
     - 0.056
     - 1.9
   * - scan port buffers
     - 3_3_place_gp
     - 8
     - 8
     - 0.6
     - 0.001
     - 0.0
   * - timing-driven placement buffers
     - 3_3_place_gp
     - 700
     - 436
     - 30.0
     - 0.150
     - 5.0
   * - repair_design at placement
     - 3_4_place_resized
     - 0
     - 0
     - 0.0
     - 0.000
     - 0.0
   * - clock tree
     - 4_cts
     - 159
     - 159
     - 38.7
     - 0.626
     - 20.8
   * - setup repair after the tree
     - 4_cts
     - 270
     - 259
     - 22.3
     - 0.045
     - 1.5
   * - hold repair after the tree
     - 4_cts
     - 1,967
     - 1,965
     - 164.1
     - 0.100
     - 3.3
   * - repair_design at global route
     - 5_1_grt
     - 0
     - 0
     - 0.0
     - 0.000
     - 0.0
   * - setup repair at global route
     - 5_1_grt
     - 63
     - 63
     - 4.5
     - 0.018
     - 0.6
   * - hold repair at global route
     - 5_1_grt
     - 59
     - 59
     - 4.3
     - 0.002
     - 0.1
   * - ECO
     - eco
     - 0
     - 0
     - 0.0
     - 0.000
     - 0.0
   * - scan_en tree
     - 3_3_place_gp to 4_cts
     - \-
     - 84
     - 10.3
     - 0.000
     - 0.0
   * - total counted by the stage report
     - \-
     - \-
     - 13,099
     - 2,038.6
     - 3.010
     - 100.0
   * - taps and ties
     - 2_floorplan
     - 435
     - 430
     - 12.5
     - 0.000
     - 0.0
   * - all standard cells
     - \-
     - \-
     - 13,529
     - 2,051.1
     - 3.010
     - 100.0

How the counts agree
--------------------

The totals are the stage report's own counts. At both levels the script held the dumps of
``4_cts``, ``5_1_grt`` and ``6_final`` to the ``standard cells`` figure of the stage report's
summary lines, and the synthesized database to the synthesis count, and it fails on any
difference::

    PASS sign-off's power less its macros, 17.196 mW, equals the table's standard cells
    PASS the stage report's 48,193 standard cells at 4_cts equal the dump's
    PASS the stage report's 56,325 standard cells at 5_1_grt equal the dump's
    PASS the stage report's 56,325 standard cells at 6_final equal the dump's
    PASS synthesis' 29,065 cells equal the synthesized database's, ties included

The tile's lines read 3.010 mW, 12,998, 13,099, 13,099 and 9,837. Sign-off's power table
includes the top's 711 tie cells, which the stage report does not count. Their power rounds to
0.000 mW, so the total row's power is that of all standard cells. The scan_en tree
holds 901 buffers and inverters at the top and 84 in the tile, as the stage report's summary
line reads. The clock trees hold 602 cells at the top (534 buffers of the tree builder and of the
memories' own buffers, and 68 synthesized clock gates) and 207 in the tile (159 and 48). The
clock gates stay in the synthesized row.

The flow's logs count cells that a step inserts, and some of them are gone before the stage
saves its database, so the column "New at the stage" can read lower:

.. list-table::
   :header-rows: 1

   * - Top, step
     - Log
     - New at the stage
     - Final cells
   * - Port buffers
     - 440 input and 387 output buffers
     - 647
     - 555, and 1 in the scan_en tree
   * - repair_design at global route
     - 5,399 buffers in 4,793 nets
     - 5,234
     - 4,812, and 422 in the scan_en tree
   * - Timing-driven placement
     - not counted
     - 11,329
     - 10,155, and 459 in the scan_en tree

Setup repair at global route removed 258 buffers (``[INFO RSZ-0059] Removed 258 buffers.``)
after repair_design had inserted its 5,399, which accounts for the difference there. Of the
29,063 synthesized cells of the top, 511 are gone from the final database: 16 buffers removed in
global placement, and 375 cells after the tree and 120 at global route that setup repair removed
or rebuilt as ``remap`` cells. Of those left, 11,636 have another master than in synthesis.

What was not checked
--------------------

The dump script's tracing of the clock and scan_en trees has no test of its own on a small
database. It is checked here only against the stage report's scan_en count and the tree builder's
cell names, all 534 of which it finds on the clock trees. The script's own tests cover the
classes, the counts and the failures on small hand-written dumps. The power shares rest on
sign-off's workload at TT, and no other activity was tried. No layout was run for this record.
