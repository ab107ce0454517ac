Release 2.3 reset mends
=======================

Release 2.3 is release 2.2 with two faults of the top's reset handling mended, and the top laid
out again with them. The tile, its RTL and its layout are release 2.2's. Every run used the
Makefile's thread counts (4 for the tile, 8 for the top).

The two faults
--------------

Run 108 ran the new tests on release 2.2's RTL in a checkout of its own, with the renewed locked
testbench. The locked core-reset run writes ``LMS_STEP`` during an update, so that the
update holds the write, and meets the hold with a core reset of 8 cycles::

    BENCH FAIL cycle 25794: LMS_STEP written during an update, held, and met by a core reset
    (00000008): read 00000000, expected 00000009

The LMS unit took the synchronized core reset directly, one edge before the register block and the
bridge, which take a copy one edge later. At the first edge of the reset ``busy`` fell, so the
register block, still in EXECUTE with ``access_valid`` high, performed the held write and the
bridge acknowledged it, and at the next edge the block's own reset cleared the register. The
capture, the coefficient store, the block state and the switch counter already take the one-edge
copy, and no other state that holds or performs an access does, so only the LMS unit changed: it
now keeps its own copy (``update_reset``). Its last word of an interrupted update is then written
one cycle later, to all nine copies, as the interface states.

The power-up fault was shown by the directed simulation (``make check-power-up``), which starts
with the bridge holding a forwarded write of 0x7FF to ``OBS_ALIGN`` and every other flop at zero,
and by the four-state simulation on the synthesized netlists, which now makes an access after the
resets::

    unrequested write of 000007ff at 0009 performed at clk_core edge 15 (11.60 ns), rst_reg_n 0
    OBS_ALIGN read after power-up returned 000007ff (reset value 00000000), 1 accesses performed
    without a request
    FAIL power-up, rtl

    order core_first: rst_core_n rises after 8 clk_core cycles, rst_reg_n after 4 clk_reg cycles
    reg_ack is x after clk_reg edge 10
    handshake: no rise of reg_ack within 64 clk_reg cycles of the write request (reg_ack is x)
    FAIL four-state reset, synth, core_first

The RTL run of the four-state simulation passed in both orders, since the simulator takes the else
branch of an ``if`` on an unknown condition, and the run with ``rst_reg_n`` released first passed
on the netlist too, since the core reset still held the compute side while the request was
unknown. The compute side of the bridge was held off only by the core reset, and the forwarded
request and held word have no reset until ``rst_reg_n`` has passed the front end's synchronizer.
The core left its reset about 9.6 ns after power-up and took the request before the register
reset had cleared it. The bridge now has a second synchronizer of ``rst_reg_n`` on ``clk_core``,
which clears ``access_valid`` and closes the capture of the held word while the register reset is
in effect, and its crossing has its own entry in the sign-off configuration.

With both mends all nine runs of the locked testbench passed, both orders of the four-state
simulation passed on the RTL and the synthesized netlists, and the power-up simulation read
``OBS_ALIGN`` at 0.

Review and tests
----------------

The reset change had its own review (Escalante-OIC design review, Release 2.3, K1 to K5). It found
two sentences of the documents that the RTL does not bear out, the minimum length of ``rst_reg_n``
derived for a reset input that the constraints let arrive 4 ns late, and a mutant that the locked
runs let survive. ``rst_reg_n`` is now bounded to one ``clk_core`` period at both synchronizers.

The mutant run of the top on the mended RTL drew the new synchronizer::

    note: survivor 107 (control): rtl/oic_reset_sync.sv:11:
    u_register_bridge.u_register_reset_core_sync.first_stage stuck at 0

An extra bench of the top (``tests/reset_order_tb.sv``) abandons a register write with a register
reset while the core is in reset and releases the core 3 to 8 cycles after ``rst_reg_n`` falls. It
passes on the mended RTL, also from random start states (80 runs), fails in each of its four runs
without the synchronizer, and caught mutant 107 in the next mutant run, which left only the
broadcast clock gate (96) as a survivor, proved to change no output.

Layout
------

