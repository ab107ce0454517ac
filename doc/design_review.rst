=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the specification and the plan alone. Three independent
passes worked concrete cases through the plan against the specification, one
for ordinary operation, one for limits, errors and mode changes, and one for
budgets (area and pin counts against the floorplan, timing across boundaries
and corners, clocks and power), and recomputed its figures. A second reading
of the corrected plan found five more cases (R1 to R5). Every finding below
was shown with its failing case, the plan was changed as stated, and no
requirement was eased. A finding is serious when the design would give wrong
outputs, hang or miss a target, and minor otherwise.

Bench runs are named by their test (``test=workload``, ``test=gaps``,
``test=registers``, ``test=update``, ``test=poles``, ``test=resets``). The
model tests stand in ``tests/test_model.py``, and the floorplan and bit-slice
checks are ``scripts/check_floorplan.py`` on the placed top and tile.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - The LMS unit advanced its states by the plain per-sample recursion,
       while the lanes use the block form with look-ahead. With p = 4095 and
       one change of +63, the plain form sticks at 2,048 state LSBs and the
       lanes decay to 64, so the gains adapted against regressors that the
       lanes never applied.
     - The replay recomputes each row with steps 1 to 4 and the active pole
       set.
     - ``test_replay_states_equal_lane_states``. ``test=update`` compares
       the master copy after an update with the model.
   * - O2
     - serious
     - The replay started from zero states after a warm-up. With p = 4095 a
       512-sample warm-up keeps 88% of the starting error.
     - The capture takes a snapshot of the loop state at block m0, and the
       replay starts from it without warm-up.
     - ``test=update`` with slow poles and traffic before the capture, and
       ``test_capture_arming_and_snapshot``.
   * - O3
     - serious
     - A 64-bit word written as two 32-bit halves reached the copies half by
       half. g2 straddles bit 32, so a change of g2 from -1 to +1 read as
       -255 for about 20 blocks.
     - A 64-bit staging register. The upper-half write commits the whole
       word, and a lower-half read latches the whole word.
     - ``test=registers`` rewrites a straddling word under traffic and
       checks that every correction matches the old or the new word.
   * - O4
     - minor
     - Invalid beats in the capture window were stored as zero codes, so the
       replay saw on-count changes that the lanes never applied.
     - Invalid blocks repeat the last valid sample and are captured as such.
       Observation valid is stored per row, and only valid rows update.
     - ``test=update`` with gaps in both streams.
   * - L1
     - serious
     - A core reset cleared the register acknowledge 0.9 ns after raising
       it. The bridge caught the pulse at about 22% of phases, so a write
       ended at the written value or at the reset value depending on phase.
     - The acknowledge holds through the core reset until the synchronized
       request falls, and both outcomes are specified.
     - ``test=resets`` asserts the core reset in each cycle of a register
       transfer.
   * - L2
     - serious
     - A register reset during an access held by an update let the stale
       access complete later and pair its acknowledge with the next request.
     - The core drops an unperformed access when the request falls first,
       and the register reset's minimum length lets the core see the fall.
     - ``test=resets`` applies the register reset during a held access and
       makes an access in the first cycle after the reset.
   * - L3
     - serious
     - This channel's core reset cleared the pass-through valid and dropped
       the adjacent channel's samples.
     - The pass-through stages have no reset and flush in two cycles.
     - ``test=resets`` with a core reset during pass-through traffic, with no
       beat lost and latency two.
   * - L4
     - serious
     - A pole set took six or more transfers, and each value reached the
       stages at a different block, so blocks mixed old and new poles in a
       way that the model cannot reproduce.
     - Shadow pole registers, one commit write, and a switch bit that
       travels with the switch block, a block captured shortly after the
       commit.
     - ``test=poles`` commits a new set under traffic, and the outputs match
       the model with exactly one switch block.
   * - L5
     - serious
     - An update started one transfer after a capture arm met the fill on the
       single-port capture buffers.
     - An update start waits for a complete fill, and a capture arm waits
       for the update to end.
     - ``test=update`` arms a capture and starts an update back to back.
   * - L6
     - minor
     - Invalid beats were sent as code 0x0000 with correction -128, while the
       states assumed a held code.
     - Invalid blocks carry the held code and its correction with valid low.
     - ``test=gaps``
   * - B1
     - serious
     - The outline of 400 x 182 um gave 53.8% top utilization against the
       specification's 52%.
     - The flow derives the outline from the synthesized netlist at 52%
       and 2.2:1 (Escalante-OIC plan, Sizes).
     - Floorplan check of the placed top.
   * - B2
     - serious
     - Lane 4's chain inputs were 45 to 90 um of unbuffered wire from the hop
       register, about 50 to 65 ps more than a channel hop on the critical
       path.
     - Chain pins in the spine half of the east and west edges, hop register
       2 within 10 um of lane 4, and the tile closed with the worse chain
       feed.
     - Placed and flat timing of the lane 3 to lane 4 hop.
   * - B3
     - serious
     - A 10% derate of the macros' typical views left SRAM paths 70 to 90 ps
       optimistic at SS, where the kit's cells slow by 1.39 to 1.52.
     - Generated slow and fast views scaled by the kit's ratios (about 1.5
       and 0.75), used by the flow and sign-off, with figures marked as
       estimates.
     - Sign-off timing of every SRAM path on the generated views.
   * - B4
     - minor
     - The partial-sum delay was given as 14 - s_i, while the broadcast
       timing needs 15 - s_i.
     - The pipeline table is corrected, with lane 0's depth at 15.
     - ``test=workload``, bit-exact against the model.
   * - B5
     - minor
     - 89 spine-edge bit-slice flops of 1.35 um at B = 4 do not fit one row
       of a tile about 90 um wide.
     - Two staggered rows along the spine edge.
     - Bit-slice check of the placed tile.
   * - M1
     - minor
     - Splitting the chain hop doubles the positions to 18, beyond a 4-bit
       strap.
     - ``lane_skew`` has 5 bits. The skew and partial-sum lines hold positions
       0 to 9 only, so a split hop also deepens them and is reviewed again.
     - No run until the hop is split. ``test=workload`` covers the present
       positions 0 to 9.
   * - R1
     - serious
     - Old poles all zero, lane 7 of block m-4 steps from on-count 0 to 63,
       then constant input, so S[m-4] = 63 on-counts and S[m-3] to S[m-1] are
       zero. Block m is the first with p = 4095 (p^32 = 4064, register
       values). The recursion gives S[m] = 0, but step 3 gives 62.5, so one
       block in four is miscorrected for about 2,000 cycles and rounding then
       holds the error at 1.0.
     - The switch block restarts the branches. Steps 2 to 4 read every older
       S and ps_7 as zero.
     - ``test=poles`` and ``test_pole_commit_restarts_branches``.
   * - R2
     - serious
     - A core reset during a capture left a waiting update start that hung
       the register port, because it waited for a fill that no longer
       existed. A start before any arm hung in the same way.
     - A start with no capture complete or filling is acknowledged at once,
       does nothing and sets ``EVENTS[1]``. A start still waiting when a reset
       clears the capture gets the same check.
     - ``test=update`` starts with no capture. ``test=resets`` applies a core
       reset during a fill with a start waiting.
   * - R3
     - serious
     - The LMS error was undefined. Taken as the observation minus the
       predicted correction, it drives a correct correction back down until
       it settles at half.
     - ``obs_data`` is the signed residual after correction in 1/16 of a
       correction LSB and is the error as it stands. Escalante-OIC plan, Step
       size, gives the largest stable step when many samples of a window
       share a word.
     - ``test_lms_converges_to_one_lsb``,
       ``test_correct_words_are_not_driven_down`` and ``test=update``.
   * - R4
     - serious
     - Observation alignment moved only in steps of eight samples, so a loop
       delay of 8K + 3 samples could never be aligned.
     - A 3-bit sample offset selects each row's eight observations across
       two successive input words. The row is valid only if every word used
       is valid.
     - ``test=update`` with a non-zero offset, and
       ``test_observation_offset_aligns_odd_loop_delay``.
   * - R5
     - serious
     - A pole commit during or after a capture made the replay use states
       that the lanes never had.
     - A pole commit whose switch block comes after the capture's first
       block invalidates the capture, and an update start on it is
       acknowledged without running and reported in ``EVENTS[1]``.
     - ``test=poles`` and ``test=update`` commit during a fill and after it,
       then start an update.


