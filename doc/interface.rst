=======================
Escalante-OIC interface
=======================

``oic_top`` has no parameters. Its sample, output, observation and
pass-through ports are synchronous to ``clk_core``, and its register port to
``clk_reg``. The arithmetic, capture, update and limit monitor that these
ports reach are specified in Escalante-OIC plan. Edge numbers count
``clk_core`` rising edges in block m's frame, with edge 0 the one at which the
input register captures ``smp_*`` of block m.

This document describes release 2.0, the 10 GS/s grade, with ``clk_core`` at
800 ps. Release 1.2.1, the 9 GS/s grade at 888.9 ps, has the same ports,
registers, pin order and timing in cycles, on a smaller outline with other
pin positions (Pin order).


Ports
=====

Budgets hold in the ``func`` mode and are counted from the mean clock arrival
at the block. An input delay is the time after the clock edge at which the
outside delivers the input, and an output delay the time that the outside
needs after the block's output. Every minimum delay is zero.

.. list-table::
   :header-rows: 1
   :widths: 30 7 13 16 12 22

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - south, centre
     - 800 ps period
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous, active low
     - south, centre
     - maximum delay to its synchronizer
   * - ``clk_reg``
     - in
     - 1
     -
     - west
     - 4.0 ns period
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous, active low
     - west
     - maximum delay to its synchronizer
   * - ``smp_valid``, ``smp_code``
     - in
     - 1, 128
     - ``clk_core``
     - south
     - input 320 ps
   * - ``thru_in_valid``, ``thru_in_data``
     - in
     - 1, 128
     - ``clk_core``
     - south
     - input 440 ps
   * - ``thru_out_valid``, ``thru_out_data``
     - out
     - 1, 128
     - ``clk_core``
     - north
     - output 440 ps
   * - ``dac_valid``, ``dac_code``, ``dac_corr``
     - out
     - 1, 128, 64
     - ``clk_core``
     - north
     - output 360 ps
   * - ``obs_valid``, ``obs_data``
     - in
     - 1, 96
     - ``clk_core``
     - west
     - input 400 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``clk_reg``
     - west
     - input 1.8 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
     - west
     - output 1.8 ns
   * - ``scan_en``
     - in
     - 1
     - shift mode
     - east
     - low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_CHAINS`` (48)
     - shift mode
     - east
     - 10 ns shift clock

Lane i of a block, where lane 0 is the earliest sample, occupies
``smp_code[16i+15:16i]``, ``dac_code[16i+15:16i]`` and ``dac_corr[8i+7:8i]``.
Observation sample i is ``obs_data[12i+11:12i]``. The scan port widths are
package constants in ``oic_pkg``. Bits [4i+3:4i] of ``scan_in`` and
``scan_out`` carry the four chains of lane i's tile, and bits [47:32] the
top's own 16 chains. In the RTL ``scan_in`` is unread and ``scan_out`` is tied
low, and the flow stitches the chains.

Sample path
-----------

The input register captures ``smp_valid`` and ``smp_code`` at edge 0 of every
block, and the DAC output register drives ``dac_valid``, ``dac_code`` and
``dac_corr`` of that block from edge 24. ``dac_valid`` equals the block's
``smp_valid``. A block with ``smp_valid`` low leaves with the held code in
every lane and its correction (Escalante-OIC plan, Invalid blocks). There is
no backpressure.

``obs_valid`` and ``obs_data`` are captured at every edge and used only by a
capture, which defines their content and alignment (Escalante-OIC plan,
Capture).

Pass-through
------------

Stage 1 captures ``thru_in_valid`` and ``thru_in_data`` at edge t, and stage
2 loads at t + 1 and drives ``thru_out_valid`` and ``thru_out_data``, so the
receiver captures them at t + 2. The latency is exactly two cycles. The stages
have no reset, and neither reset nor any register access disturbs them.

Pin order
---------

