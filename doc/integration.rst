=========================
Escalante-OIC integration
=========================

``oic_top`` is the output-impedance corrector of one DAC channel, hardened on
ASAP7 as a block with one supply pair, VDD and VSS. The direct-RF chip holds
one instance for each of its four channels. Inside the block, eight copies of
the lane tile ``oic_tile`` stand in two rows of four around a spine that
holds the eleven SRAMs and the shared logic. The chip places and routes the
top alone, and the tile's views serve the top's hierarchy in the chip's
timing, GDS merge and LVS. The ports, the register map and the outcome
wherever requests meet are specified in Escalante-OIC interface, and the
function in Escalante-OIC plan.


Releases
========

Two releases serve two grades of the chip. Both have the same ports, register
map, pin order, layers, supplies and latency in cycles, and a release 1.2
driver works with both.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Release 2.0
     - Release 1.2.1
   * - DAC rate, ``clk_core``
     - 10 GS/s, 800 ps (1.25 GHz)
     - 9 GS/s, 888.9 ps (1.125 GHz)
   * - Hand-off views
     - ``make handoff`` at its release commit
     - ``make handoff`` at commit ``9e52c06`` (run 81)
   * - Outline
     - top 397.44 x 179.01 um, tile 90.72 x 35.64 um, at the grade's RTL
       freeze
     - top 395.712 x 177.12 um, tile 90.288 x 35.1 um
   * - Pin positions
     - Escalante-OIC interface, Pin order
     - the same order, with the centres of the interface document at commit
       ``9e52c06``
   * - Limit monitor
     - in the top's RTL
     - functional ECO on the routed top of release 1.1

Release 2.0 is the 10 GS/s grade and the main line. Its outline is larger and
its pins move with it, so it cannot replace release 1.2.1 in place. Release
1.2.1 remains the 9 GS/s chip's hand-off, buildable from its commit, until
that chip takes the new outline. A netlist closed at 800 ps also meets
888.9 ps. The outline of release 2.0 is recorded in the run record *Release
2.0 first full pass*.

The figures in the rest of this document are those of release 1.2 (commit
``0e86330``, run 53 of the run table), one ``make signoff`` from a clean
checkout under the sign-off command's release bars, which built both levels
of release 1.1, added the limit monitor to the top as a functional ECO,
signed off the tile, the frozen top and the ECO's top, and ran the project's
own checks on the ECO's layout. Release 1.2 replaced release 1.1 (commit
``8970444``) in place, with the same pins, pin order, footprint and tile. Its
top adds two registers in the ``clk_core`` domain, ``LIMIT_EVENTS`` (0x0003)
and ``LIMIT_COUNT`` (0x000A), which count the blocks whose correction reached
0x00 or 0xFF (Escalante-OIC interface, Register map). A release 1.1 block
reads zero at both addresses, so ``LIMIT_EVENTS[31]``, which reads 1, tells
the releases apart. The ECO added 246 cells to the top and moved none, and
its standard cells draw 15.06 mW instead of 14.97 mW.

Release 1.2.1 has release 1.2's layout: the same routed DEF and netlist of
both levels and of the ECO's top, so the same GDS, LEF, Liberty, SPEF and pin
order, and every figure here holds for it. It adds a decided equivalence
proof of the ECO's routed top against the RTL and proofs of the monitor's
register rules, and changes nothing that chip integration reads. The figures
of release 2.0 replace them once it is released.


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
     - Flat timing with the routed netlist.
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

Each port budget in the hand-off constraints is a plain number that already
includes the block's clock arrival at its reference register at that corner,
so the files need no ``-reference_pin`` or internal pin name. The ``_ss``
files serve SS timing and the ``_ff`` files FF. ``make handoff`` reads each
file back in a fresh timer session on the hand-off netlist, Liberty and
parasitics, and fails on a name that matches nothing, on any finding of
``check_setup`` other than the two reset inputs, whose paths are bounded by
``set_max_delay``, and on a worst slack that differs from the one read with
the project's own constraints.

A flat reading of the top also needs the kit's ``fakeregfile_64x64.lef`` and
``fakeram_256x128.lef``, and for simulation the project's SRAM models in
``tb/macros``, since the kit's models have the wrong ports or OR their writes
(Escalante-OIC plan, Memories).


Clocks
======

Both clocks enter as ports and are buffered inside the block. ``clk_core``
enters at the centre of the south edge and feeds the top's registers, the
eight tile clock pins and a separate buffer at each SRAM. ``clk_reg`` enters
on the west edge and feeds only the register bridge's front end. The
insertion delays below are the clock report's, routed and extracted (run 53).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Clock and sinks
     - SS
     - FF
   * - ``clk_core``, the top's 7,086 registers
     - 307.7 to 344.1 ps
     - 184.9 to 208.1 ps
   * - ``clk_core``, the tiles' 16,736 registers
     - 306.1 to 330.9 ps
     - 182.5 to 204.5 ps
   * - ``clk_core``, the eight tile clock pins
     - 168.4 to 174.7 ps
     - 100.2 to 111.3 ps
   * - ``clk_reg``, 87 registers
     - 142.4 to 145.1 ps
     - 82.4 to 85.3 ps

