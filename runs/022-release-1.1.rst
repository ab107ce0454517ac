Release 1.1
===========

Release 1.1 recovers the cells and power that place and route added to the top in release 1.0,
with the RTL, the bench, the constraints' budgets, the outlines and the pins unchanged. Its
layouts come from the flow changes of record *Trials on the top's added cells*: no repeaters
against switching neighbours at
the top, hold repaired once at global route with a 3 ps margin, scan chains reordered by clock
leaf at both levels, a planned scan_en tree at the top and a clock slew bound of 55 ps at the
top. Run 43 built both levels in the project's checkout, ran the sign-off command on each with
``--record``, the project's checks and the equivalence of both routed netlists. Run 44 is the
release: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout.

Sign-off
--------

::

    SIGNOFF PASS oic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

These are the lines of run 44, the release: ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit ``8970444`` with an empty build folder and the Makefile's thread counts,
which took 44 minutes and exited 0. The release bars applied, and the record check compared the
run's figures with ``runs/signoff.csv``, which run 43 had written. The routed DEF and netlist of
both levels in run 44 have the same checksums as those of run 43, so every figure below holds for
both runs. The whole check lists are in ``runs/signoff/``.

.. list-table:: Targets of the job, runs 43 and 44
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 28)
     - Release 1.1
     - Target
   * - Top, routed standard cells
     - 56,325
     - 39,055
     - at most 49,000
   * - Top, standard-cell power on the workload at TT
     - 17.2 mW
     - 14.97 mW
     - at most 15.5 mW
   * - Top, ``scan_en`` tree
     - 901 cells, 35 levels
     - 244 cells, 7 levels
     - at most 300 cells, at most 8 levels
   * - Tile, routed standard cells
     - 13,099
     - 12,028
     - not higher
   * - Tile, power on the workload at TT
     - 3.01 mW
     - 2.99 mW
     - not higher

.. list-table:: Sign-off and the project's checks
   :header-rows: 1

   * - Figure
     - Tile, 1.0
     - Tile, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Setup slack, worst mode and corner
     - +23.5 ps
     - +22.0 ps
     - +27.4 ps
     - +24.5 ps
   * - Hold slack
     - +13.6 ps
     - +12.0 ps
     - +9.1 ps
     - +5.3 ps
   * - Static drop, VDD
     - 0.068%
     - 0.054%
     - 0.770%
     - 0.767%
   * - Power on the workload (TT)
     - 3.01 mW
     - 2.99 mW
     - 124.8 mW
     - 122.5 mW
   * - Cell area
     - 2,038.6 um²
     - 1,945.9 um²
     - 7,389.3 um²
     - 5,755.7 um²
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Flat timing, SS func setup and FF func hold
     - \-
     - \-
     - +19.1 ps, +9.3 ps
     - +15.1 ps, +4.7 ps
   * - Tile clock pins at SS and FF
     - \-
     - \-
     - 11.1 ps, 10.8 ps
     - 6.2 ps, 11.0 ps
   * - Spine registers against the tiles' registers, SS and FF
     - \-
     - \-
     - 20.3 ps, 11.7 ps
     - 21.5 ps, 16.4 ps
   * - Summed drop, VDD and VSS
     - \-
     - \-
     - 0.838%, 0.793%
     - 0.820%, 0.798%
   * - SLVT share
     - 30.0%
     - 31.4%
     - 3.8%
     - 3.6% (23.3% over the chip)

The project's scan shift through all 48 chains, the four-state reset simulation on the RTL and
the synthesized and routed netlists, flat timing in both modes at SS and FF, the clock report,
the summed drop, the SLVT share, the floorplan, bit-slice and scan check, and the equivalence of
both routed netlists with the RTL passed in run 43 and again in run 44. The top's hold slack at sign-off is
the thinnest figure: its margin of 3 ps leaves +5.3 ps at the fast corner, and flat timing +4.7
ps. The ECO stage padded two hold ends at the top that missed by up to 2.8 ps after routing, with
two cells, and found nothing to repair in the tile.

Cells by class
--------------

The tables come from ``make cell-classes`` on the layouts and sign-off power tables of run 28
and run 43. Power is each class's total at TT on the workload.