The north and south pins lie in the order below, from west to east. The order,
layers, pin sizes and placing rule are the same in every release. The centres
in the table are those of release 2.0, whose outline is larger than release
1.2.1's, so every pin east of the west margin lies a little further east. The hand-off of each release holds the list with the layer,
centre and size of every pin in ``oic_top_pins.csv``, which
``scripts/pin_order.py`` writes from the routed layout, and the test suite
checks this table against that file. Column c is the tile column c from the
west, and the middle channel lies between columns 1 and 2 at the centre of the
edge. Pin sizes are width by depth, and a step is the distance from a pin's
centre to the next one's within the row.

.. list-table::
   :header-rows: 1
   :widths: 17 15 7 13 11 37

   * - Place
     - Centres, x (um)
     - Layer
     - Pin (um)
     - Steps (um)
     - Pins, west to east
   * - North, column 0
     - 8.784 to 98.384
     - M7
     - 0.032 x 0.256
     - 1.088, 1.152
     - ``dac_code[0]`` to ``dac_code[15]``, ``dac_corr[0]`` to
       ``dac_corr[7]``, ``thru_out_data[0]`` to ``thru_out_data[15]``,
       ``dac_code[64]`` to ``dac_code[79]``, ``dac_corr[32]`` to
       ``dac_corr[39]``, ``thru_out_data[64]`` to ``thru_out_data[79]``
   * - North, column 1
     - 105.552 to 195.152
     - M7
     - 0.032 x 0.256
     - 1.088, 1.152
     - ``dac_code[16]`` to ``dac_code[31]``, ``dac_corr[8]`` to
       ``dac_corr[15]``, ``thru_out_data[16]`` to ``thru_out_data[31]``,
       ``dac_code[80]`` to ``dac_code[95]``, ``dac_corr[40]`` to
       ``dac_corr[47]``, ``thru_out_data[80]`` to ``thru_out_data[95]``
   * - North, middle channel
     - 197.244 to 200.268
     - M5
     - 0.024 x 0.192
     - 3.024
     - ``dac_valid``, ``thru_out_valid``
   * - North, column 2
     - 202.320 to 291.920
     - M7
     - 0.032 x 0.256
     - 1.088, 1.152
     - ``dac_code[32]`` to ``dac_code[47]``, ``dac_corr[16]`` to
       ``dac_corr[23]``, ``thru_out_data[32]`` to ``thru_out_data[47]``,
       ``dac_code[96]`` to ``dac_code[111]``, ``dac_corr[48]`` to
       ``dac_corr[55]``, ``thru_out_data[96]`` to ``thru_out_data[111]``
   * - North, column 3
     - 299.088 to 388.688
     - M7
     - 0.032 x 0.256
     - 1.088, 1.152
     - ``dac_code[48]`` to ``dac_code[63]``, ``dac_corr[24]`` to
       ``dac_corr[31]``, ``thru_out_data[48]`` to ``thru_out_data[63]``,
       ``dac_code[112]`` to ``dac_code[127]``, ``dac_corr[56]`` to
       ``dac_corr[63]``, ``thru_out_data[112]`` to ``thru_out_data[127]``
   * - South, column 0
     - 8.976 to 98.256
     - M7
     - 0.032 x 0.256
     - 1.408, 1.472
     - ``smp_code[0]`` to ``smp_code[15]``, ``thru_in_data[0]`` to
       ``thru_in_data[15]``, ``smp_code[64]`` to ``smp_code[79]``,
       ``thru_in_data[64]`` to ``thru_in_data[79]``
   * - South, column 1
     - 105.744 to 195.024
     - M7
     - 0.032 x 0.256
     - 1.408, 1.472
     - ``smp_code[16]`` to ``smp_code[31]``, ``thru_in_data[16]`` to
       ``thru_in_data[31]``, ``smp_code[80]`` to ``smp_code[95]``,
       ``thru_in_data[80]`` to ``thru_in_data[95]``
   * - South, middle channel
     - 196.476 to 200.988
     - M5
     - 0.024 x 0.192
     - 1.488, 1.536
     - ``smp_valid``, ``thru_in_valid``, ``clk_core``, ``rst_core_n``
   * - South, column 2
     - 202.512 to 291.792
     - M7
     - 0.032 x 0.256
     - 1.408, 1.472
     - ``smp_code[32]`` to ``smp_code[47]``, ``thru_in_data[32]`` to
       ``thru_in_data[47]``, ``smp_code[96]`` to ``smp_code[111]``,
       ``thru_in_data[96]`` to ``thru_in_data[111]``
   * - South, column 3
     - 299.280 to 388.560
     - M7
     - 0.032 x 0.256
     - 1.408, 1.472
     - ``smp_code[48]`` to ``smp_code[63]``, ``thru_in_data[48]`` to
       ``thru_in_data[63]``, ``smp_code[112]`` to ``smp_code[127]``,
       ``thru_in_data[112]`` to ``thru_in_data[127]``