Release 1.2
===========

The limit monitor of release 1.2 changes the architecture and had the same
review. One independent pass read the specification, the plan with the
monitor and the released interface document, and worked cases through the
ECO in operation, at limits and mode changes, and against its budgets. It
found no failing case in the setup budget of the new paths (about 0.6 ns
against 863.9 ps), the chain lengths, the power target, the choice of 0x00
and 0xFF as the ends of the range, or the kept and excepted cells of the
frozen check. The release 1.2 testbench adds ``test=limits``. The findings
stand as the history of release 1.2, and the ECO and its tests stay with
release 1.2.1, while release 2.0 has the monitor in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Copying the fan-in cone of the read data register from the
       resynthesized netlist replaces the whole released read multiplexer,
       about 100 sources a bit at B = 4 and some 660 cells. The ECO then
       adds about 1,000 cells against its goal of 600 and reroutes about 700
       nets at the crowded west end.
     - The patch keeps the released read expression and ORs the monitor's
       word in after it. The ECO adds gates at the inputs of the read data
       register and copies no existing cone.
     - The ECO's frozen check with its goals on cells added, cells removed
       and rerouted nets (run 53: 246 added, none removed, 486 rerouted),
       sign-off's equivalence of the ECO's netlist with the frozen netlist
       plus the ECO's cells, and the proof chain from the patched RTL to the
       routed netlist through a whole synthesis of the patched RTL.
   * - E2
     - serious
     - Sticky bits and a count clocked from the nearest leaf can sit behind
       a clock gate. The pole broadcast copy's gate opens only at a commit
       and in reset, so after a core reset 1,000 valid blocks with lane 0 at
       0xFF leave ``LIMIT_COUNT`` at 0 and ``LIMIT_EVENTS[0]`` clear.
     - The new flops are clocked from a ``clk_core`` leaf that no gate
       controls, such as the DAC output registers'.
     - ``test=limits`` on the ECO's routed netlist (sign-off's gate-level
       simulation) after a core reset with no pole commit. The ECO script
       takes each new flop's leaf from a flop that no clock gate controls,
       and refuses a top whose every ``clk_core`` leaf is gated
       (``make test-eco-refusals`` at release 1.2.1's commit).
   * - E3
     - minor
     - The nearest chain at the west end can be the ``clk_reg`` chain, and a
       ``clk_core`` flop on it races in shift by about 200 ps of insertion
       difference.
     - The new flops join the nearest ``clk_core`` chain only.
     - The scan shift simulation and trace through every chain of the
       ECO's netlist, and sign-off's hold in the ``shift`` mode.
   * - E4
     - minor
     - A release 1.2 driver on a release 1.1 block reads zero in both
       registers, as from a healthy release 1.2 channel, so a drifted
       coefficient set would be reported as clean.
     - ``LIMIT_EVENTS[31]`` reads 1.
     - The bench's read of ``LIMIT_EVENTS`` after reset, and the proof of
       the monitor's read word (Proofs of the limit monitor's rules).