The port budgets of Escalante-OIC interface, Ports, count from the mean clock
arrival at the block's registers, taken midway between early and late
arrival. Sign-off measured that mean as below (run 53), and the registers on
port paths lie within 18.8 ps of it at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 325.2 ps
     - 242.0 ps
     - 195.9 ps
   * - ``clk_reg``
     - 143.8 ps
     - 105.6 ps
     - 83.9 ps

The chip's tree must therefore clock the registers that drive and capture the
block's ports this much later than it clocks the ``clk_core`` and ``clk_reg``
ports, which is what a tree builder does when it takes the clock tree path of
the Liberty views as the block's insertion delay. The input budgets also
assume a BUFx4_ASAP7_75t_L driving each input, and the output budgets a load
of 10 fF on each output, about 50 um of wire to an input buffer.


Resets
======

Each reset is an asynchronous, active-low input that reaches only the first
flop of its domain's two-flop synchronizer. The registers behind it reset
synchronously, so both clocks must run while the resets are low. Inside the
block each path from a reset port to its synchronizer is bounded to one period
of its clock, with no hold relation.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles (6.4 ns in release 2.0, 7.1 ns in release
       1.2.1)
     - The compute domain's pipeline, block-state loop, poles, capture, LMS
       unit, register block and limit monitor. The coefficient words,
       capture buffers, pass-through stages and a raised acknowledge are
       kept.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (16 ns)
     - The register bridge's front end and ``reg_ack``.

The reason for each length and the full lists are in Escalante-OIC plan,
Clocks, resets and modes. At power-up both resets must stay low, with both
clocks running and ``scan_en`` low, until each has seen its minimum number of
cycles. They may then rise in either order. The four-state simulation
(run 53) starts from unknown state in this way, releases each reset after
exactly its minimum length, and finds ``dac_valid`` known and low from the
third ``clk_core`` edge and ``reg_ack`` from the third ``clk_reg`` edge, on
the RTL, the synthesized netlists and the routed netlists. A register access
may start once ``rst_reg_n`` is high, and one that arrives while the core is
still in reset is performed after the core reset ends.

The coefficient copies have no reset, so after power-up software must write
all 64 words before ``dac_corr`` carries a correction. The poles clear to
zero and take effect once written and committed, and ``dac_*`` are undefined
for 32 cycles after ``rst_core_n`` rises (Escalante-OIC interface, Resets).


Scan
====

The block has full scan with muxed scan flops and 48 chains, which never mix
clock domains. The chain lengths are those traced from the routed netlists
(run 53). The limit monitor's 32 flops joined five of the top's chains.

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
     - 523
   * - Fifteen of the top
     - [46:32]
     - ``clk_core``
     - 469 to 479
   * - One of the top
     - [47]
     - ``clk_reg``
     - 87

A load of all 23,898 flops takes 523 shift cycles. In the ``shift`` mode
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
       174.969 um, every 17.28 um. The VDD straps start at x = 8.28 um and
       each VSS strap stands 2.6 um west of a VDD strap.
   * - ``oic_tile``
     - VDD, VSS on M6
     - 30 horizontal straps for each net, 0.288 um wide, every 1.08 um,
       joined by the top's M7 straps.

The drop of the top was analysed with all M9 straps of both nets held at the
ideal supply along their whole length. The chip must feed each of these straps
from its bumps. Any drop between the bumps and the straps adds to the figures
below, and it was not measured. The specification's limit of 2% per rail is
shared out as 0.5% in the tile and 1.5% in the top.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Tile
     - Top
     - Sum
     - Limit
   * - VDD
     - 0.054%
     - 0.767%
     - 0.820%
     - 2%
   * - VSS
     - 0.053%
     - 0.745%
     - 0.798%
     - 2%

The top's worst point reads 5.37 mV on VDD. Power was read at TT on the
bench's sustained workload, which sends eight valid samples a cycle (run 53).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part
     - Power
   * - Standard cells of the top
     - 15.1 mW
   * - Eight tiles, 2.99 mW each
     - 23.9 mW
   * - Eleven SRAMs, as their Liberty views state
     - 62.1 mW
   * - Eleven SRAMs, the specification's allowance
     - 21.5 mW
   * - Total
     - 122.5 mW

Sign-off adds the specification's allowance of 1.5 mW for each coefficient
SRAM and 4 mW for each capture SRAM to the power that the SRAMs' views state,
so the SRAM figure counts both, and the same power sets the drop. The activity
comes from a simulation without cell delays, so glitch power is left out.
Release 2.0 scales the allowance with the clock to 1.67 mW for each
coefficient SRAM and 4.45 mW for each capture SRAM, 23.93 mW in all.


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
Pin order, and with coordinates in the pin order file.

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
at the SRAMs, the SRAMs' power and the top's drop. The top's sign-off reads
each tile by its Liberty view. Flat timing with the tiles' netlists and
parasitics (run 53) gives a setup slack of +15.1 ps at SS and a hold slack of
+4.1 ps at FF in the ``func`` mode.


Open items
==========

- The SRAMs' slow and fast views and their power are estimates, and their
  cells have no layout. DRC and LVS took them as their LEF pins.
- The kit has no LVS deck, so sign-off traced the metal and vias of the GDS
  to the cells' pins and extracted no device. Its DRC ran on a sample of
  windows and did not judge the markers of rules that stock blocks also
  break, and the kit has no antenna rules.
- The drop was measured from ideal sources on the M9 straps, not from bump
  positions, which the chip's package plan has to supply.
