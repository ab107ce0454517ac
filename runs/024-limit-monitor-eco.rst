Limit monitor ECO on the frozen top
===================================

Release 1.2 adds the limit monitor (Escalante-OIC plan, Limit monitor) to release 1.1's routed
top as a functional ECO. The frozen RTL, bench, constraints and flow build release 1.1's top as
before. The patch in ``eco/limit_monitor/`` is applied to a copy of the RTL, the bench and the
model under ``build/eco/limit_monitor/``, where the bench and synthesis run. The monitor and its
glue to the frozen nets (``oic_limit_monitor_eco``) are synthesized on their own, and the ECO
script adds those cells to the frozen routed top as the flow variant ``limit_monitor``. The glue
reads each frozen register at its scan flop's QN and takes over the D pins of the read data
register's bits 15 to 0 and 31, where the monitor's word is ORed after the released read
expression (review finding E1).

Plan
----

The plan's figures were about 300 added cells, 32 of them flops, and 0.15 mW of standard-cell
power at TT on the workload. Synthesis of the monitor and its glue gave 221 cells, with 32 flops.
The bound on rerouted nets was not written down before the first ECO run, as the job asked: runs
47 and 49 had measured 677 and 486 when it was set. It was derived from the netlist: the glue
makes about 250 nets (about 330 with the repairs' buffers) and changes the pins of about 170
frozen nets (64 DAC correction and one valid register output, 39 register port and state
outputs, 17 read data nets, 32 scan chain links and the clock and scan enable leaves that the
flops join), and the router may move neighbouring wires, so the bound is 800.

Runs
----

Run 47 placed each new cell at the mean of its neighbours. The hit flops followed their loads to
the west end, away from the DAC output registers where the plan puts them, and the scan trace
found only 14 of the top's 16 chains, since two start behind more than four buffers. Sign-off's
frozen check passed (234 cells added, none moved or removed, 677 nets rerouted).

Run 48 pins each lane's hit flop at the centre of that lane's eight DAC correction registers and
the sticky bits and the count at the read data register, and walks chains through up to 24
buffers. All 16 chains were found, but the 24 sticky and count flops joined the nearest ungated
leaf, all on one net, and the fast corner's worst hold fell from 4.3 to 3.2 ps in the flow: a
frozen chain link on that leaf now saw a later clock.

Run 49 limits each leaf to four new flops. The flow read 4.5 ps of hold at the fast corner and
17.5 ps of setup at the slow one, as before the ECO. Sign-off without the function checks passed
every check but one: equivalence with the patched top's whole new synthesis left 156 registers
undecided, all products of the block state (``term8``, ``term16``, ``term24`` and ``decayed``
of the four branches), because that synthesis builds those multipliers anew and ABC's SAT search
stopped at its conflict limit::

    ERROR equiv        5 of 6 items passed, 850 s
        error registers: 156 of 7162 registers' next states are undecided: u_block_state.g_branch[0].term16[0], ...

The synthesis of the patched RTL changes 402 cells against release 1.1's netlist, where the
monitor accounts for 219. Run 50 therefore takes as the sign-off's synthesized netlist the frozen
top's netlist with the ECO's cells added by the same list as the layout
(``eco/limit_monitor/apply_netlist.py``), and equivalence passed in 30 s. The match with the
patched RTL stands on sign-off's rtl check, which passed with the same 322 compare points on
random cycles as release 1.1.

Run 51 rebuilt the ECO from the committed patch and ran the whole sign-off of
``oic_top-limit_monitor`` with ``--record``::

    SIGNOFF PASS oic_top-limit_monitor: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen check and goals
----------------------

::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: clock_tree: frozen.except allows 32 changes
    figures: cells_added=246 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=486

.. list-table:: Goals of the ECO, run 51
   :header-rows: 1

   * - Figure
     - Goal
     - Run 51
   * - Cells moved
     - 0
     - 0
   * - Cells added
     - at most 600
     - 246
   * - Cells removed
     - 0
     - 0
   * - Nets rerouted
     - at most 800
     - 486
   * - Top standard-cell power on the workload at TT
     - at most 15.27 mW
     - 15.06 mW

The 32 flops sit on chains 37, 43, 44, 45 and 46 of the top, each before a frozen flop of the
same ungated ``clk_core`` leaf, and the longest chain holds 479 flops. No cell was removed, so
the ``except`` list of the frozen table names only the monitor's flops, for the clock tree.

Timing and power
----------------

.. list-table:: Frozen top (run 44) and ECO top (run 51), sign-off
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 51
   * - Setup, SS func
     - +24.5 ps
     - +24.5 ps, the same path in the block state
   * - Hold, FF
     - +5.3 ps
     - +4.4 ps, the same path from ``thru_in_data[15]``
   * - Hold, SS
     - +15.0 ps
     - +16.0 ps
   * - Clock slew at the sinks, TT
     - 36.2 ps
     - 49.0 ps, limit 60 ps
   * - Clock skew of the top's registers
     - 34.8 ps
     - 35.7 ps
   * - Standard cells, counted by the stage report
     - 39,055
     - 39,301
   * - Standard-cell area
     - 5,755.7 um²
     - 5,787.8 um²
   * - Standard-cell power, workload at TT
     - 14.97 mW
     - 15.06 mW
   * - Clock tree power
     - 3.72 mW
     - 3.74 mW
   * - Static drop of the top
     - 0.767%
     - 0.767%
   * - Wire length
     - 571,773 um
     - 582,183 um

The worst hold path is an input, whose budget counts from the mean clock arrival of the top's
registers. The new sinks moved that mean later by 0.2 ps at SS, and the path lost 0.9 ps at FF,
which was not traced further. The clock slew rose on the leaves that took new flops. The power
rose by 0.09 mW, 0.05 mW of it in the monitor's own cells (``make cell-classes``).

.. list-table:: Cells of the ECO by class, ``make cell-classes``, run 51
   :header-rows: 1

   * - Class
     - Cells
     - Area (um²)
     - Power (mW)
   * - limit monitor ECO
     - 213
     - 28.9
     - 0.048
   * - repair in the limit monitor ECO
     - 33
     - 3.2
     - 0.000
   * - removed by the limit monitor ECO
     - 0
     - 0.0
     - \-

The repair class holds the cells that the ECO script's own repair of the new nets made. That
repair rebuilt eight of the glue's 221 cells, seven OR gates and one AND-OR gate of the read word
where it joins the late released read data, and gave 38 others a larger or faster size, most of
them on the same read path. The other 213 keep their synthesized names.

Equivalence with the RTL
------------------------

The project's own proof of the ECO's routed netlist against the patched RTL did not finish. Three
configurations were tried, each with the whole hour: guided by the patched top's synthesis
stages (run 47's netlist), by the frozen top's stages (run 49), and by the frozen stages with
both resets held low for eight cycles (run 51). Each ended without a verdict, because no relation
between the registers was found (the log line stands in the tools' log excerpts, release 1.2).

No case was found in which the designs part. The release run 53 repeated the third configuration
with the same verdict after 33 minutes. The chain from the RTL to the layout stands on
sign-off's rtl and equiv checks, and the proof stays in ``make signoff`` as an open item.

Not checked
-----------

The same-cycle outcomes (a clear meeting a set, a count write meeting an increment) and the hit
latency are run by the bench but cannot be told from a one-edge shift of the access edge at the
ports, so an RTL with either rule reversed would pass it. The ECO script's repair of setup and
slew found nothing to mend on the new nets beyond the 33 cells above, and it has not been run on
a case that it must refuse.