Column c carries lane c and then lane c + 4. On the north edge each lane has
its 16 code bits, its 8 correction bits and then 16 bits of the pass-through
bus, and on the south edge its 16 sample bits and then 16 pass-through bits.
Every bus runs from its lowest bit in the west, so ``dac_code[16i]`` of lane i
is its westernmost code pin and the most significant bit ``dac_code[16i+15]``
its easternmost. The 80 north pins of a column are spread evenly over the
column (90.72 um wide in release 2.0, 90.288 um in release 1.2.1) and the 64 south pins likewise, each
centre snapped up to the M7 track grid (0.016 um plus a multiple of 0.064 um),
so neighbours are 1.088 um or 1.152 um apart on the north edge and 1.408 um or
1.472 um on the south. Every pin is drawn from the die edge inwards, and the
die of release 2.0 is 397.440 um by 179.010 um (395.712 um by 177.120 um in release 1.2.1). The serializer and the
adjacent channel must place the pins that face these edges in the same order,
on the same layer and at the same x centres, so that every connection runs
straight across the boundary.

The west edge carries ``obs_valid``, ``obs_data``, ``reg_req``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``clk_reg`` and
``rst_reg_n``, and the east edge ``scan_en``, ``scan_in`` and ``scan_out``,
in that order from south to north along the spine on M4.


Tile ports
==========

``oic_tile`` has no parameters, and ``oic_top`` holds it as ``u_lane0`` to
``u_lane7``. B is the branch count, and branch b of a per-branch bus occupies
bits ``[W·b + W - 1 : W·b]``, with W = 12 for poles and 16 for states. Every
tile output is driven by a register placed at its pin. Budgets count from the
mean clock arrival at the tile's registers, and the tile's share of a path is
the period less the budget and the 25 ps setup uncertainty, so the tile keeps
most of the period on its inputs and little on its outputs. Escalante-OIC
plan, Tile port budgets, derives each budget.

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 10 26 20

   * - Port
     - Dir
     - Width
     - Side
     - Edge and use
     - Budget
   * - ``clk_core``
     - in
     - 1
     - spine
     -
     -
   * - ``lane_reset``
     - in
     - 1
     - spine
     - synchronous, active high
     - input 265 ps
   * - ``lane_skew``
     - in
     - 5
     - spine
     - static strap s_i, 0 to 9
     - tied in the top
   * - ``lane_valid``, ``lane_code``, ``lane_nprev``, ``lane_switch``
     - in
     - 1, 16, 6, 1
     - spine
     - captured at 1
     - input 265 ps
   * - ``lane_pole``
     - in
     - 12B
     - spine
     - committed p, sampled at edge 2 + s_i of the switch block
     - input 265 ps
   * - ``lane_pole_power``
     - in
     - 12B
     - spine
     - committed p^(i+1), sampled at edge 18 of the switch block
     - input 265 ps
   * - ``lane_state``
     - in
     - 16B
     - spine
     - S[m-1], masked by the restart rule, captured at 18
     - input 265 ps
   * - ``lane_coef_read``, ``lane_coef_addr``
     - out
     - 1, 6
     - spine
     - loaded at 18, sampled by the lane copy at 19
     - output 635 ps
   * - ``lane_coef_data``
     - in
     - 64
     - spine
     - captured at 20
     - input 360 ps
   * - ``lane_out_valid``, ``lane_out_code``, ``lane_out_corr``
     - out
     - 1, 16, 8
     - spine
     - loaded at 23
     - output 635 ps
   * - ``chain_in_ps``
     - in
     - 16B
     - west
     - used by the chain stage for the register at 3 + s_i
     - input 170 ps
   * - ``chain_out_ps``
     - out
     - 16B
     - east
     - loaded at 3 + s_i
     - output 635 ps
   * - ``scan_en``
     - in
     - 1
     - spine
     - also the clock gates' test enable
     - low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS`` (4)
     - spine
     -
     - 10 ns shift clock

