=========================
Escalante-OIC integration
=========================

``oic_top`` is the output-impedance corrector of one DAC channel, hardened on
ASAP7 as a block with one supply pair, VDD and VSS. The direct-RF chip holds
one instance for each of its four channels. Inside the block, eight copies of
the lane tile ``oic_tile`` stand in two rows of four around a spine that
holds the eleven SRAMs and the logic common to all lanes. The chip places and
routes the top alone, and the tile's views serve the top's hierarchy in the
chip's timing, GDS merge and LVS. The ports, the register map and the outcome
wherever requests meet are specified in Escalante-OIC interface, and the
function in Escalante-OIC plan.


Releases
========

Two releases serve the two grades of the chip, release 2.3 at 10 GS/s and
release 1.2.1 at 9 GS/s. Release 2.3 replaces release 2.2, which replaced
release 2.1, and the table keeps both for comparison. All four have the same
ports, register map, pin order, layers, supplies and latency in cycles, and a
release 1.2 driver works with all of them.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Figure
     - Release 2.3
     - Release 2.2
     - Release 2.1
     - Release 1.2.1
   * - DAC rate, ``clk_core``
     - 10 GS/s, 800 ps (1.25 GHz)
     - 10 GS/s, 800 ps (1.25 GHz)
     - 10 GS/s, 800 ps (1.25 GHz)
     - 9 GS/s, 888.9 ps (1.125 GHz)
   * - Release run
     - run 113, commit in the README's Releases
     - run 106, commit ``b93b58f``
     - run 100, commit ``d81dba5``
     - run 81, commit ``9e52c06``
   * - Hand-off views
     - ``make handoff`` at the release commit
     - ``make handoff`` at commit ``b93b58f``
     - ``make handoff`` at commit ``d81dba5``
     - ``make handoff`` at commit ``9e52c06``
   * - Outline
     - top 397.44 x 179.01 um, tile 90.72 x 35.64 um
     - the same as release 2.3
     - the same as release 2.3
     - top 395.712 x 177.12 um, tile 90.288 x 35.1 um
   * - Pin positions
     - Escalante-OIC interface, Pin order
     - the same as release 2.3
     - the same as release 2.3
     - the same order, with the centres of the interface document at commit
       ``9e52c06``
   * - Limit monitor
     - in the top's RTL
     - in the top's RTL
     - in the top's RTL
     - functional ECO on the routed top of release 1.1
   * - Spare cells
     - 21 clusters in the tile, 64 at the top (Spare cells and metal-only
       changes)
     - 21 clusters in the tile, 64 at the top
     - 21 clusters in the tile, 72 at the top
     - none
   * - Register access across resets
     - Escalante-OIC interface, Reset at the port
     - a write held by an update is lost when a core reset meets the hold,
       and an access left in the bridge at power-up can be performed
     - the same as release 2.2
     - the same as release 2.2

Release 2.3 is the 10 GS/s grade and the main line, and it replaces release
2.2 in place. Its outline, pins, pin order, port budgets and modes are the
same, and the LEF pins, supply pins and pin order file of its views match
release 2.2's exactly. For the chip it differs from release 2.2 in these
points:

- Register accesses across resets (Escalante-OIC interface, Reset at the port
  and Requests that meet). A register write that an update holds stays
  unacknowledged through a core reset and is performed after it, where
  release 2.2 acknowledged it in the reset and lost it. The core performs no
  access while the register reset is in effect, so after power-up, with the
  resets released in either order, it performs no access that the master did
  not make. ``rst_reg_n`` reaches a second synchronizer, on ``clk_core``, and
  inside the block both reset inputs are bounded to one ``clk_core`` period.
- The top's layout is new, and the tile's is release 2.2's. Timing, power,
  clock arrivals, the delays of the hand-off constraints, the drop and the
  scan chain lengths of the top are therefore given anew in these notes. The
  tiles' clock pins are balanced after the clock tree (Clocks).
- The clock tree paths of the top's Liberty views change with its new clock
  tree, ``clk_reg`` by up to 18.0 ps at SS and 11.0 ps at FF (Clocks). The
  tile's do not change. A chip that balanced its clock tree to release 2.2's
  views must balance it again to release 2.3's.

The hold slack of the block's inputs, which is the chip's allowance for early
arrival, is at least release 2.1's at each corner at the top's sign-off (Port
budgets). Release 2.2's figures are those of these notes at commit
``0cf1723``, and release 2.1's at commit ``714c5ba``.

The outline of releases 2.0 to 2.3 is larger than release 1.2.1's and the
pins move with it, so none of them can replace release 1.2.1 in place. Release
1.2.1 remains the 9 GS/s chip's hand-off until that chip takes the new
outline. It builds from its commit, and its figures are those of these notes
at commit ``dd7bb43``, which recorded it. A netlist closed at 800 ps also
meets 888.9 ps.

The figures in the rest of this document are those of release 2.3. Its
layouts are those of run 113, its release run, which is one ``make signoff
SIGNOFF_FLAGS=--release`` of a fresh clone of the release commit with an empty
build folder. It signs both layouts off under the release bars, together with
the project's own checks and both equivalence proofs (record *Release 2.3
reset mends*). Figures that rest on the SRAMs' generated views are estimates
(Estimates).


Instances
=========

``oic_top`` has no parameters. The chip connects its clocks, resets, supplies
and ports as Escalante-OIC interface, Ports, lists them, with ``clk_core`` at
the DAC rate over eight and ``scan_en`` low in functional operation. The
pass-through bus carries the adjacent channel's sample bus from this block's
south edge to its north edge. The views are drawn in R0, with the sample
inputs on the south edge and the DAC outputs on the north edge, and the
coordinates below and in the pin order file are given in that frame.