.. list-table:: oic_top by class, release 1.0 (run 28) and release 1.1 (run 43)
   :header-rows: 1

   * - Class
     - Cells, 1.0
     - Cells, 1.1
     - Area, 1.0 (um2)
     - Area, 1.1 (um2)
     - Power, 1.0 (mW)
     - Power, 1.1 (mW)
   * - synthesized logic
     - 28,552
     - 28,587
     - 4,864.1
     - 4,862.9
     - 8.172
     - 8.844
   * - port buffers
     - 555
     - 801
     - 46.5
     - 62.5
     - 0.341
     - 0.807
   * - scan port buffers
     - 31
     - 30
     - 2.4
     - 2.6
     - 0.001
     - 0.032
   * - timing-driven placement buffers
     - 10,155
     - 2,773
     - 878.0
     - 173.3
     - 2.015
     - 0.725
   * - repair_design at placement
     - 731
     - 156
     - 55.6
     - 15.3
     - 0.145
     - 0.008
   * - clock tree
     - 534
     - 500
     - 124.8
     - 97.3
     - 4.261
     - 3.685
   * - setup repair after the tree
     - 1,258
     - 794
     - 136.9
     - 60.9
     - 0.639
     - 0.074
   * - hold repair after the tree
     - 5,632
     - 216
     - 489.0
     - 18.5
     - 0.593
     - 0.027
   * - repair_design at global route
     - 4,812
     - 3
     - 401.7
     - 0.2
     - 0.733
     - 0.000
   * - setup repair at global route
     - 182
     - 0
     - 20.3
     - 0.0
     - 0.011
     - 0.000
   * - hold repair at global route
     - 2,982
     - 4,949
     - 238.9
     - 403.2
     - 0.279
     - 0.770
   * - ECO
     - 0
     - 2
     - 0.0
     - 0.1
     - 0.000
     - 0.001
   * - scan_en tree
     - 901
     - 244
     - 100.2
     - 27.7
     - 0.006
     - 0.001
   * - total
     - 56,325
     - 39,055
     - 7,358.2
     - 5,724.6
     - 17.196
     - 14.972

.. list-table:: oic_tile by class, release 1.0 (run 28) and release 1.1 (run 43)
   :header-rows: 1

   * - Class
     - Cells, 1.0
     - Cells, 1.1
     - Area, 1.0 (um2)
     - Area, 1.1 (um2)
     - Power, 1.0 (mW)
     - Power, 1.1 (mW)
   * - synthesized logic
     - 9,656
     - 9,756
     - 1,725.1
     - 1,736.2
     - 2.013
     - 2.019
   * - port buffers
     - 410
     - 410
     - 38.7
     - 37.7
     - 0.056
     - 0.055
   * - scan port buffers
     - 8
     - 8
     - 0.6
     - 0.6
     - 0.001
     - 0.001
   * - timing-driven placement buffers
     - 436
     - 447
     - 30.0
     - 30.6
     - 0.149
     - 0.153
   * - repair_design at placement
     - 0
     - 0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - clock tree
     - 159
     - 159
     - 38.7
     - 38.7
     - 0.626
     - 0.627
   * - setup repair after the tree
     - 259
     - 115
     - 22.3
     - 7.0
     - 0.045
     - 0.027
   * - hold repair after the tree
     - 1,965
     - 897
     - 164.1
     - 75.5
     - 0.100
     - 0.086
   * - repair_design at global route
     - 0
     - 0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - setup repair at global route
     - 63
     - 98
     - 4.5
     - 6.2
     - 0.018
     - 0.019
   * - hold repair at global route
     - 59
     - 55
     - 4.3
     - 4.0
     - 0.002
     - 0.002
   * - ECO
     - 0
     - 0
     - 0.0
     - 0.0
     - 0.000
     - 0.000
   * - scan_en tree
     - 84
     - 83
     - 10.3
     - 9.6
     - 0.001
     - 0.000
   * - total
     - 13,099
     - 12,028
     - 2,038.6
     - 1,945.9
     - 3.010
     - 2.989

At the top, timing-driven placement now keeps 2,773 buffers instead of 10,155, and repair at
global route adds 3 instead of 4,812, once the repeaters against switching neighbours are off.
The hold classes hold 5,165 cells instead of 8,614, 4,949 of them from global route; the
216 after the tree were inserted by the setup repair there, whose log shows a hold pass over 88
ends that left the worst hold slack where it was. The clock tree has 500
buffers instead of 534 and draws 3.68 mW instead of 4.26. Port buffers rose from 555 to 801 and
from 0.34 to 0.81 mW; timing-driven placement removed fewer of them, and why was not traced. In the tile, which keeps
release 1.0's settings but for the scan order, hold repair fell from 2,024 cells to 952.

Pins and views
--------------

The PIN sections of both levels' LEF views are equal to release 1.0's (426 in the tile, 863 in
the top), and the pin order file that ``scripts/pin_order.py`` writes from the routed top equals
the one written from release 1.0's routed top (322 north and 260 south pins). The outlines are
unchanged: 3,169.1 um² for the tile and 70,088.5 um² for the top.

``make handoff`` then built every hand-off view in the clean checkout of run 44, and all eight
hand-off SDCs passed their read-back (``PASS hand-off read-back of oic_top_func_ss.sdc`` and seven
more). Its pin order file ``oic_top_pins.csv`` equals the one of release 1.0's hand-off.

Not run here
------------

Sign-off's antenna check has nothing to judge on ASAP7, and its DRC and LVS are the command's own
on the kit's rules as installed. The SRAMs' slow and fast views are generated from the typical
view, so every SRAM path, the power and the drop are estimates.
