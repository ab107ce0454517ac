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
   * - Release run
     - run 95, commit ``601eadd``
     - run 81, commit ``9e52c06``
   * - Hand-off views
     - ``make handoff`` at commit ``601eadd``
     - ``make handoff`` at commit ``9e52c06``
   * - Outline
     - top 397.44 x 179.01 um, tile 90.72 x 35.64 um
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
1.2.1 remains the 9 GS/s chip's hand-off until that chip takes the new
outline. It builds from its commit, and its figures are those of these notes
at commit ``dd7bb43``, which recorded it. A netlist closed at 800 ps also
meets 888.9 ps.

The figures in the rest of this document are those of release 2.0. Its
layouts are those of runs 93 (tile) and 94 (top). Run 95, one ``make signoff
SIGNOFF_FLAGS=--release`` of a fresh clone of commit ``601eadd`` with an
empty build folder, rebuilt both byte for byte (the same routed DEF and
netlist at each level) and passed sign-off at both levels under the release
bars, together with the project's own checks and both equivalence proofs
(record *Release 2.0 closure*). Figures that rest on the SRAMs' generated
views are estimates (Estimates).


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
minimum output delay the early arrival negated.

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
     - ``u_coef_store.g_copy[4].data[32]``
     - 309.498 ps
     - 361.815 ps
   * - ``clk_core``
     - FF
     - ``u_lms.branch[3].u_branch.gain_change[6]``
     - 185.266 ps
     - 214.031 ps
   * - ``clk_reg``
     - SS
     - ``u_register_bridge.held_addr[4]``
     - 151.563 ps
     - 177.748 ps
   * - ``clk_reg``
     - FF
     - ``u_register_bridge.held_wdata[1]``
     - 87.839 ps
     - 102.177 ps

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
     - 681.815, 309.498 ps
     - 534.031, 185.266 ps
   * - ``thru_in_valid``, ``thru_in_data``
     - input 440 ps
     - 801.815, 309.498 ps
     - 654.031, 185.266 ps
   * - ``obs_valid``, ``obs_data``
     - input 400 ps
     - 761.815, 309.498 ps
     - 614.031, 185.266 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - input 1.8 ns
     - 1,977.748, 151.563 ps
     - 1,902.177, 87.839 ps
   * - ``dac_valid``, ``dac_code``, ``dac_corr``
     - output 360 ps
     - -1.815, -309.498 ps
     - 145.969, -185.266 ps
   * - ``thru_out_valid``, ``thru_out_data``
     - output 440 ps
     - 78.185, -309.498 ps
     - 225.969, -185.266 ps
   * - ``reg_ack``, ``reg_rdata``
     - output 1.8 ns
     - 1,622.252, -151.563 ps
     - 1,697.823, -87.839 ps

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
arrival above). The worst input hold at FF is +9.1 ps at the top's sign-off
(``smp_code[99]`` to ``u_ingress.input_code[6][3]``, run 94) and +10.1 ps in
flat timing (``reg_addr[15]`` to ``u_register_bridge.held_addr[15]``, runs 93
and 94). That is all the margin that an input has for arriving early. Flat
timing counts the budgets from the mean arrival over every register of the
block, tiles included, and the top's sign-off from the mean over the top's own
registers, so the two readings differ slightly.


Clocks
======

Both clocks enter as ports and are buffered inside the block. ``clk_core``
enters at the centre of the south edge and feeds the top's registers, the
eight tile clock pins and a separate buffer at each SRAM. ``clk_reg`` enters
on the west edge and feeds only the register bridge's front end. The
arrivals below are the clock report's (``make check-clocks``, runs 93 and 94,
routed and extracted), each the midpoint of a register's early and late
arrival. They count from the input of the BUFx4_ASAP7_75t_L that the
constraints place in front of each clock port. The flow's stage report of the
routed top, which reads the tiles as their views, gives the top's registers
within 0.1 ps of these figures and the tile clock pins 2.3 to 2.9 ps earlier.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Clock and sinks
     - SS
     - FF
   * - ``clk_core``, the top's 7,086 registers
     - 324.7 to 346.6 ps, mean 335.9 ps
     - 191.2 to 211.6 ps, mean 199.8 ps
   * - ``clk_core``, the tiles' 17,872 registers
     - 313.5 to 341.2 ps
     - 188.8 to 211.8 ps
   * - ``clk_core``, the eight tile clock pins
     - 158.9 to 171.3 ps
     - 96.8 to 110.3 ps
   * - ``clk_reg``, 87 registers
     - 162.3 to 166.3 ps, mean 164.4 ps
     - 94.0 to 96.5 ps, mean 95.0 ps