Release 2.0
===========

The 10 GS/s grade of release 2.0 implements the block again at 800 ps and
changes the architecture, so it had the same review. One independent pass
read the specification, the plan with the grade, the locked limits at 800 ps,
the record *Speed grade at 1.25 GHz*, and the released interface document and
constraints. It worked cases through the grade in operation, at limits and
mode changes, and against its budgets, and found no disagreement between the
locked limits and the plan at 800 ps in the clocks, uncertainties, port
delays, layers, drop split and scaled SRAM power. The cell ceilings of the
limits stay twice the specification's estimates, although a tile of about
10,000 synthesized cells lies far below its ceiling of 44,000, and cell counts
are reported against the plan's size.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - With the limit monitor in the top's RTL and its rule proofs left on
       the patched copy of release 1.2.1, a monitor in which a same-cycle
       ``LIMIT_EVENTS`` clear wins over a hit, or in which a hit counts one
       edge late, passes the testbench, which cannot tell a one-edge shift
       at the ports.
     - The rule proofs run on the top's RTL in CI. Only the ECO script, its
       equivalence chain and its refusal tests stay with release 1.2.1.
     - The monitor's rule proofs on the top's RTL in CI
       (``tests/test_limit_monitor_proofs.py``), each seen to fail with its
       rule reversed (Proofs of the limit monitor's rules).
   * - G2
     - serious
     - The plan quoted +0.2 to +5.4 ps at global route for the tile at
       800 ps, from runs that started it at 62%. The one run at 60% read
       -0.3 ps with every cell of the chain stage's worst path already SLVT,
       and the plan ruled out the hop split with no fallback.
     - The plan gives the figure at 60% and the gain expected from global
       route to sign-off, routes and extracts the tile at 60% in the first
       full pass, and names the hop split with one more cycle of latency as
       the fallback, reviewed as a change of the interface.
     - Routed and extracted tile timing at 800 ps with three placer seeds,
       chain stage by path group (record *Release 2.0 first full pass*).
   * - G3
     - serious
     - A 9 GS/s chip floorplanned for a block of 395.7 x 177.1 um gets a
       release 2.0 block of about 397.4 x 179.0 um with moved pins if release
       2.0 replaces release 1.2.1 for both chips.
     - Release 2.0 is the 10 GS/s grade. Release 1.2.1 stays the 9 GS/s
       chip's hand-off, buildable from commit ``9e52c06``, until that chip
       takes the new outline.
     - The README's release table and Escalante-OIC integration, Releases.
   * - G4
     - minor
     - A chain input budget that gave back the hop's uncertainty without
       the feed would give every tile time that hop register 2 cannot give
       lane 4.
     - The budget is 165 + 30 - 25 = 170 ps, the worse feed, lane 4's from
       hop register 2, with the uncertainty counted once, and every tile is
       closed with it.
     - Flat setup of the hop into lane 4, in the project's flat timing
       check.
   * - G5
     - minor
     - The top's sign-off counts its input hold budgets from the mean clock
       arrival at its own registers, and flat timing from that at every
       register of the block. The speed-grade study read -1.8 and -0.5 ps of
       flat hold at SS on inputs of the top.
     - Hold at the top's inputs must pass in both sign-off and flat timing.
     - Flat hold at SS and FF on every input of the top, and the top's
       sign-off hold.
   * - G6
     - serious
     - The global routes' estimate reads the wire from a top input pin to
       its port buffer, up to 112 um long, about 20 ps slower at FF than the
       extraction, so the repair at global route saw +29 ps where the routed
       top had +13 ps, and a 20 ps margin bought 1.9 ps of input hold for
       3,114 buffers.
     - The ECO stage reads the constraints again on the extracted wires and
       pads every hold end under its own margin (10 ps at the top, 3 ps at
       the tile); the global-route margins come down to 10 and 4 ps.
     - Hold at FF by class at both levels' sign-off and in flat timing
       (``make hold-classes``), runs 93 to 95: inputs +9.1 ps at the top and
       +10.1 ps flat, no longer the thinnest class (record *Release 2.0
       closure*).
   * - G7
     - minor
     - The locked bench's coefficient model can retire the version of a
       master word that stood when a register read was granted while the
       read is in flight, so the held update fails 8 of 40 seeds at 800 ps
       on a correct design.
     - A patch to the model keeps the versions standing at the read's
       request; the bench stays locked until its next renewal.
     - ``make test-bench-patch`` at release 2.0: the locked bench failed
       seed 2, the patched one passed the 8 seeds and seeds 1 to 8 of both
       update runs at 800 and 888.9 ps. The change was taken into the lock
       for release 2.1, where ``make test-locked-bench`` covers it (H5).


Proofs of the limit monitor's rules
-----------------------------------

``test=limits`` drives a clear against a set and a count write against an
increment, but a monitor with either rule reversed and its access edge one
cycle off gives the same traces at the ports. These rules and the monitor's
other register rules (Escalante-OIC interface, Register map, Timing of writes
and Requests that meet) are therefore proved on the top's RTL with SymbiYosys
by ``tests/test_limit_monitor_proofs.py`` in CI. Release 1.2.1 proves the same
rules on its patched copy of the RTL. Every rule but the last is proved by
k-induction from any start state, so its proof is not bounded by a trace
length, and the last is a check of the top's reset fan-in. Each one fails,
with a counterexample for the proofs, on a copy of the RTL in which its rule
is reversed.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Rule
     - Proved on
     - Fails on
   * - A ``LIMIT_EVENTS`` write performed at edge p clears each bit written as
       one at p + 1, except a bit that a block sent at p - 1 sets at the same
       edge, which stays set.
     - the monitor
     - clear over set
   * - A ``LIMIT_COUNT`` write performed at edge p loads the written value at
       p + 1, and the increment due at that edge is lost.
     - the monitor
     - increment over write
   * - Without a count write or a reset, the count stays at 0xFFFF and
       otherwise steps by at most one.
     - the monitor
     - a count that wraps
   * - A block sent at edge e sets its lanes' bits and steps the count at
       e + 2 and not before.
     - the monitor
     - the hit one edge late, and one edge early
   * - A block sent with ``dac_valid`` low changes neither register.
     - the monitor
     - invalid blocks counted
   * - A core reset at the monitor in the cycle of edge p clears both
       registers at p + 1, whatever write or hit meets it.
     - the monitor
     - the reset keeping the sticky bits, and the count
   * - The read word holds the sticky bits and a set bit 31 at 0x0003, the
       count at 0x000A, and zero at every other address.
     - the monitor
     - bit 31 read as zero
   * - Both registers hold their reset values from the third edge after
       ``rst_core_n`` falls, and no block sent before the reset ends sets
       them.
     - the top with every unit but the reset synchronizer, the DAC output
       register and the monitor cut at its ports, for core resets of two
       cycles or more
     - the monitor's reset tied low, and ``dac_valid`` kept through the
       reset
   * - The monitor's reset depends on ``rst_core_n`` and ``clk_core`` only.
     - the top, by the monitor's reset fan-in
     - ``rst_reg_n`` joined to the monitor's reset
   * - A write at 0x0003 or 0x000A reaches the monitor in the cycle in which
       the register block performs it, and only on a write, while the bridge
       holds the access stable.
     - the register block, by k-induction
     - the write one edge late, a write on reads, and the ``EVENTS`` decode
       widened to 0x0003
   * - The monitor's ``dac_valid`` and ``dac_corr`` inputs are the top's DAC
       output ports, so the edge e of a sent block is the edge at the
       monitor.
     - the top, by the monitor's input connections
     - a registered copy of ``dac_valid``, and of ``dac_corr``

The proofs do not reach the routed netlist, which sign-off compares with the
RTL. Of the register reset they show only that it stays out of the monitor's
reset. What it does to an access in the bridge and the register block is left
to the bench.


Release 2.1
===========

The spare cells of release 2.1 change the layout of both levels and add a
procedure for metal-only changes, so they had the same review. One
independent pass read the specification, the plan with the spare cells and
their rehearsals, release 2.0's closure record and the locked files, and
worked cases through the clusters, the scan chains, the hold margins, the
rehearsals' sign-off and the bench's renewal.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - Spare flops kept off the scan chains and counted apart by the scan
       check would let the rehearsal's sticky ``LIMIT_EVENTS[30]`` become a
       functional register on no chain, which full scan forbids, and no
       check would notice.
     - Spare flops are scan flops on ``clk_core``'s free-running branch with
       tied data, stitched by location into the nearest ``clk_core`` chain
       as ordinary links. The scan check has no exception for them.
     - Scan shift through all 4 tile and 48 top chains with the 42 and 144
       spare flops in them (``make check-scan``), and through the top
       rehearsal's netlist, in which the used spare flop stays in its chain
       (``make rehearsals``).
   * - H2
     - minor
     - A tile ECO hold margin of 3 ps against a measured loss of 3.51 ps
       would let an input padded to +3 ps read under zero at sign-off.
     - Each ECO margin is at least the worst loss of any class from the ECO
       stage's timing to sign-off's. The tile's margin is 5 ps, over the
       4.33 ps that release 2.0's inputs lost in a 30 ps window. Each class
       is compared with release 2.0, and a loss of more than 3 ps is traced.
     - ``make check-hold-margin`` (losses by class against the ECO margin)
       and ``make hold-classes`` at both levels and flat, record *Release
       2.1 spare cells*.
   * - H3
     - minor
     - A rehearsal that bounds only the four cell figures would pass a change
       whose router also moves neighbours and clock trunks and rewrites many
       metal layers.
     - A ``nets_rerouted`` goal is written into each rehearsal's
       configuration before its first run, and the record names the metal
       layers that changed.
     - The rehearsals' frozen check and goals, and the changed layers that
       ``scripts/changed_layers.py`` reports.
   * - H4
     - minor
     - Spares written into the RTL would be taken apart by the floorplan's
       tie-fanout repair, which gives each tied pin its own tie cell (about
       20 a cluster, 1.5% more cells in the tile).
     - Spares enter in the flow after the floorplan's tie repair and before
       global placement, with one tie-high and one tie-low cell a cluster.
     - ``make check-spares``: 12 cells and 2 tie cells in every cluster, every
       tied input on its own cluster's tie net.
   * - H5
     - minor
     - With the bench's model change locked, the test that applies its patch
       and expects the 8 seeds to fail on the bench without it fails on every
       landing.
     - The patch and its test are retired with the lock's renewal. A test of
       the locked bench takes their place.
     - ``make test-locked-bench`` in CI: the held update passes at 800 ps with
       seeds 2, 11, 17, 21, 26, 29, 35 and 39, and fails on a flipped and on
       a stale register read.


Release 2.2
===========

Release 2.2 changes how the flow extracts its routed layouts and derives its
hold margins again, so it had the same review. One independent pass read the
specification, the plan with the correlation of the flow's extraction, release
2.1's record and its two extractions of each level, and worked cases through
the parasitics, the hold margins at both corners, the inputs' slack, the
global-route margin and the spare lattice.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - serious
     - The flow's SPEF already holds the kit's via resistance and its summed
       resistance is within 2% of sign-off's, while its capacitance is 11.5%
       (tile) and 7.6% (top) higher with another split between ground and
       coupling. Setting via resistance in the flow would leave the gap and
       the 0.5 ps aim out of reach.
     - The two SPEFs are compared net by net first. No setting of the
       router's extraction closes the gap, so every extraction of the flow is
       OpenROAD's, with the kit's rules and via resistances, and the router's
       failure is recorded with its figures. No scaling factor.
     - ``scripts/compare_spef.py`` on release 2.1's and 2.2's layouts
       (``make correlation``), tools' log of the extraction settings, record
       *Release 2.2 extraction correlation*.
   * - J2
     - serious
     - Hold at SS is repaired with the same margin and not compared. After
       the top's ECO the flow read +20.8 ps at SS and sign-off +18.33 ps, so
       an SS end padded to +1 ps with that loss would read -1.5 ps.
     - Hold is compared end by end at SS and at FF in both modes, and each
       class's margin is the larger residual of the two corners plus the
       level-to-flat term.
     - ``make correlation`` (both modes, setup at SS, hold at SS and FF) and
       ``make check-hold-margin`` at both corners in the release run.
   * - J3
     - serious
     - The top's inputs land at the ECO margin, and the integration notes give
       their +8.6 ps to the chip as its allowance for early arrival. A 1 ps
       margin would leave ``smp_*`` and ``thru_in_*`` near +1 ps, so a chip
       built to release 2.1 would fail hold when 2.2 replaces it.
     - The inputs keep at least release 2.1's hold slack at each corner. The
       ECO stage repairs them to an allowance of their own above its margin
       (``ECO_INPUT_HOLD_ALLOWANCE``); only the internal classes get the
       lowered margin.
     - ``make check-hold-margin`` (input floors of release 2.1 at SS and FF)
       and ``make hold-classes`` at both levels and flat.
   * - J4
     - minor
     - Margins set on one layout before the floorplan changes are not measured
       again, and the rule drops the level-to-flat term and the ECO stage's
       accepted short ends.
     - ``make check-hold-margin`` runs at SS and FF on the release layouts in
       the release run, with the flat term.
     - The release run.
   * - J5
     - minor
     - Deriving the global-route margin from all classes would raise the
       top's to about 16 ps (release 2.0 measured 10 to 20 ps, costing 2,173
       cells), against the aim of fewer hold buffers.
     - It is derived from register and macro paths only.
     - Hold buffers by level against release 2.1 in the record.
   * - J6
     - minor
     - Stacked spare pairs also stand beside the master copy (3.7 um apart).
       Dropping one of each pair to keep a full pitch would raise the spine's
       largest distance from 24.4 to about 25.6 um, over the 25 um bound.
     - A minimum distance of half the pitch. A displaced lattice point moves
       along its row or column to the nearest free place that keeps it.
     - ``make check-spares`` (smallest distance between clusters, and the
       distance bounds).
   * - J7
     - minor
     - Comparing total capacitance and summed resistance alone can match
       while the split between ground and coupling differs twofold, which a
       chip's crosstalk analysis reads.
     - Ground and coupling capacitance are compared per net as well.
     - ``scripts/compare_spef.py``.