Outputs keep 140 ps in the tile for the clock to output of their pin
register and its port buffer. ``lane_coef_data`` comes from the lane copy,
whose read delay rests on the generated SRAM view, and leaves the tile
415 ps. ``chain_in_ps`` is the one input consumed by logic before a register,
the chain stage's multiply-add, which keeps 605 ps. It is driven by lane
i-1's ``chain_out_ps`` across a channel, by hop register 2 for lane 4 (loaded
at edge 8), or by a constant zero for lane 0. Its budget is that of lane 4's
feed, the worse of the two, with the setup uncertainty of the hop counted
once. In the ``func`` mode ``scan_in`` and ``scan_out`` have 240 ps each.

``lane_coef_read`` is low during reset and until the first live block after it
reaches the coefficient stage. The top changes ``lane_pole`` and
``lane_pole_power`` at edge 0 of the switch block, which ``lane_switch`` marks,
and holds them for at least 32 cycles. ``lane_skew`` takes the chain positions
0 to 9, which the tile's delay lines are built for. The ``spine`` side is the
tile's north edge, and the chain ports sit in the half of the west and east
edges nearest it.


Register port
=============

Protocol
--------

The register port is a four-phase handshake in the ``clk_reg`` domain, with
16-bit word addresses and 32-bit data. Only one access is in progress at a
time.

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` (for a write),
   then raises ``reg_req``, and holds all four until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``, and the master waits for that before it
   starts the next access.

The request and the acknowledge cross between the clocks through two-flop
synchronizers, and the address and data are held stable and qualified by
them. The time from ``reg_req`` to ``reg_ack`` is not fixed. It depends on the
phase between the clocks and on whether the access is held (Requests that
meet). A testbench waits for each edge of the handshake and assumes no count
of cycles.

Reset at the port
-----------------

From the third ``clk_reg`` edge after ``rst_reg_n`` falls until it rises,
``reg_ack`` is low and ``reg_req`` is ignored. After ``rst_reg_n`` rises, the
bridge takes a request as soon as its synchronized reset has ended and it has
seen the synchronized acknowledge low. A master that holds ``reg_req`` high
through the register reset therefore starts a new access, and an access that
the core had already performed is performed a second time. The core can still
perform an access in a cycle that begins up to the second ``clk_core`` edge
after ``rst_reg_n`` falls. From the third edge until ``rst_reg_n`` rises it
performs no access and drops one that it has not performed, so a request taken
on the first two ``clk_reg`` edges after the fall is never performed.

The core can still perform an access in a cycle that begins up to the third
``clk_core`` edge after ``rst_core_n`` falls, on the state of that cycle, and
it counts as performed before the reset. From the fourth edge until the reset
ends the core performs no access, and an access arriving then stays
unacknowledged and is performed after the reset ends. An acknowledge already
raised is not cleared by the core reset and falls after the synchronized
request falls, and ``reg_rdata`` of a performed read stays valid with it.


Register map
============

``reg_addr`` is a word address and every register is 32 bits wide. Bits not
listed read as zero and are ignored on write. Writes to read-only registers
and to unmapped addresses are acknowledged and ignored. Reads of write-only
registers and of unmapped addresses return zero and have no effect. RW1C bits
are cleared by writing ones.

.. list-table::
   :header-rows: 1
   :widths: 16 15 9 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F494300 + B
     - [31:8] "OIC" in ASCII, [7:0] the branch count B.
   * - 0x0001
     - ``STATUS``
     - RO
     - 0
     - [0] ``capture_armed``, waiting for its first valid block.
       [1] ``capture_filling``.
       [2] ``capture_complete``, a valid capture waits for an update.
       [3] ``update_running``.
       [4] ``switch_in_flight``.
   * - 0x0002
     - ``EVENTS``
     - RW1C
     - 0
     - Sticky. [0] ``update_done``.
       [1] ``start_refused``, a start found no valid capture complete or
       filling, or found an invalidated one.
       [2] ``capture_invalidated``, the switch block of a pole commit
       entered while a capture filled, or had filled and was neither
       consumed by an update nor discarded by an arm or a core reset, also
       when an earlier commit had invalidated it already.
   * - 0x0003
     - ``LIMIT_EVENTS``
     - RW1C
     - 0x80000000
     - New in release 1.2. Sticky. [7:0] bit i is set by a block with a hit
       in lane i. [31] reads 1 and ignores writes.
   * - 0x0004
     - ``CAPTURE_ARM``
     - WO
     -
     - Any write arms a capture.
   * - 0x0005
     - ``UPDATE_START``
     - WO
     -
     - Any write starts an update.
   * - 0x0006
     - ``POLE_COMMIT``
     - WO
     -
     - Any write commits the shadow pole set.
   * - 0x0008
     - ``LMS_STEP``
     - RW
     - 0
     - [3:0] k, the step size is 2^-k.
   * - 0x0009
     - ``OBS_ALIGN``
     - RW
     - 0
     - [7:0] K, the delay in cycles. [10:8] o, the sample offset. Both are
       sampled when a capture is armed.
   * - 0x000A
     - ``LIMIT_COUNT``
     - RW
     - 0
     - New in release 1.2. [15:0] the number of blocks with a hit in at
       least one lane, saturating at 0xFFFF. A write loads it from
       ``reg_wdata[15:0]``.
   * - 0x0100 + 16b + j
     - ``POLE_SHADOW``
     - RW
     - 0
     - [11:0] P[b][j] for b < B and j = 0 to 10 (p^1 to p^8, p^16, p^24,
       p^32). Other offsets in 0x0100 to 0x013F are unmapped.
   * - 0x0200 + 16b + j
     - ``POLE_ACTIVE``
     - RO
     - 0
     - [11:0] committed P[b][j], laid out as ``POLE_SHADOW``.
   * - 0x1000 + 2n
     - ``COEF_LO``
     - RW
     -
     - n = 0 to 63. A write loads the staging register with ``reg_wdata``. A
       read returns [31:0] of master word n and latches its [63:32].
   * - 0x1001 + 2n
     - ``COEF_HI``
     - RW
     - 0
     - A write stores {``reg_wdata``, staging} as word n in all nine copies
       in one cycle. A read returns [63:32] of the word latched by the last
       ``COEF_LO`` read, whatever its n.
   * - 0x2000 + 4r + w
     - ``CAPTURE_CODE``
     - RO
     -
     - Row r (0 to 255), bits [32w+31:32w] of the 128-bit row, lane i's code
       at [16i+15:16i].
   * - 0x3000 + 4r + w
     - ``CAPTURE_OBS``
     - RO
     -
     - Row r. For w = 0 to 2, bits [32w+31:32w] of the 96 observation bits,
       sample i at [12i+11:12i]. For w = 3, bit 0 is the row's observation
       valid.

``ID`` reads 0x4F494304 at B = 4. The staging register and the read latch
are cleared by a core reset, so a ``COEF_HI`` read returns zero until a
``COEF_LO`` read. The coefficient words and capture rows have no reset value.

``LIMIT_EVENTS`` and ``LIMIT_COUNT`` belong to the limit monitor, which is part
of the top's RTL in release 2.0. Releases 1.2 and 1.2.1 add it to the routed
top of release 1.1 as an ECO with the same registers, addresses and timing.
Release 1.1 leaves both addresses unmapped and reads zero there, so software
tells a block with the monitor by ``LIMIT_EVENTS[31]``.

A block has a hit in lane i when it is sent with ``dac_valid`` high and lane
i's correction (``dac_corr[8i+7:8i]``) is 0x00 or 0xFF, whether the correction
saturated there or came out exactly at that value. A block is sent at edge e
when the DAC output register loads it at that edge. A block sent at edge e
with a hit sets the ``LIMIT_EVENTS`` bits of its hit lanes at edge e + 2, and
at the same edge it steps ``LIMIT_COUNT`` by one unless the count holds
0xFFFF. A block sent with ``dac_valid`` low changes neither register. Both
registers are in the ``clk_core`` domain. ``rst_core_n`` clears them, and
``rst_reg_n`` leaves them as they are (Resets).

Timing of writes
----------------

The core performs an access in one ``clk_core`` cycle between the rise of
``reg_req`` and the rise of ``reg_ack``. Let that cycle begin at edge p. A
write that is performed takes effect at the edges below, and a held write
takes effect in the same way from the cycle in which it is finally performed.
The last row gives the blocks that a read of the limit monitor reflects
(Register map gives the edge at which a sent block reaches its registers).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Effect
   * - ``LMS_STEP``, ``OBS_ALIGN``, ``POLE_SHADOW``, ``COEF_LO``,
       ``LIMIT_COUNT``
     - The register holds the new value from edge p + 1.
   * - ``EVENTS``, ``LIMIT_EVENTS``
     - The bits written as ones clear at edge p + 1.
   * - ``CAPTURE_ARM``
     - ``STATUS[0]`` is set from edge p + 2. Block m0 is the first block with
       ``smp_valid`` high that the input register captures at edge p + 3 or
       later, and t0 is the edge that captures it.
   * - ``UPDATE_START``, performed with a valid capture complete
     - ``STATUS[3]`` is set from edge p + 1, and ``STATUS[2]`` clears at
       edge p + 2.
   * - ``UPDATE_START``, refused
     - ``EVENTS[1]`` is set at edge p + 1.
   * - ``POLE_COMMIT``
     - ``POLE_ACTIVE`` holds the new set from edge p + 2. The block that the
       input register captures at edge p + 3 is the switch block.
       ``STATUS[4]`` is set from edge p + 1 for 32 cycles.
   * - ``COEF_HI``
     - All nine copies take the word at edge p + 3.
   * - Read of ``LIMIT_EVENTS`` or ``LIMIT_COUNT``
     - Reflects every block sent at edge p - 2 or earlier and none sent at
       edge p - 1 or later.

At the specified clock rates the next access is performed more than 32 cycles
after p, so a register read does not find ``STATUS[4]`` set and a commit is
not held for a switch.

Coefficient access
------------------

A 64-bit word is written as two accesses, ``COEF_LO`` with bits [31:0] and
then ``COEF_HI`` with bits [63:32]. The ``COEF_HI`` write stores the whole
word in all nine copies at one edge, so no lane ever sees half a word. The
staging register is not tied to an address, and a ``COEF_HI`` write of word n
stores whatever the last ``COEF_LO`` write left there. A word is read as
``COEF_LO`` and then ``COEF_HI``. The ``COEF_LO`` read returns the lower half
and latches the upper half of the master word from the same memory read, so
the two halves always belong to one version of it.

Capture and update commands
---------------------------

A typical sequence writes ``OBS_ALIGN`` and ``LMS_STEP``, then
``CAPTURE_ARM``, waits until ``STATUS[2]`` is set, writes ``UPDATE_START``,
and waits for ``EVENTS[0]``, which it then clears.

A capture arm starts a new capture, which begins at block m0, captured at
edge t0 (Timing of writes). ``STATUS[0]`` is set until then. ``STATUS[1]`` is
set from edge t0 + 1 while the buffers fill, and ``STATUS[2]`` from edge
t0 + K + 258, when the last observation row has been written. A testbench
finds block m0 by matching row 0 of ``CAPTURE_CODE`` against the blocks it
sent.

An update start with a valid capture complete starts the update, which consumes
the capture (``STATUS[2]`` clears and ``STATUS[3]`` is set), and the write is
acknowledged as the update starts. At its end ``STATUS[3]`` clears once the
last write to the copies has been issued, and ``EVENTS[0]`` is set one cycle
later. After an update every copy holds the words that the model's sequential
update gives. During an update a lane reads each word either before or after
each of the update's writes to it, so every correction made during the update
comes from the word's value before the update or after one of its writes, and
these values appear in write order.

Pole sets
---------

``POLE_SHADOW`` writes change nothing in the datapath. A ``POLE_COMMIT`` copies
the shadow set to ``POLE_ACTIVE`` and sets ``STATUS[4]`` for 32 cycles, longer
than the switch takes to pass every stage. The switch block (Timing of writes)
restarts the branches (Escalante-OIC plan, Pole commit and restart). It is
captured between the rise of ``reg_req`` and the rise of ``reg_ack``, so a
testbench that commits under traffic takes the switch block among the blocks
captured in that interval, as the one for which the model matches every output.


Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource. The register port carries one access at a time, so two register
requests never meet. Between the sample stream, the observation stream, the
pass-through and the register port the order is free except as listed, and
events set in the same cycle are all recorded. Edge p begins the cycle in
which the core performs the access (Timing of writes).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Lane read and update write of the same word at the same edge
     - The lane reads the old word and the next read gets the new one. The
       eight lanes of a block read at the same edge, so they see the same
       version.
   * - Lane read and ``COEF_HI`` write of the same word at the same edge
     - The lane reads the old word. Every block uses the whole old word or
       the whole new one.
   * - ``COEF_LO`` read and update write of the same word
     - The read waits for a cycle in which the update does not read the
       master copy, and returns the word as it stands then. A write at the
       same edge as the read is not yet seen.
   * - Write to ``COEF_LO``, ``COEF_HI``, ``POLE_SHADOW``, ``POLE_COMMIT``,
       ``LMS_STEP``, ``OBS_ALIGN`` or ``CAPTURE_ARM`` during an update
     - Held, neither performed nor acknowledged, until the update ends, and
       then performed.
   * - Read of ``COEF_LO`` or ``CAPTURE_*`` during an update
     - Waits for a free cycle of its memory, which the update leaves.
   * - Read of ``CAPTURE_*`` while a capture fills
     - Waits until the fill ends. While a capture is only armed, the read is
       performed at once and returns the buffer's old contents.
   * - ``UPDATE_START`` with a valid capture complete
     - The update starts and the write is acknowledged.
   * - ``UPDATE_START`` while a valid capture fills
     - Held until the fill completes, then the update starts and the write is
       acknowledged.
   * - ``UPDATE_START`` with no capture, a capture only armed, an invalidated
       capture (filling or complete), or during an update
     - Acknowledged at once. Nothing runs, and ``EVENTS[1]`` is set. During an
       update the capture has already been consumed, so this case applies.
   * - ``CAPTURE_ARM`` while a capture is armed, fills or is complete
     - The old capture is discarded and a new one is armed with K and o as
       they are now.
   * - ``POLE_COMMIT`` under sample traffic
     - The block captured at edge p + 3 is the switch block. Earlier blocks
       use the old set, and it and later blocks the new set, with the
       branches restarted.
   * - ``POLE_COMMIT`` while a capture fills or is complete
     - The switch block comes after block m0, so the capture is invalidated
       in the cycle in which the switch block enters the input register, and
       ``EVENTS[2]`` is set at the next edge. A fill still runs to its end
       with ``STATUS[1]`` set and reads of ``CAPTURE_*`` waiting, but
       ``STATUS[2]`` is not set after it (or clears, if the capture was
       complete). A later update start is refused.
   * - ``POLE_COMMIT`` while a capture is armed
     - If block m0 is the switch block or a later block, the capture stays
       valid and its snapshot has the restart applied. If block m0 is
       captured at edge p + 1 or p + 2, before the switch block, the capture
       is invalidated as in the row above.
   * - ``POLE_COMMIT`` while a switch is in flight
     - Held until 32 cycles after the previous commit, then performed. At the
       specified clock rates this case does not arise (Timing of writes).
   * - ``POLE_SHADOW`` write while a switch is in flight
     - Performed at once. The switch carries the set committed before it.
   * - ``OBS_ALIGN`` write while a capture is armed or fills
     - Performed at once. It applies from the next arm.
   * - ``EVENTS`` or ``LIMIT_EVENTS`` write that clears a bit which is set at
       the same edge, p + 1 (for ``LIMIT_EVENTS``, by a block sent at edge
       p - 1)
     - The bit stays set.
   * - ``LIMIT_COUNT`` write and the increment of a block sent at edge p - 1,
       both due at edge p + 1
     - The written value stands and the increment is lost. Blocks sent at
       edge p and later count on from the written value.
   * - Block with a hit while ``LIMIT_COUNT`` holds 0xFFFF
     - The count stays at 0xFFFF and does not wrap. A write can load any
       value, 0xFFFF included.
   * - Any other access during an update, a fill or a switch
     - Performed at once. A ``COEF_HI`` read returns the latch without a
       memory access.
   * - ``rst_core_n`` after the core performed an access, before the
       handshake ends
     - ``reg_ack`` stays high, or rises, as for any performed access, and
       falls after the synchronized request falls. The reset clears whatever
       the access changed in the ``clk_core`` domain, but a coefficient word
       written by ``COEF_HI`` stays in the copies. A ``COEF_HI`` write that
       the core performs in the cycle that begins at the third ``clk_core``
       edge after ``rst_core_n`` falls stores the word with a cleared lower
       half, as after the reset.
   * - ``rst_core_n`` before the core performed an access, including a held
       one
     - The access is performed after the reset ends, on the reset state. A
       held ``UPDATE_START`` then finds no capture and is refused with
       ``EVENTS[1]`` set.
   * - ``rst_core_n`` during an update
     - The update stops. Words already written stay, equal in all nine
       copies. The capture state is emptied.
   * - ``rst_core_n`` during a capture
     - The capture state is emptied and the buffers keep their contents.
   * - ``rst_core_n`` while a switch is in flight
     - Both pole sets clear to zero, and the first block after the reset
       restarts the branches.
   * - ``rst_reg_n`` before the core performed an access
     - The core drops the access from the third ``clk_core`` edge after
       ``rst_reg_n`` falls, and it is never performed.
   * - ``rst_reg_n`` after the core performed an access
     - The effect stays and ``reg_ack`` clears. The bridge forwards no new
       request until it has seen the core's acknowledge fall.
   * - ``rst_core_n`` and ``rst_reg_n`` together
     - Each reset acts as it does alone, and the first access after both have
       ended is performed normally. An access that the core had not performed
       is dropped, as under ``rst_reg_n`` alone.
   * - ``rst_core_n``, ``rst_reg_n`` or both while blocks with hits are sent
     - Under ``rst_reg_n`` alone no hit is lost. Under ``rst_core_n``, alone
       or with ``rst_reg_n``, the hits of blocks sent before the reset takes
       effect are cleared with the registers, and counting resumes from the
       reset values with the first block sent with ``dac_valid`` high after
       the reset.
   * - Either reset and the pass-through
     - No effect. No beat is lost and the latency stays two.


Resets
======

Both resets are asynchronous inputs and may be asserted together or alone, in
any cycle of a transfer, for at least their minimum lengths. What each reset
clears, its minimum length and the reason for it are given in Escalante-OIC
plan, Clocks, resets and modes.

While ``rst_core_n`` is low, the input register drops every block and no
capture takes observations. ``dac_valid`` is low from the fourth ``clk_core``
cycle after ``rst_core_n`` falls until the first block captured after the
reset is sent, and ``dac_code`` and ``dac_corr`` are undefined for 32 cycles
after the rise. The first block after the reset starts from the
held sample 0x8000 (on-count 32), zero states and zero poles, and the
coefficient copies keep their words. Which block is the first depends on the
phase of the rising edge, so a testbench that keeps ``smp_valid`` low for the
first 8 cycles after the rise does not depend on it.

``LIMIT_EVENTS`` and ``LIMIT_COUNT`` hold their reset values from the third
``clk_core`` edge after ``rst_core_n`` falls until the reset ends, and no
block sent before the reset ends sets them, because ``dac_valid`` is low by
then. They count again from the first block sent with ``dac_valid`` high
after the reset. The register reset leaves both unchanged.