The tile clock pins lie within 12.4 ps of each other at SS and 13.5 ps at FF,
and the top's registers at the lane ports lie within 19.6 ps (SS) and 13.4 ps
(FF) of the mean arrival inside the tile that they serve.

The Liberty views are written without the input driver, so their clock tree
paths start at the clock pin itself. For a rising clock with a transition of
20 ps at the pin, they give:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - View and clock pin
     - SS, minimum and maximum
     - FF, minimum and maximum
   * - ``oic_top_func``, ``clk_core``
     - 295.4, 343.0 ps
     - 180.9, 213.2 ps
   * - ``oic_top_func``, ``clk_reg``
     - 136.0, 148.3 ps
     - 84.0, 90.2 ps
   * - ``oic_tile_func``, ``clk_core``
     - 150.2, 176.0 ps
     - 91.2, 107.3 ps

The ``shift`` views carry the same paths. Each view holds them as a table
over the pin's transition, from 0 to about 300 ps. Because the views start at
the pin and the clock report at the driver's input, the two tables cannot be
compared directly.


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
     - 8 ``clk_core`` cycles (6.4 ns)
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
(``make check-xprop``, runs 93 and 94) starts from unknown state in this way,
releases each reset after exactly its minimum length, and finds ``dac_valid``
known and low from the third ``clk_core`` edge and ``reg_ack`` from the third
``clk_reg`` edge, on the RTL, the synthesized netlists and the routed
netlists. A register access may start once ``rst_reg_n`` is high, and one that
arrives while the core is still in reset is performed after the core reset
ends.

The coefficient copies have no reset, so after power-up software must write
all 64 words before ``dac_corr`` carries a correction. The poles clear to
zero and take effect once written and committed, and ``dac_*`` are undefined
for 32 cycles after ``rst_core_n`` rises (Escalante-OIC interface, Resets).


Scan
====

The block has full scan with muxed scan flops and 48 chains, which never mix
clock domains. The chain lengths are those traced from the routed netlists of
runs 93 and 94.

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
     - 558, 559, 558, 559
   * - Fifteen of the top
     - [46:32]
     - ``clk_core``
     - 471 or 472
   * - One of the top
     - [47]
     - ``clk_reg``
     - 87

A load of all 25,034 flops takes 559 shift cycles. The scan shift simulation
(``make check-scan``) shifted 687 cycles, the longest chain and 128 more,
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
     - 0.054%
     - 0.866%
     - 0.920%
     - 2%
   * - VSS
     - 0.053%
     - 0.851%
     - 0.904%
     - 2%

The top's worst point reads 6.06 mV on VDD and 5.96 mV on VSS, both at the
lane 7 coefficient SRAM (``u_coef_lane7.u_macro``), and the tile's worst
reads 0.38 mV. The top's drop rests on the SRAMs' power and is an estimate.
Power was read at TT and 1.25 GHz on the bench's sustained
workload, which sends eight valid samples a cycle (sign-off of runs 93 and
94).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Part
     - Power
   * - Standard cells of the top
     - 16.33 mW
   * - Eight tiles, 3.81 mW each
     - 30.46 mW
   * - Nine coefficient SRAMs, as their Liberty views state
     - 61.77 mW
   * - Two capture SRAMs, as their Liberty views state
     - 6.98 mW
   * - Eleven SRAMs, the allowance
     - 23.93 mW
   * - Total
     - 139.47 mW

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

Flat timing of runs 93 and 94 passed in both modes, and run 95 gave the same
figures:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Corner, mode
     - Setup
     - Hold
     - Into lane 4 from the hop register, setup
   * - SS, func
     - +15.7 ps
     - +15.7 ps
     - +53.7 ps
   * - SS, shift
     - +6,031.6 ps
     - +15.7 ps
     - \-
   * - FF, func
     - +196.1 ps
     - +6.1 ps
     - \-
   * - FF, shift
     - +6,382.8 ps
     - +6.1 ps
     - \-

The worst flat hold is a scan link inside the tiles
(``u_code.u_line.store[5].entry[9]``, equal in every copy).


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
at the SRAMs, the SRAMs' power and the top's drop. Among them is the top's
thinnest hold at FF, +7.6 ps into the write data of the lane 7 coefficient
SRAM (``u_coef_store.g_copy[3].data[35]`` to
``u_coef_lane7.u_macro/wdata_in[35]``, run 94).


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