Release 2.3
===========

Release 2.3 changes the top's reset handling, so it had the same review. One
independent pass read the specification, the plan's clocks and resets, the
interface's reset rows, the changed RTL, constraints and crossing entries,
and worked cases through each reset alone and both together in every phase of
an access, power-up from random states in both orders of release, and scan,
in simulation cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - minor
     - The interface's row for both resets together says that an access the
       core had not performed is performed only if the core reset ends before
       the third ``clk_core`` edge after ``rst_reg_n`` falls. A write that
       waits out a core reset is performed six edges after ``rst_core_n``
       rises, and the compute side drops it from the third edge after
       ``rst_reg_n`` falls, so whenever the resets overlap it is dropped and
       the condition decides nothing.
     - The row says that such an access is dropped.
     - ``tests/reset_order_tb.sv`` with the core released 3 to 8 cycles
       after ``rst_reg_n`` falls, an extra bench of the top's sign-off.
   * - K2
     - minor
     - The plan said that a request left from power-up or from before the
       register reset never reaches the register block. A write forwarded
       before the fall is performed in a cycle that begins up to the second
       ``clk_core`` edge after it, and from a random power-up state an access
       is performed in the first cycle.
     - The plan gives the edge from which the compute side takes no request,
       and that the core reset clears what is performed before it at
       power-up.
     - ``make check-power-up`` and ``make check-xprop`` in both orders.
   * - K3
     - minor
     - The constraints bounded ``rst_reg_n`` to 4 ns at the front end, so the
       forwarded request could clear 16 ns after the fall and its
       synchronized copy fall 18.4 ns after it, later than the 16.8 ns at
       which the compute side could take a request again. With 3.95 ns on
       that path in a copy of the bridge, 6 of 90 phases of the fall let the
       dropped write reach the register block (it was not performed), and 30
       left ``reg_ack`` high at the third ``clk_reg`` edge.
     - ``rst_reg_n`` is bounded to one ``clk_core`` period at both
       synchronizers, and the plan's derivation counts that bound (request
       low in the core by 15.2 ns, no request taken before 17.6 ns).
     - Sign-off's ``constrained`` and ``exceptions`` checks.
   * - K4
     - minor
     - No locked run makes a register write that both resets meet, so the
       mutant that holds the compute side's synchronizer of ``rst_reg_n``
       inactive survives the testbench.
     - An extra bench of the top abandons a write with a register reset while
       the core is in reset.
     - Sign-off's ``mutants`` check, where extra benches count outside a
       release.
   * - K5
     - minor
     - The plan's reset table said that ``rst_reg_n`` keeps everything in the
       ``clk_core`` domain, and the integration notes that each reset reaches
       only its own domain's synchronizer.
     - Both corrected.
     - \-