``oic_tile`` is instantiated only inside the top, as ``u_lane0`` to
``u_lane7``. Lanes 0 to 3 stand in the lower row in R0 and lanes 4 to 7 in
the upper row mirrored about the x axis (MX), so that column c holds lanes c
and c + 4. All eight are one layout and one netlist, and a static strap on
``lane_skew`` gives each tile its chain position.


Hand-off views
==============

``make handoff`` writes the views of each level into ``build/handoff/oic_top``
and ``build/handoff/oic_tile``.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Files
     - Serves
   * - Layout
     - ``LEVEL.gds``
     - GDS merge, DRC and LVS. The top's GDS contains the tile's layout. It
       refers to the SRAM cells by name but holds no layout for them, since
       the kit has none.
   * - Abstract
     - ``LEVEL.lef``
     - Floorplan, placement and routing of the level above.
   * - Timing models
     - ``LEVEL_MODE_CORNER.lib`` for the modes ``func`` and ``shift`` and
       the corners ``ss`` and ``ff``, and ``LEVEL_tt.lib``
     - Timing with the level as a macro. Each mode and corner's view is
       written in a session of its own, from the mode's constraints without
       the input driver, and its clock pins carry the clock tree path that a
       tree builder takes as the macro's insertion delay. The typical view
       serves power and holds the arcs of both modes.
   * - Netlist
     - ``LEVEL.v``
     - Flat timing, gate-level simulation and the LVS source. The top's
       netlist instantiates ``oic_tile`` and the SRAM cells by name.
   * - Parasitics
     - ``LEVEL.spef``
     - Flat timing with the routed netlist. The file is OpenROAD's extraction
       of the final layout with the kit's rules and via resistances, as
       sign-off extracts it, and equals sign-off's file in every net (total,
       ground and coupling capacitance and resistance), which ``make
       correlation`` checks. The router's own extraction, which read 11.5%
       more net capacitance at the tile and 7.7% more at the top on these
       layouts, is no longer handed off.
   * - Constraints
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift`` and
       the corners ``ss`` and ``ff``
     - Timing of the routed netlist in each mode, as plain SDC with numbers
       and a comment beside each exception.
   * - Pin order
     - ``oic_top_pins.csv`` (top only)
     - The serializer side, the sample source and the adjacent channel.
   * - SRAM timing models
     - ``memories/*_ss.lib``, ``*_tt.lib``, ``*_ff.lib`` (top only)
     - The generated views of the two SRAMs (Estimates).

``make handoff`` reads each constraints file back in a fresh timer session on
the hand-off netlist, Liberty and parasitics. It fails on a name that matches
nothing, on any finding of ``check_setup`` other than the two reset inputs,
whose paths are bounded by ``set_max_delay``, and on a worst slack that
differs from the one read with the project's own constraints. It writes the
pin order file from the top's routed DEF (``scripts/pin_order.py``), with the
layer, centre and size of every north and south pin, and fails unless the
file matches the table of Escalante-OIC interface, Pin order. The west and
east pins are given by the LEF alone.

A flat reading of the top also needs the kit's ``fakeregfile_64x64.lef`` and
``fakeram_256x128.lef``, and for simulation the project's SRAM models in
``tb/macros``, since the kit's models have the wrong ports or OR their writes
(Escalante-OIC plan, Memories).


Port budgets
============

The port budgets of Escalante-OIC interface, Ports, count from the mean clock
arrival at the top's registers, taken midway between early and late arrival.
In the hand-off constraints each budget is a plain number that already
includes the clock arrival at one reference register, the register nearest
that mean, so the files need no ``-reference_pin`` or internal pin name. The
head of each file names its reference register. A maximum input delay is the
budget plus the late arrival there and a minimum input delay the early
arrival. A maximum output delay is the budget less the late arrival and a
minimum output delay the early arrival negated. The figures below are those of
the hand-off constraints written on run 111's layouts, whose clock arrivals
equal those of the release run's (``make check-clocks``).

.. list-table::
   :header-rows: 1
   :widths: 14 8 48 15 15

   * - Clock
     - Corner
     - Reference register
     - Early
     - Late
   * - ``clk_core``
     - SS
     - ``u_capture.obs_word[60]``
     - 292.891 ps
     - 338.998 ps
   * - ``clk_core``
     - FF
     - ``u_block_state.g_branch[2].state[0][15]``
     - 174.013 ps
     - 201.262 ps
   * - ``clk_reg``
     - SS
     - ``u_register_bridge.forward_request``
     - 135.193 ps
     - 154.517 ps
   * - ``clk_reg``
     - FF
     - ``u_register_bridge.reg_rdata[23]``
     - 77.952 ps
     - 91.466 ps

The functional ports then carry these delays in ``oic_top_func_ss.sdc`` and
``oic_top_func_ff.sdc`` (the ``shift`` files give the same numbers for these
ports).

.. list-table::
   :header-rows: 1
   :widths: 36 16 24 24

   * - Ports
     - Budget
     - SS, maximum and minimum
     - FF, maximum and minimum
   * - ``smp_valid``, ``smp_code``
     - input 320 ps
     - 658.998, 292.891 ps
     - 521.262, 174.013 ps
   * - ``thru_in_valid``, ``thru_in_data``
     - input 440 ps
     - 778.998, 292.891 ps
     - 641.262, 174.013 ps
   * - ``obs_valid``, ``obs_data``
     - input 400 ps
     - 738.998, 292.891 ps
     - 601.262, 174.013 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input 1.8 ns
     - 1,954.517, 135.193 ps
     - 1,891.466, 77.952 ps
   * - ``dac_valid``, ``dac_code``, ``dac_corr``
     - output 360 ps
     - 21.002, -292.891 ps
     - 158.738, -174.013 ps
   * - ``thru_out_valid``, ``thru_out_data``
     - output 440 ps
     - 101.002, -292.891 ps
     - 238.738, -174.013 ps
   * - ``reg_ack``, ``reg_rdata``
     - output 1.8 ns
     - 1,645.483, -135.193 ps
     - 1,708.534, -77.952 ps

The input budgets assume a BUFx4_ASAP7_75t_L driving each input, and the
output budgets a load of 10 fF on each output, about 50 um of wire to an input
buffer. The chip's tree must clock the registers that drive and capture the
block's ports as late as the mean arrival at the block's registers (Clocks),
which is what a tree builder does when it takes the clock tree path of the
Liberty views as the block's insertion delay.

The block was closed with a minimum input delay of 0 ps from the reference
arrival on every input, so it needs no hold time from outside beyond that. An
input launched by a ``clk_core`` or ``clk_reg`` edge must not change at the
block's pin before that edge reaches the reference register (its early
arrival above). The hold slack of the inputs is all the margin that an input
has for arriving early. Release 2.1's figures at each level's sign-off are
the floors that ``make check-hold-margin`` holds later releases to, so that a
chip built to release 2.1 keeps its margin: 21.53 ps at SS and 8.57 ps at FF
at the top, and 20.75 ps at SS and 5.01 ps at FF in the tile.

.. list-table:: Worst input hold
   :header-rows: 1
   :widths: 14 8 30 24 24

   * - Level
     - Corner
     - Sign-off
     - Flat timing
     - Release 2.2
   * - ``oic_top``
     - FF
     - +9.31 ps, ``reg_wdata[28]`` to ``u_register_bridge.held_wdata[28]``
     - +9.31 ps, the same path
     - +9.04 ps at sign-off, +9.04 ps flat, ``reg_wdata[10]`` to
       ``u_register_bridge.held_wdata[10]``
   * - ``oic_top``
     - SS
     - +23.69 ps, ``smp_code[124]`` to ``u_ingress.input_code[7][12]``
     - +24.49 ps, the same path
     - +26.16 ps at sign-off, ``reg_wdata[10]`` to
       ``u_register_bridge.held_wdata[10]``, +21.55 ps flat,
       ``smp_code[95]`` to ``u_ingress.input_code[5][15]``
   * - ``oic_tile``
     - FF
     - +6.13 ps, ``lane_coef_data[34]`` to ``u_correction.coefficient[34]``
     - \-
     - +6.13 ps at sign-off
   * - ``oic_tile``
     - SS
     - +20.75 ps, ``lane_pole_power[23]`` to
       ``u_full_state.lane_branch[1].one[6]``
     - \-
     - +20.75 ps at sign-off

Flat timing counts the budgets from the mean arrival over every register of
the block, tiles included, and the top's sign-off from the mean over the top's
own registers, so the two readings differ. The chip drives only the top's
inputs, and its allowance is the smaller of the two readings at each corner,
+9.3 ps at FF and +23.7 ps at SS, at or over every floor
(``make check-hold-margin``, run 113). In flat timing the tile's inputs are
paths inside the block, so the table gives no flat figure for them. The tile's
``scan_in`` ports are counted with the scan links and read +15.4 ps at SS and
+7.2 ps at FF.


Clocks
======

Both clocks enter as ports and are buffered inside the block. ``clk_core``
enters at the centre of the south edge and feeds the top's registers, the
eight tile clock pins and a separate buffer at each SRAM. ``clk_reg`` enters
on the west edge and feeds only the register bridge's front end. The
arrivals below are the clock report's (``make check-clocks``, run 113,
routed and extracted), each the midpoint of a register's early and late
arrival. They count from the input of the BUFx4_ASAP7_75t_L that the
constraints place in front of each clock port. On the same layouts the flow's
stage report of the routed top, which reads the tiles as their views, gives
the top's registers within 0.1 ps of these figures at SS and 0.6 ps at FF,
and the tile clock pins 1.9 to 2.5 ps earlier. The spare flops are
``clk_core`` registers like any other (Spare cells and metal-only changes),
128 at the top and 42 in each tile.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Clock and sinks
     - SS
     - FF
   * - ``clk_core``, the top's 7,217 registers
     - 304.5 to 331.5 ps, mean 316.1 ps
     - 178.3 to 197.9 ps, mean 187.7 ps
   * - ``clk_core``, the tiles' 18,208 registers
     - 306.2 to 329.6 ps
     - 181.8 to 205.4 ps
   * - ``clk_core``, the eight tile clock pins
     - 167.6 to 176.4 ps
     - 99.0 to 114.2 ps
   * - ``clk_reg``, 87 registers
     - 143.8 to 147.9 ps, mean 144.9 ps
     - 83.4 to 86.9 ps, mean 84.7 ps

The tile clock pins lie within 8.8 ps of each other at SS and 15.2 ps at FF,
and the top's registers at the lane ports lie within 15.7 ps (SS) and 21.1 ps
(FF) of the mean arrival inside the tile that they serve.

The Liberty views are written without the input driver, so their clock tree
paths start at the clock pin itself. For a rising clock with a transition of
20 ps at the pin, they give:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - View and clock pin
     - SS, minimum and maximum
     - FF, minimum and maximum
     - Change from release 2.2, SS and FF
   * - ``oic_top_func``, ``clk_core``
     - 283.4, 324.2 ps
     - 170.6, 205.2 ps
     - +3.2, -5.7 ps and -3.1, +1.9 ps
   * - ``oic_top_func``, ``clk_reg``
     - 118.7, 130.5 ps
     - 74.3, 81.3 ps
     - +16.5, +18.0 ps and +10.3, +11.0 ps
   * - ``oic_tile_func``, ``clk_core``
     - 134.0, 157.3 ps
     - 81.0, 95.9 ps
     - none

The ``shift`` views carry the same paths. Each view holds them as a table
over the pin's transition, from 0 to about 300 ps. Because the views start at
the pin and the clock report at the driver's input, the two tables cannot be
compared directly.


Resets
======

Each reset is an asynchronous, active-low input that reaches only the first
flops of two-flop synchronizers, ``rst_core_n`` one on ``clk_core`` and
``rst_reg_n`` one on ``clk_reg`` and one on ``clk_core`` in the register
bridge. The registers behind them reset synchronously, so both clocks must run
while the resets are low. Inside the block each path from a reset port to a
synchronizer is bounded to one ``clk_core`` period, with no hold relation.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (6.4 ns)
     - The compute domain's pipeline, block-state loop, poles, capture, LMS
       unit, register block and limit monitor. The coefficient words,
       capture buffers, pass-through stages and a raised acknowledge are
       kept.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (16 ns)
     - The register bridge's front end and ``reg_ack``. The bridge's compute
       side takes no request while it is in effect.

The reason for each length and the full lists are in Escalante-OIC plan,
Clocks, resets and modes. At power-up both resets must stay low, with both
clocks running and ``scan_en`` low, until each has seen its minimum number of
cycles. They may then rise in either order. The four-state simulation
(``make check-xprop``) starts from unknown state in this way and releases the
resets in both orders, once each after exactly its minimum length
(``rst_core_n`` first) and once with ``rst_core_n`` held 3.2 ns past the
release of ``rst_reg_n``. On the RTL, the synthesized netlists and the routed
netlists it finds ``dac_valid`` known and low from the third ``clk_core`` edge
and ``reg_ack`` from the third ``clk_reg`` edge, and then writes ``OBS_ALIGN``
and reads it back with ``reg_ack`` and ``reg_rdata`` known. A directed
simulation of the RTL (``make check-power-up``) starts with every flop at zero
but the bridge's, which hold a forwarded write of 0x7FF to ``OBS_ALIGN``,
releases both resets after their minimum lengths, and reads ``OBS_ALIGN`` at
its reset value. A register access may start once ``rst_reg_n`` is high, and
one that arrives while the core is still in reset is performed after the core
reset ends.

The coefficient copies have no reset, so after power-up software must write
all 64 words before ``dac_corr`` carries a correction. The poles clear to zero
and take effect once written and committed, and ``dac_code`` and ``dac_corr``
are undefined for 32 cycles after ``rst_core_n`` rises (Escalante-OIC
interface, Resets).


Scan
====

The block has full scan with muxed scan flops and 48 chains, which never mix
clock domains. The chain lengths are those traced from the routed netlists of
run 113, and they count the spare flops, which are links of the
``clk_core`` chains (Spare cells and metal-only changes).

.. list-table::
   :header-rows: 1
   :widths: 34 24 14 28

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Clock
     - Flops a chain
   * - Four in each tile, lane i
     - [4i+3:4i]
     - ``clk_core``
     - 569
   * - Fifteen of the top
     - [46:32]
     - ``clk_core``
     - 480 or 481
   * - One of the top
     - [47]
     - ``clk_reg``
     - 87

A load of all 25,501 flops takes 569 shift cycles. The scan shift simulation
(``make check-scan``) shifted 697 cycles, the longest chain and 128 more,
through every chain of both levels and passed. In the ``shift`` mode
``scan_en`` is high and both clock ports run at 10 ns (100 MHz). ``scan_in``
and ``scan_en`` are timed with 3.0 ns of input delay and ``scan_out`` with
3.0 ns of output delay, each against the mean arrival of its chain's clock.
``scan_en`` also drives the test enable of the clock gates, so all gated
clocks run during shift. The tester holds both resets high while it shifts,
since the synchronizer flops are links of the chains. The scan flops have only
an inverting output, so a chain of odd length inverts the shifted data.
``build/checks/scan/oic_top/chains.json`` lists each chain's flops in shift
order with its polarity.

In the ``func`` mode ``scan_en`` must be low. ``scan_in`` then reaches only
unselected scan inputs and has no setup check, and ``scan_out`` shows the
functional state of each chain's last flop, which nothing outside may use.
The scan ports stand on the east edge on M4 along the spine.


Spare cells and metal-only changes
==================================

Both levels carry spare cells in their base layers, so that a fix found after
the chip's base layers are made can be made in the metal layers alone. The
floorplan step places them in clusters of twelve cells after the taps and
before global placement (``flow/scripts/spare_cells.tcl``), FIXED, so that
the placer works around them. Every instance is named ``spare_NN_ROLE`` after
its cluster ``NN``, and every cell is LVT (``_ASAP7_75t_L``).

.. list-table:: A spare cluster
   :header-rows: 1
   :widths: 18 20 8 54

   * - Role
     - Cell
     - Cells
     - Pins
   * - ``nand2``
     - NAND2x2
     - 1
     - A and B on the low tie
   * - ``nor2``
     - NOR2x2
     - 1
     - A and B on the high tie
   * - ``inv0``, ``inv1``
     - INVx2
     - 2
     - A on the low tie (``inv0``) or the high tie (``inv1``)
   * - ``buf``
     - BUFx4
     - 1
     - A on the low tie
   * - ``xor2``
     - XOR2x2
     - 1
     - A and B on the high tie
   * - ``aoi21``
     - AOI21x1
     - 1
     - A1, A2 and B on the low tie
   * - ``oai21``
     - OAI21x1
     - 1
     - A1, A2 and B on the high tie
   * - ``flop0``, ``flop1``
     - SDFHx1
     - 2
     - D on the low tie, CLK on ``clk_core``, SE on ``scan_en``, SI and QN
       in a scan chain
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 2
     - drive the cluster's tie nets ``spare_NN_low`` and ``spare_NN_high``

Gate outputs are open. The kit has no multiplexer cell, and an AOI21 with an
inverter serves a fix that needs one. In the routed databases the gates, tie
cells and tie nets are ``dont_touch``, so that no repair takes them. The
flops are not, because the tree builder stops on a sink that is
``dont_touch``. The netlists hold every spare as an ordinary instance, so a
chip-level equivalence check of the block's netlists against its RTL must
take the spares as cells that the layout adds, with ``scan_en`` held low, as
sign-off does. The spares are counted in the cell counts, power and drop of
these notes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 18 20

   * - Level
     - Pattern
     - Clusters
     - Cells
     - Largest distance
   * - ``oic_tile``
     - grid of 7 by 3 over the core
     - 21
     - 252, 2.06% of 12,253
     - 12.10 um (at most 15 um)
   * - ``oic_top``
     - lattice over the spine, denser within 120 um of the west edge, and
       one cluster beside each group of hop pins
     - 64
     - 768, 1.87% of 41,135
     - 24.52 um (at most 25 um)

The largest distance is the Manhattan distance from a standard cell of the
level to the nearest spare of a function, the largest over all cells and
functions, as ``make check-spares`` measures it on the routed layout (run
113). It is set by the XOR2 in the tile and by the buffer at the top. Every
standard cell of the top stands in the spine. No two clusters stand closer
than half the pattern's pitch, centre to centre, and the closest pairs are
11.07 um apart in the tile and 11.04 um at the top. A lattice point of the
top that falls on a memory moves along its lattice row or column, and it is
dropped where no place is left. Release 2.1 kept such points beside the
capture SRAMs and the master copy, a few micrometres apart, and releases 2.2
and 2.3 drop 8 of them. The tables below give the spare cells of each level by
function and the lower left corner of each cluster in the level's own frame,
as ``scripts/check_spares.py`` writes them from the routed DEF. The clusters
of the upper row of tiles are mirrored with the tile (Instances).

.. include:: spare_clusters_oic_tile.rst

.. include:: spare_clusters_oic_top.rst

Spare flops
-----------

The spare flops are scan flops with their data input on the low tie. Their
clock pins are sinks of ``clk_core``'s tree on its leaf nets, with no clock
gate ahead of them, so a flop taken into use needs no clock wire of its own
and is already balanced with the registers around it. SE is on the scan
enable's tree. The chains take the spare flops by location like any other
``clk_core`` flop: the tile's 42 lie in its four chains and the top's 128 in
ten of its fifteen ``clk_core`` chains, and the ``clk_reg`` chain holds none.
A flop that a change takes into use therefore stays scanned with no change
to any chain, and the scan shift check covers every spare.

SDFHx1 has only an inverting output, so a used flop's value reads inverted
at QN. Its QN net is also its scan link and stays so, and the new logic
branches off it. The flop has no reset pin, so a change whose register needs
a reset puts the reset into the data logic.

Metal-only changes
------------------

A metal-only change is made on a copy of the release's routed database and
only rewires spare cells. No cell is added, removed, moved or resized, and
the fill, base layers, pins and outline stay as the release put them. Each
level has one rehearsed change, made by ``make rehearsals`` on release 2.1
and again on release 2.2. The rehearsals are not part of release 2.3, whose
spares are all unused. A change runs in these steps:

#. The change to the RTL and the testbench, and to the reference model where
   it needs one, is a patch ``eco/NAME/NAME.patch``. Make applies it with
   ``patch -p1`` to a copy of ``rtl/``, ``tb/``, ``model/`` and
   ``designs/`` under ``build/eco/NAME/src``, so the checkout and its locked
   testbench stay as they are. Sign-off simulates the copy and compares the
   changed netlist with it.
#. Where the change reads signals that the routed netlist does not name,
   ``scripts/find_anchors.py`` finds their nets by random simulation of the
   routed netlist against the expressions in ``eco/NAME/anchors.spec`` and
   writes them to ``build/eco/NAME/anchors.txt``.
#. ``flow/scripts/spare_eco.tcl`` reads a copy of the level's routed database
   (``build/LEVEL/flow/results/asap7/LEVEL/eco/6_final.odb``) with its
   constraints and sources ``eco/NAME/rewire.tcl``, the change as OpenROAD
   commands and the procedures below.
#. The script fails if a cell was added, removed, moved or resized, or if a
   changed net has other than one driver. It removes the wires of every net
   whose pins changed and routes them again incrementally
   (``global_route -start_incremental`` and ``-end_incremental``, then
   ``detailed_route``), fails on any routing or antenna violation, and writes
   the database as the flow variant ``NAME``. The flow's last steps write the
   variant's netlist, parasitics, GDS and reports, and
   ``scripts/changed_layers.py`` compares the routed wiring of the release's
   DEF and the variant's and lists the nets and layers that changed.
#. The change has its own sign-off configuration, ``signoff/LEVEL-NAME.toml``.
   It includes the level's locked limits unchanged and reads the patched copy.
   Its ``[frozen]`` table starts from the release's routed DEF and keeps
   ``base_layers``, ``pins``, ``pin_order`` and ``outline``, and its goals
   hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
   ``cells_resized`` at 0 and bound ``nets_rerouted`` at a figure set before
   the first run, twice the nets whose pins the change moves.
#. The scan shift check runs through the changed netlist (at the top with the
   released tile's), with the used spare flop in its chain.

.. list-table:: Procedures of ``rewire.tcl``
   :header-rows: 1
   :widths: 34 66

   * - Procedure
     - Does
   * - ``spare_take ROLE NEAR``
     - returns a free spare of that role (``nand2``, ``nor2``, ``inv``,
       ``buf``, ``xor2``, ``aoi21``, ``oai21`` or ``flop``) from the cluster
       nearest to the instance ``NEAR`` that still has one, and marks it used
   * - ``spare_input INSTANCE PIN NET``
     - moves an input pin of a spare from its tie net onto ``NET``
   * - ``spare_output INSTANCE NAME``
     - returns a new net ``NAME`` on a spare gate's output, or a spare
       flop's QN net, which stays its scan link
   * - ``pin_net INSTANCE PIN``
     - returns the net on a pin of an existing instance
   * - ``sink_move INSTANCE PIN NET``
     - moves an input pin of an existing cell onto ``NET``
   * - ``anchor_net KEY``
     - returns the net that the anchor finder found for ``KEY``

The tile's configuration takes the synthesis of the patched copy as the
reference of the equivalence proof, which proved every register on release
2.1. At the top the equivalence checker left 96 registers of the block
state's products undecided against the patched copy's synthesis (release
2.1), so the top's configuration takes the release's synthesized netlist with
the same change made again on it (``scripts/rehearsal_netlist.py``). The match
with the patched RTL then rests on sign-off's comparison of the netlist with
the RTL, which on release 2.1 proved 6,905 of 7,227 registers and found no
difference in the rest over 64 random runs of 20,000 cycles.

The table gives the rehearsals made on release 2.2's layouts (run 105). The
tile's was signed off again on release 2.3's tile (run 111), whose layout is
release 2.2's, with the same figures. The top's has not yet been made on
release 2.3's top: on run 111's layout it took the same spares, rerouted 19
nets, passed the scan shift with the used flop in chain 37 (480 flops), and
was stopped before its sign-off ended.

.. list-table:: Rehearsals on release 2.2
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``limit_saturation``, top
     - ``tile_first_block``, tile
   * - Change
     - sticky ``LIMIT_EVENTS[30]``, set while ``LIMIT_COUNT`` stands at
       0xFFFF and cleared by writing a one to it
     - the output valid held low for the first block after a reset, with the
       tile's ports unchanged
   * - Spares used
     - clusters 25 and 43: 2 AOI21, 1 OAI21, 4 inverters, 1 flop
     - clusters 08 and 18: 1 OAI21, 2 NOR2, 2 inverters, 1 flop
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 19 (at most 36)
     - 17 (at most 30)
   * - Layers changed
     - M1 to M7 and V1 to V6
     - M1 to M5 and V1 to V4
   * - Used spare flop in scan
     - ``spare_25_flop0``, chain 36 (481 flops)
     - ``spare_18_flop0``, chain 3 of the tile (569 flops)
   * - Scan shift
     - 48 chains, 697 cycles, passed
     - 4 chains, 697 cycles, passed
   * - Setup at SS, hold at FF
     - +35.0 ps, +9.0 ps
     - +21.7 ps, +7.0 ps
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``

Power
=====

The block has one voltage domain. Its supply pins lie on the top layer of
each level.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Pins
     - Shapes
   * - ``oic_top``
     - VDD, VSS on M9
     - 23 vertical straps for each net, 1.6 um wide, from y = 2.151 um to
       176.859 um, every 17.28 um. The VDD straps start at x = 8.28 um and
       each VSS strap stands 2.6 um west of a VDD strap.
   * - ``oic_tile``
     - VDD, VSS on M6
     - 30 horizontal VDD straps and 31 VSS straps, 0.288 um wide, every
       1.08 um, joined by the top's M7 straps.

The drop of the top was analysed with the M9 pin shapes of both nets held at
the ideal supply along their whole length, not from bumps. The chip must feed
each of these straps from its bumps, and any drop between the bumps and the
straps adds to the figures below. It was not measured. The specification's
limit of 2% per rail is divided into 0.5% for the tile and 1.5% for the top,
and ``make check-ir-budget`` sums the two levels' sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Tile
     - Top
     - Sum
     - Limit
   * - VDD
     - 0.046%
     - 0.865%
     - 0.911%
     - 2%
   * - VSS
     - 0.046%
     - 0.850%
     - 0.896%
     - 2%

The top's worst point reads 6.05 mV on VDD and 5.95 mV on VSS, both at the
lane 7 coefficient SRAM (``u_coef_lane7.u_macro``), and the tile's worst
reads 0.32 mV on either rail. The top's drop rests on the SRAMs' power and is
an estimate. Power was read at TT and 1.25 GHz on the bench's sustained
workload, which sends eight valid samples a cycle (sign-off of run 113).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part
     - Power
   * - Standard cells of the top
     - 16.68 mW
   * - Eight tiles, 3.67 mW each
     - 29.33 mW
   * - Nine coefficient SRAMs, as their Liberty views state
     - 61.77 mW
   * - Two capture SRAMs, as their Liberty views state
     - 6.98 mW
   * - Eleven SRAMs, the allowance
     - 23.93 mW
   * - Total
     - 138.69 mW

Sign-off adds an allowance for each SRAM to the power that its view states,
and the same total sets the drop. The allowance is the specification's 1.5 mW
for each coefficient SRAM and 4 mW for each capture SRAM, scaled with the
clock to 1.67 mW and 4.45 mW. Every SRAM figure is an estimate. The activity
comes from a simulation without cell delays, so glitch power is left out.


Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Edge
     - Layer
     - Ports
   * - North, over each tile column
     - M7
     - ``dac_code``, ``dac_corr``, ``thru_out_data``
   * - North, middle channel
     - M5
     - ``dac_valid``, ``thru_out_valid``
   * - South, over each tile column
     - M7
     - ``smp_code``, ``thru_in_data``
   * - South, middle channel
     - M5
     - ``smp_valid``, ``thru_in_valid``, ``clk_core``, ``rst_core_n``
   * - West, along the spine
     - M4
     - ``obs_valid``, ``obs_data``, ``reg_*``, ``clk_reg``, ``rst_reg_n``
   * - East, along the spine
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out``

The order of the pins within each group is given in Escalante-OIC interface,
Pin order. The centres of the north and south pins are in
``build/handoff/oic_top/oic_top_pins.csv`` (Hand-off views), and those of the
west and east pins in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Level
     - Signal routing
     - Supply grid
     - Obstruction in the LEF
   * - ``oic_tile``
     - M2 to M6
     - Rails on M1 and M2, straps on M5 and M6
     - M1 to M6 over the whole tile
   * - ``oic_top``
     - M2 to M7
     - Rails on M1 and M2, straps on M5 to M9
     - M1 to M9 over the whole block

The chip can route nothing across the block on M1 to M9 and reaches it only
at its pins and its M9 supply straps. Over each tile the top routes signals
on M7 and carries its grid on M7 to M9.


Flat timing
===========

The top's sign-off reads each tile by its Liberty view, so timing across the
hierarchy is checked flat. ``make check-flat-timing`` runs
``scripts/flat_timing.tcl``, which reads the design through
``scripts/flat_design.tcl``, in both modes at SS and FF. A flat reading of the
block in the chip's timer needs the same inputs:

- the kit's standard-cell Liberty of the corner, in all three threshold
  flavours, and the SRAM views ``memories/fakeregfile_64x64_CORNER.lib`` and
  ``memories/fakeram_256x128_CORNER.lib``
- both netlists, ``oic_tile.v`` and ``oic_top.v``, linked with ``oic_top``
  as the design, which instantiates the tile eight times
- ``oic_top.spef`` for the top, and ``oic_tile.spef`` once for each copy
  with ``read_spef -path u_lane0`` to ``read_spef -path u_lane7``
- the constraints of the mode, with propagated clocks and on-chip variation
  analysis

The project's check reads ``constraints/oic_top.sdc``, whose budgets the
sign-off command's SDC procedures place at the mean arrival of the design
being timed. The chip can read ``oic_top_MODE_CORNER.sdc`` instead, which
names no internal pin and sets the derates and the analysis type itself. The
check also enables recovery, removal and gated-clock checks, and reads copies
of the kit's sequential Liberty with the condition taken off the clock gate's
falling arc. A gate whose ``ENA`` or ``SE`` is held at 1, as ``SE`` is
throughout ``shift``, would otherwise pass no rising edge, and the registers
behind it would go untimed.

Flat timing of run 113 passed in both modes:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Corner, mode
     - Setup
     - Hold
     - Into lane 4 from the hop register, setup
   * - SS, func
     - +24.7 ps
     - +20.9 ps
     - +67.9 ps
   * - SS, shift
     - +6,093.8 ps
     - +20.9 ps
     - \-
   * - FF, func
     - +190.5 ps
     - +7.0 ps
     - \-
   * - FF, shift
     - +6,422.3 ps
     - +7.0 ps
     - \-

The worst flat hold at FF is a scan link inside the tiles
(``u_partial_sum.u_line.store[4].entry[29]`` to
``u_partial_sum.u_line.store[3].entry[29]``, equal in every copy), and at SS
the write data of a capture SRAM (``u_capture.code_write_data[109]`` to
``u_capture_code.u_macro/wd_in[109]``).


Timing with the hand-off views
==============================

``make handoff`` reads each level back in a fresh timer session with the
hand-off netlist, Liberty views, SPEF and constraints, as the chip's timer
would, and compares its worst slacks with those that the same session reads
with the project's constraints. The reading equals sign-off's to 0.001 ps in
setup at SS in the ``func`` mode, in hold at FF and in every figure of the
tile. At the top the sign-off command's SDC procedure takes a different
register near the mean arrival in the two sessions, so the budgets count from
slightly different clock arrivals. On run 111's layouts hold at SS, then set
by an input (``smp_code[123]``), read 0.86 ps more, setup at FF, where the
worst paths are the top's pass-through inputs with over 190 ps to spare, 0.52
ps more, and setup in ``shift`` up to 1.2 ps more.

.. list-table:: Worst slack read back from the hand-off files, and sign-off's, run 111
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level, mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``oic_top``, func
     - +39.947 ps, +39.947 ps
     - +20.844 ps, +19.984 ps
     - +195.560 ps, +195.042 ps
     - +8.313 ps, +8.313 ps
   * - ``oic_top``, shift
     - +6,146.865 ps, +6,145.682 ps
     - +20.844 ps, +19.984 ps
     - +6,464.303 ps, +6,463.785 ps
     - +8.313 ps, +8.313 ps
   * - ``oic_tile``, func
     - +19.096 ps, +19.096 ps
     - +15.362 ps, +15.362 ps
     - +78.473 ps, +78.473 ps
     - +6.130 ps, +6.131 ps
   * - ``oic_tile``, shift
     - +30.183 ps, +30.183 ps
     - +15.362 ps, +15.362 ps
     - +78.474 ps, +78.473 ps
     - +6.130 ps, +6.131 ps

The flow's own timing reads the same parasitics as sign-off. ``make
correlation`` sets the ECO stage's slack at every end beside sign-off's. The
table gives the largest differences, the flow's slack less sign-off's, so a
positive figure means that the flow reads more slack.

.. list-table:: The flow's timing against sign-off, run 113
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level, check
     - Registers, macros and scan links
     - Inputs
     - Outputs
   * - ``oic_tile``, setup at SS
     - +2.3 to -15.0 ps
     - +2.4 to -8.3 ps
     - -8.9 to -21.7 ps
   * - ``oic_tile``, hold at SS
     - +2.4 to -13.3 ps
     - +2.5 to -10.7 ps
     - -8.9 to -21.5 ps
   * - ``oic_tile``, hold at FF
     - +1.1 to -7.4 ps
     - +1.2 to -6.6 ps
     - -4.6 to -11.7 ps
   * - ``oic_top``, setup at SS
     - +0.4 to -19.1 ps
     - +0.1 to -3.5 ps
     - -14.9 to -42.1 ps
   * - ``oic_top``, hold at SS
     - +0.4 to -24.3 ps
     - -0.4 to -3.1 ps
     - -14.9 to -42.0 ps
   * - ``oic_top``, hold at FF
     - +0.3 to -13.5 ps
     - +0.5 to -0.1 ps
     - -9.3 to -24.0 ps

Port paths differ most, because the flow chooses the reference register of
each port budget over both corners at once and sign-off at each corner alone.
Outputs therefore read worse in the flow, and in the tile the inputs and the
links from a ``scan_in`` port read up to 2.4 ps better. The large negative
figures on internal ends were traced to the delay that the flow's timer
computes on long or heavily loaded nets and to other worst paths through
non-unate cells (record *Release 2.2 extraction correlation*). The hold
repair's margins cover the positive differences (Escalante-OIC plan, Hold
margins). The chip times the block with the views and parasitics above, so
these differences do not reach it.


Pass-through
============

Two register stages carry the adjacent channel's 128-bit bus and its valid.
The receiver captures ``thru_out_*`` two ``clk_core`` edges after the block
captured them on ``thru_in_*``, and the latency is always two cycles
(Escalante-OIC interface, Pass-through). The stages have no reset, so that a
reset of this block drops no beat of the adjacent channel. After power-up
they hold unknown data until two edges have passed. The bus passes over both
tile rows on M7 and crosses the spine between its two stages, within its
budgets of 440 ps at the input and at the output. The stages are links of the
top's scan chains, so a scan shift of this block interrupts the adjacent
channel's bus.


Estimates
=========

The kit gives the two SRAMs a typical view only. Their slow and fast views
are generated from it with the ratios of the kit's cells, about 1.5 to SS and
0.75 to FF (Escalante-OIC plan, Memories). Each figure that rests on these
views is therefore an estimate: the slack of each SRAM path, the clock arrival
at the SRAMs, the SRAMs' power and the top's drop. Among them is the thinnest
hold at FF of an SRAM path at the top's sign-off, +15.9 ps into the write data
of lane 2's coefficient SRAM (``u_coef_store.g_copy[2].data[11]`` to
``u_coef_lane2.u_macro/wdata_in[11]``, run 113).


Open items
==========

- The SRAMs' slow and fast views and their power are estimates, and their
  cells have no layout. DRC and LVS took them as their LEF pins.
- The kit has no LVS deck, so sign-off traced the metal and vias of the GDS
  to the cells' pins and extracted no device. Its DRC ran on a sample of
  windows (144 of the top's 720) and did not judge the markers of rules that
  stock blocks also break, and the kit has no antenna rules.
- The drop was measured from ideal sources on the M9 straps, not from bump
  positions, which the chip's package plan has to supply.
- No report of the project gives the delay of the clock ports' modelled
  driver on its own, so the clock report and the Liberty views' clock tree
  paths are not reconciled.
- The metal-only procedure was rehearsed once at each level, on copies of
  release 2.1's layouts (runs 97 and 98), and again on release 2.2's (run
  107). On release 2.3 only the tile's rehearsal has been made again (run
  111), and the top's is still to be signed off on its new layout. A change
  whose nearest cluster has no free spare of a function left takes one from
  the next cluster out, while ``make check-spares`` measures the distance to
  the nearest spare of each function, used or not.
- Where the equivalence checker cannot decide the routed netlist of a
  metal-only change against the synthesis of the changed RTL, as at the top's
  rehearsal, the match with the RTL rests on a partial proof and random
  simulation.