Run 109 laid both levels out with the mended RTL and the first constraint of the compute side's
synchronizer (one ``clk_core`` period to it, 4 ns to the front end's). The tile's routed DEF was
release 2.2's, byte for byte, and its sign-off gave release 2.2's figures. The top passed every
sign-off check but ``levels``, which needs the tile's own run beside it, at +27.6 ps of setup and
+9.7 ps of hold at FF. Its power (110.1 mW) left out the tiles' own runs for the same reason, and
the run was not recorded.

Run 110 bounded ``rst_reg_n`` to one ``clk_core`` period at both synchronizers (K3). The changed
constraints moved the top's placement, and the ECO stage failed::

    u_ingress.input_code[7][7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  208.9  208.7   -0.2 (VIOLATED)
    eco after, fast: setup 0 failing, 0 inside 20 ps, worst 198.3 ps; hold 1 failing, ...
    Error: eco.tcl, 260 eco: 1 timing and limit violations remain over the corners

The repair had padded the input 1 ps past its target on the estimated wires of its new cells, and
their detailed routes took 1.2 ps more. The ECO stage now runs a second round on its own extraction
when ends remain under their targets. Here the second round resized one cell and rerouted two
nets, and the stage closed at +2.4 ps over its margin. The clock report of that layout then failed::

    clock pins of the 8 copies: spread 23.2 ps (at most 20)
    FAIL clock report ff: the copies' clock pins spread over 23.2 ps

The tree builder gives each tile's clock pin a leaf buffer of its own but balanced the tiles
coarsely: the east half of its macro tree, with tiles 2, 3 and 7, arrived 15 to 20 ps before the
west half, 22.7 ps apart after the tree. A step after the tree now sizes each tile's leaf buffer
for the arrival nearest to the latest tile's at SS and adds a second buffer at a pin that stays
more than 3 ps early (lane 7's). After the tree the pins lay 5.2 ps apart.

Run 111, with that step, passed sign-off at both levels (SIGNOFF PASS, tile 28 checks, top 29)
and every project check but one::

    inputs at sign-off: worst +19.98 ps at u_ingress.input_code[7][11]$_DFF_P_/D (from
    smp_code[123]), floor 21.53 ps, UNDER the floor
    FAIL ECO hold loss of oic_top at ss

The constraints give every input one minimum delay at both corners, so the inputs' allowance in the
ECO stage binds at FF. This input needed no hold buffer at FF (+10.2 ps) and kept 19.98 ps at SS,
under release 2.1's floor of 21.53 ps, while release 2.2 read +26.16 ps on its SS inputs. A second
pass of the ECO stage with the slow corner alone now repairs the top's inputs to an allowance of
20 ps above the margin at SS, 22 ps in the stage's timing, which read every input under 30 ps at
SS 0.39 to 2.98 ps worse than sign-off in run 111.

Run 112 laid both levels out with that pass. The first pass of the top's ECO stage gave run 111's
result, and the second found the one input under its SS target::

    eco before, slow: setup 0 failing, 0 inside 20 ps, worst 39.5 ps; hold 1 failing, 0 inside 2 ps, worst -0.4 ps; ...
    eco: 1 cells added, 0 resized or moved, 2 nets to route again
    eco after round 1, slow: setup 0 failing, 0 inside 20 ps, worst 39.5 ps; hold 0 failing, 0 inside 2 ps, worst 3.3 ps; ...

The tile has no such pass, and its routed DEF stayed release 2.2's. Run 112's sign-off was stopped
for the release run, which rebuilt the same layouts.

Release run
-----------

Release 2.3 is commit ``b282698``. Run 113 was one ``make signoff SIGNOFF_FLAGS=--release`` of a
fresh clone of it, with the locked files beside it and an empty build folder, in 85 minutes 22
seconds, exit 0. It rebuilt both levels with the same routed DEF and netlist as run 112 at each
level, byte for byte, and signed them off under the release bars::

    SIGNOFF PASS oic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS oic_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record passed against run 111's figures (19 of 19 within 2%). Every project check passed
in the same run: the scan shift, the four-state reset in both orders on the RTL, the synthesized and
the routed netlists, the power-up simulation, flat timing, the summed drop, the SLVT share, the
clock report, the spare cells, ``make correlation`` (the final parasitics equal to sign-off's on
all 13,568 and 44,724 nets) and ``make check-hold-margin`` at SS and FF, and both routed netlists
were proved equivalent to the RTL. ``runs/signoff/`` keeps the two reports and the excerpts of the
correlation and the hold margins. CI in a fresh clone of the same commit passed its 10 steps in 18
minutes, beside the release run.

.. list-table:: Release 2.2 (run 105) against release 2.3 (run 113), top
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Setup at SS (sign-off)
     - +35.0 ps
     - +39.9 ps
   * - Hold at FF (sign-off)
     - +9.0 ps
     - +8.3 ps
   * - Worst hold at FF: inputs, registers, macros, scan links
     - +9.0, +10.9, +11.6, +10.7 ps
     - +9.3, +12.3, +15.9, +8.3 ps
   * - Inputs' hold at SS (sign-off)
     - +26.16 ps
     - +23.69 ps
   * - Hold buffers: after the tree, global route, ECO stage
     - 166 + 6,031 + 19 = 6,216
     - 390 + 4,708 + 19 = 5,117
   * - Cells counted by the stage report
     - 41,478
     - 40,296
   * - Cell area (stage report)
     - 6,037.5 um²
     - 5,932.7 um²
   * - Power on the workload at TT (own cells)
     - 16.68 mW (138.69 mW in all)
     - 16.68 mW (138.69 mW in all)
   * - SLVT share
     - 8.3% (19.4% over the chip)
     - 7.2% (19.2% over the chip)
   * - Tile clock pins apart, SS and FF
     - 17.1, 11.9 ps
     - 8.8, 15.2 ps
   * - Spine registers at the lane ports, SS and FF
     - 19.9, 10.0 ps
     - 15.7, 21.1 ps
   * - Flat timing: setup SS, hold SS, hold FF, into lane 4
     - +24.7, +21.1, +7.0, +75.3 ps
     - +24.7, +20.9, +7.0, +67.9 ps
   * - Summed drop, VDD and VSS
     - 0.912%, 0.898%
     - 0.911%, 0.896%

Not run or open
---------------

- The top's metal-only rehearsal was not made on release 2.3's layout: on run 111's it took the
  same spares, rerouted 19 nets (bound 36) and passed the scan shift, and its sign-off was stopped
  to free the machine for the release run. The tile's was signed off on run 111's tile, which is
  release 2.2's.
- The hand-off constraints were written and read back on run 111's layouts, not on the release's;
  at SS they count the top's budgets from ``u_capture.obs_word[60]``, 0.16 ps from the mean arrival,
  where sign-off takes ``u_lms.branch[3].u_branch.partial[8]``, 0.002 ps from it.
- ``make test-eco`` was run on run 111's tile, whose layout is the release's: the repaired case,
  the unrepairable one (now over two rounds) and the one without parasitics passed, and the case
  whose route is cut short still leaves no violation, a listed miss.
- The loss from global route to the ECO stage on the top's register and macro paths is 12.68 ps
  at FF, 0.68 ps over the 12 ps margin in use, which the check reports and does not fail.
