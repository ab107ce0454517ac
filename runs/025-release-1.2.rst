Release 1.2
===========

Release 1.2 adds the limit monitor to release 1.1's routed top as a functional ECO (record *Limit
monitor ECO on the frozen top*).
The tile, the frozen RTL, bench, constraints and flow are those of release 1.1. Run 53 is the
release: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``0e86330`` in a folder beside the locked files, with an empty build folder and the Makefile's
thread counts. It took 100 minutes and exited with a failure from one step alone, the project's
equivalence proof of the ECO's routed netlist, which again gave no verdict (record *Limit monitor
ECO on the frozen top*). Every
sign-off, every project check and the proofs of the tile's and the frozen top's routed netlists
passed.

Run 52, an earlier attempt from commit ``935426e``, ran in a checkout with no locked files beside
it, so sign-off's lock check had nothing to compare and read as not applicable for the tile. It
was stopped during the top's sign-off, and run 53 was started in a checkout that has them, at a
commit that adds only records and the tools' notes to ``935426e``.

Sign-off
--------

::

    SIGNOFF PASS oic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS oic_top-limit_monitor: 31 passed; not applicable: antenna, rebuilt, faults

The rebuilt frozen top's routed DEF and netlist have the checksums of run 44's::

    3dc5f1a3d0d324ee08a76e357fb4c527054d9fbc36326b42e8010ebc630f7422  6_final.def
    a0a97b0b1e919303041b0333230e529a58254c1a892f0aa5545cc2d421187e84  6_final.v

The lock check passed at each level, with the frozen RTL and bench equal to the locked files,
and the record check compared each level's figures with ``runs/signoff.csv``: release 1.1's for
the tile and the frozen top, and run 51's for the ECO's top. The ECO's routed DEF equals run
51's, so the figures of record *Limit monitor ECO on the frozen top* hold for the release. The
check lists are in
``runs/signoff/``.

.. list-table:: Targets of the job, run 53
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 44)
     - Release 1.2
     - Target
   * - Sign-off
     - PASS, tile and top
     - PASS, tile, frozen top and ECO top
     - PASS for the three configurations
   * - Frozen check
     - \-
     - ports, pins, pin order, outline, placement and clock tree kept; 32 new clock sinks
     - kept, with only listed exceptions
   * - Cells moved, removed, added
     - \-
     - 0, 0, 246
     - 0, 0, at most 600
   * - Nets rerouted
     - \-
     - 486
     - at most 800
   * - Top, standard-cell power on the workload at TT
     - 14.97 mW
     - 15.06 mW
     - at most 15.27 mW
   * - LEF PIN sections and the serializer pin order file
     - \-
     - equal to release 1.1's (863 pins of the top, 426 of the tile)
     - equal
   * - Scan
     - 469 or 470 flops a chain of the top
     - 469 to 479, every flop on a chain of its own clock
     - at most 600

.. list-table:: Sign-off and the project's checks, run 53
   :header-rows: 1

   * - Figure
     - Tile
     - Frozen top
     - ECO top
   * - Setup, SS
     - +22.0 ps
     - +24.5 ps
     - +24.5 ps
   * - Hold, FF
     - +12.0 ps
     - +5.3 ps
     - +4.4 ps
   * - Power on the workload at TT
     - 2.99 mW
     - 122.5 mW
     - 122.5 mW
   * - Static drop, VDD
     - 0.054%
     - 0.767%
     - 0.767%
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Synthesized cells
     - 9,837
     - 29,065
     - 29,286

The project's checks ran on the ECO's layout with the tile of release 1.1, and passed:

- scan shift through all 48 chains, 23,898 flops, with the 32 new flops each on a ``clk_core``
  chain of the top before a frozen flop of the same leaf (chains 37, 43, 44, 45 and 46, at most
  479 flops);
- the four-state reset simulation on the patched RTL, the frozen netlist with the ECO's cells
  and the routed netlist, with ``dac_valid`` and ``reg_ack`` known from the third edge;
- flat timing with the eight tiles: setup +15.1 ps at SS and hold +4.1 ps at FF in ``func``, and
  hold +14.4 ps at SS;
- the clock report: tile clock pins 6.2 ps apart at SS, registers at the lane ports within 21.5
  ps of their tile's mean;
- the summed drop, VDD 0.820% and VSS 0.798% against 2%;
- the SLVT share, 3.7% at the top and 23.3% over the chip;
- the floorplan and scan check on the ECO's routed DEF, and on both placed levels.

Hand-off
--------

``make handoff`` in the project's checkout, on layouts equal to run 53's, wrote every view and
read each of the eight plain SDC files back in a fresh timer session; all passed. The top's views
come from the ECO's database. Its LEF has the same 863 PIN sections as release 1.1's, and the
pin order file is equal to release 1.1's byte for byte. The tile's views are release 1.1's.

Not checked
-----------

The project's equivalence proof of the ECO's routed netlist with the patched RTL gave no verdict
in run 53 as in record *Limit monitor ECO on the frozen top*, after 33 minutes, because no relation
between the registers was found
(tools' log excerpts, release 1.2).

It stays in ``make signoff``, which therefore exits with a failure. CI does not run the ECO's
layout, so the layout is checked only by ``make signoff``.

