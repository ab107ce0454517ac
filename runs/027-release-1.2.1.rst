Release 1.2.1
=============

Release 1.2.1 has release 1.2's layout and adds the decided proof that the ECO's routed top
equals the patched RTL (record *Limit monitor: equivalence, rule proofs and refusals*). Run 81 is
the release: one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``9e52c06`` in a folder beside the locked files, with an empty build folder and the Makefile's
thread counts. It took 149 minutes and exited with status 0.

Two earlier attempts did not count. Run 79, from commit ``bf6b25e``, stopped after 44 seconds at
the tile's placed check: an edit of the Makefile's comments in commit ``ac485c5`` had stripped
the wildcards from the cell list and the LEF lists, and the placed check, given no cell LEFs,
failed as it must. Commit ``cc0bbc2`` put them back. Run 80 was stopped a minute in, when the
direct proof had decided and was added to ``make signoff``.

The direct proof took 84 minutes in run 81, against 42 in run 77, and at 70 minutes it had not
yet decided. Run 82 was therefore started beside it from a commit that leaves the direct proof out
of ``make signoff`` and runs the chain alone, so that a release would stand if the direct proof
ran out of its two hours. Run 82 had passed the tile's sign-off when the direct proof decided, and
it was stopped; its commit was not landed.

Sign-off
--------

::

    SIGNOFF PASS oic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS oic_top-limit_monitor: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of the three reports equals run 53's, among them setup +22.0, +24.5 and +24.5 ps,
hold +12.0, +5.3 and +4.4 ps, 246 cells added and none moved, removed or resized, 486 nets
rerouted and 15.06 mW of the top's standard-cell power. The check lists are in
``runs/signoff/``.

The layout
----------

The routed DEF and netlist of the tile, the frozen top and the ECO's top, and the ECO's
synthesized netlist, equal those of run 73 (the rebuild of release 1.2 at the start of this
work) byte for byte, and the frozen top's equal runs 44 and 53:

::

    6fd47e1a1a95170a763ee8cb155865763e524e67d9e63dec2a1a8d7897fc4d51  oic_tile/eco/6_final.def
    6f696b2e3fe99ffe7e0674776b6bd8727c3600db592560bc2bcb6bfc7e5bee32  oic_tile/eco/6_final.v
    3dc5f1a3d0d324ee08a76e357fb4c527054d9fbc36326b42e8010ebc630f7422  oic_top/eco/6_final.def
    a0a97b0b1e919303041b0333230e529a58254c1a892f0aa5545cc2d421187e84  oic_top/eco/6_final.v
    b0aa6a405d26a2a0c87acc6eb5ac4a23d1cb3aff1fb0c9d9bce396754e92c449  oic_top/limit_monitor/6_final.def
    be7be39c27cbf8360ea69b6ebc2bd83a9efa7a96a1dc3c1eb1dddb400910212a  oic_top/limit_monitor/6_final.v
    f9d977e5b787cb6441f6dcbdf64073970611fca3c131d0db2ab08341eeed78fc  eco/netlist/oic_top.v

The GDS stream carries the time at which it was written, so its bytes differ from build to
build. With the library's and structures' time stamps set to zero (``scripts/gds_digest.py``),
the GDS of run 81 and of run 73 give the same digest:

::

    c59746ce93152edf852b25fa57b3822682a2f864027d8f93bc9a1a0428ee0aea  oic_tile/eco/6_final.gds
    8e4ed333fa3ab8ab4e8152ce73ea679e91808b04d47eb1b9570273a23371c372  oic_top/eco/6_final.gds
    68118c55cd57e199e8c81f0a14076ec3d4fb171d88023a035bdcac493423ee4a  oic_top/limit_monitor/6_final.gds

Run 53's build folder was not kept, so its GDS and the ECO's DEF and netlist were not compared
with these directly. The inputs of every stage of the ECO, and of the frozen levels, are the same
files as at release 1.2's commit ``0e86330``, and the stage keys are the same.

Equivalence
-----------

``make signoff`` ran the five proofs side by side with the project's checks. Each decided:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Proof
     - Verdict
     - Time
   * - tile, routed netlist against the RTL
     - equivalent
     - under a minute
   * - frozen top, routed netlist against the frozen RTL
     - equivalent
     - under a minute
   * - ECO's top, routed netlist against the patched RTL, direct
     - equivalent
     - 84 minutes of its two hours
   * - the chain's three links
     - equivalent
     - under a minute each

The project's checks
--------------------

The checks ran on the ECO's layout with the tile of release 1.1, and passed with run 53's
figures: scan shift through all 48 chains; the four-state reset simulation on the patched RTL,
the frozen netlist with the ECO's cells and the routed netlist; flat timing with the eight tiles,
setup +15.1 ps at SS and hold +4.1 ps at FF in ``func``; the clock report, tile clock pins 6.2 ps
apart at SS; the summed drop, VDD 0.820% and VSS 0.798% against 2%; the SLVT share, 3.66% at the
top and 23.25% over the chip; the floorplan and scan check on the ECO's routed DEF and on both
placed levels.

Outside ``make signoff``, in the project's checkout with the same stage keys: the ECO script's
refusals (``make test-eco-refusals``), both proofs on the two bad netlists (``make test-eq-eco``)
and the monitor's rule proofs, all in run 78. CI passed 11 of 11 steps in 20.5 minutes in a fresh
clone of commit ``1afa775``, and in 18.3 minutes in a fresh clone of commit ``a259c3b``, which
has this record; the commits after it change documents only.

Not checked
-----------

``make handoff`` was not run for this release; its views come from the same databases as
release 1.2's. The direct proof's time varies from run to run (42 and 84 minutes), and its budget
of two hours rests on these two runs. The comment on the direct proof's make rule names the run
that first decided it by an earlier number (58, now 77); the file is part of the key of the stage
that writes the proof's guide, so it was left as released. The speed-grade study (record *Speed grade at 1.25 GHz*) landed after the release
commit and changes no release stage.
