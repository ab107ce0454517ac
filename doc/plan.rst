==================
Escalante-OIC plan
==================

Escalante-OIC corrects the output-impedance error of one 16-bit
current-steering DAC channel. The direct-RF transmit chip carries four such
channels, and each has its own instance of the block. In every cycle of the
compute clock (the DAC rate over eight) the block takes eight offset-binary
codes. It predicts the error of the 63 thermometer cells that each code's
upper six bits drive, from their on-count and from four first-order memory
branches, and sends each code north with an 8-bit correction for the LSB
sub-DAC, 192 bits per cycle in all. An LMS unit refines the per-on-count
coefficients from a captured window of codes and observation samples. A limit
monitor records how often a correction reaches an end of the LSB sub-DAC's
range. The block also carries the adjacent channel's sample bus through two
register stages.

Release 2.0 is the 10 GS/s grade, with ``clk_core`` at 800 ps (1.25 GHz). It
implements the block again from RTL at that period, with the limit monitor in
the top's RTL, and keeps every other figure of the specification (Clocks,
resets and modes). Its outline is larger than that of release 1.2.1 and its
pins move with it, so release 1.2.1, at 888.9 ps (1.125 GHz), remains the
9 GS/s chip's hand-off until that chip takes the new outline (Release
history).

The block is built on ASAP7 at two levels. Eight copies of one hardened lane
tile (``oic_tile``) stand around the top (``oic_top``), which holds all eleven
SRAMs and the shared logic. The number of memory branches B is the package
constant ``BRANCHES`` in ``oic_pkg``, legal from 2 to 4 and set to 4, the
count whose size comes nearest the specification's estimates (Floorplan,
Sizes). Everything in this document holds at every B, the block keeps eight
samples per cycle at every B, and the reference model (``model/oic_model.py``)
follows it bit for bit.


Function
========

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Quantity
     - Format
     - Notes
   * - Sample code
     - 16-bit offset binary
     - Lane i of a block is ``smp_code[16i+15:16i]``. Lane 0 is the earliest
       sample.
   * - On-count n
     - 6-bit unsigned, 0 to 63
     - ``code[15:10]``
   * - Change d
     - 7-bit signed, -63 to 63
     - Enters the sums as 64·d.
   * - Pole p and its powers
     - 12-bit unsigned, Q0.12
     - Register values, eleven per branch.
   * - Partial sum ps, full state s, block state S
     - 16-bit signed, Q10.6
     - Units of one on-count.
   * - Look-ahead input U
     - 18-bit signed, Q12.6
     -
   * - Static term c0
     - 12-bit signed, 4 fractional bits
     - Units of 1/16 of a correction LSB.
   * - Gains g1 to g4
     - 12-bit signed
     - Units of 2^-12 correction LSB per on-count of state.
   * - Correction
     - 8-bit offset binary
     - y + 128, where y is signed.
   * - Observation sample
     - 12-bit signed
     - Residual after correction in 1/16 of a correction LSB.

The arithmetic uses these operators, where ``>>>`` is an arithmetic shift
right (floor), so that ``rnd12`` and ``rndk`` round half up::

   rnd12(p, x) = (p * x + 2048) >>> 12    p unsigned 0 to 4095, x signed 16 bits
   rndk(x, j)  = (x + 2^(j-1)) >>> j         for j > 0, and x for j = 0
   sat16(v)    = min(max(v, -32768), 32767)
   sat12(v)    = min(max(v, -2048), 2047)
   sat8(v)     = min(max(v, -128), 127)

The result of ``rnd12`` always fits 16 bits signed.

On-counts, changes and poles
----------------------------

Lane i of block m has the on-count ``n_i = code_i[15:10]`` and the change
``d_i = n_i - nprev_i``. For lanes 1 to 7, ``nprev_i`` is ``n_(i-1)`` of the
same block. For lane 0 it is ``n_7`` of block m-1, the held on-count, which is
32 (the on-count of mid-scale, 0x8000) after a core reset.

Each branch b has eleven 12-bit pole values P[b][0] to P[b][10], holding
p^1 to p^8, p^16, p^24 and p^32 in Q0.12. The hardware never computes a power.
It uses the values as written, and software writes consistent powers. Below,
p is P[b][0], p^(i+1) is P[b][i], and p^8, p^16, p^24 and p^32 are P[b][7] to
P[b][10].

Branch states
-------------

Each branch is the first-order recursion s[k] = p·s[k-1] + d[k], computed
eight samples at a time in block form. For every branch b, in four steps::

   1  ps_i[m] = rnd12(p, ps_(i-1)[m]) + 64 * d_i                 ps_(-1)[m] = 0
   2  U[m]    = ps_7[m] + rnd12(p^8, ps_7[m-1]) + rnd12(p^16, ps_7[m-2])
                        + rnd12(p^24, ps_7[m-3])
   3  S[m]    = sat16(rnd12(p^32, S[m-4]) + U[m])
   4  s_i[m]  = sat16(ps_i[m] + rnd12(p^(i+1), S[m-1]))

Step 1 is the chain along the lanes of one block. It needs no saturation,
because eight changes of at most 63 keep ``|ps|`` within 32,256, and U cannot
overflow 18 bits either. The RTL uses the equivalent form
``ps_i = (p * ps_(i-1) + 2048 + (d_i << 18)) >>> 12``, in which the change is
one more row of the multiplier's tree. Steps 2 and 3 are the block recursion
S[m] = p^8·S[m-1] + ps_7[m] unrolled four times, so that the loop of step 3
has four cycles. Step 4 adds the previous block's state to each lane.

Correction
----------

Step 5 forms the correction of lane i from the fields of coefficient word
``n_i`` in the lane's own copy::

   5  acc  = (c0 << 14) + sum over b < B of g_(b+1) * s_b,i[m]    30 bits signed
      y    = sat8((acc + 2^17) >>> 18)
      corr = y + 128                                              y XOR 0x80

The sum carries 18 fractional bits of a correction LSB. The static term has 4,
so it is shifted left by 14, and a product of a gain and a state has 12 + 6.

Coefficient word
----------------

Each on-count n has one 64-bit word. All fields are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Notes
   * - 11:0
     - c0
     -
   * - 23:12
     - g1
     -
   * - 35:24
     - g2
     - Straddles bit 32, so a word is only ever written whole.
   * - 47:36
     - g3
     -
   * - 59:48
     - g4
     -
   * - 63:60
     - unused
     - Stored and read back.

Gains of branches b >= B are stored and read back, but the datapath never uses
them and the LMS update leaves them unchanged.

Invalid blocks
--------------

Every cycle is a block, and the pipeline never stalls. A block whose
``smp_valid`` is low is processed as eight copies of the last valid sample,
which is lane 7's code of the most recent valid block, or 0x8000 after a core
reset. All its changes are zero, lane 0's included, since ``nprev_0`` is then
the held sample's on-count. It is sent with ``dac_valid`` low and carries the
held code and its correction. Its branch states advance as for any block.

Pole commit and restart
-----------------------

Software writes a new pole set into shadow registers and makes it active with
one commit write. The switch block is a block that the input register captures
shortly after the commit is performed (Escalante-OIC interface, Timing of
writes, gives the edge). Every earlier block is computed with the old set, and
the switch block and all later blocks with the new one. Each stage takes the
new values when the switch block reaches it, so no block mixes two sets. A
switch is in flight for 32 cycles after the commit, longer than the switch
block takes to pass the last stage that uses poles, and a second commit is held
until then.

A restart block is either the first block after a core reset or a switch block.
Let R(m) be the most recent restart block at or before block m. Steps 2, 3 and
4 of block m read every ``ps_7[j]`` and ``S[j]`` with j < R(m) as zero. Step 1
never reaches across blocks. Without the restart, step 3 would apply the new
p^32 to states built with the old pole, and one block in four would carry a
state that neither pole set gives, which rounding can hold indefinitely.


Capture and update
==================

Capture
-------

A capture records a window of 256 blocks (2,048 samples) for the LMS update,
in two 256 x 128 buffers. Once a capture arm has taken effect (Escalante-OIC
interface, Timing of writes), the capture begins at the first block with
``smp_valid`` high that the input register captures. That edge is t0 and the
block is m0. Row r of the code buffer holds block m0 + r as the lanes
processed it, valid or not, with held repeats included (lane i at bits 16i+15
to 16i).

The observation input register captures ``obs_valid`` and ``obs_data`` at
every edge, and W(t) is the word captured at edge t. Two values sampled at
arming align the observations with the codes, the delay K (0 to 255 cycles)
and the sample offset o (0 to 7)::

   sample l of row r = sample l + o      of W(t0 + K + r)        if l + o < 8
                     = sample l + o - 8  of W(t0 + K + r + 1)    otherwise

A row is valid only if every word it uses had ``obs_valid`` high. The
observation buffer stores the 96 sample bits and the row's valid, which takes
one of the 32 spare bits. K and o cover a loop delay of D = 8K + o samples from
the input register to the observation register, which includes the pipeline to
``dac_*`` and the external loop. For a measured D, K is D / 8 rounded down and
o is D modulo 8.

Each observation sample is the signed residual of the corrected DAC output
for its sample, the required correction minus the applied one, in 1/16 of a
correction LSB. The update uses it directly as its error.

When block m0 reaches the block-state loop, the capture copies the values that
steps 2 to 4 use for it, with the restart rule applied: S[m0-1] to S[m0-4] and
ps_7[m0-1] to ps_7[m0-3] of every branch, and the held on-count (``nprev_0``
of block m0). The replay starts from this snapshot, so it needs no warm-up.

The fill begins at edge t0 and is complete once both buffers hold 256 rows.
A pole commit whose switch block comes after block m0 invalidates the capture,
because the window would mix two pole sets or be replayed with a set that the
lanes did not use. The fill then still runs to its end, but the capture is
never marked complete (Escalante-OIC interface, Requests that meet). A core
reset empties the capture state but leaves the buffers' contents.

LMS update
----------

An update replays the captured window through the lanes' arithmetic and
adapts the coefficient words. Its result is defined sequentially below. The
RTL may pipeline it, but must give exactly this result.

Starting from the snapshot, for rows r = 0 to 255 and samples l = 0 to 7 in
order, the unit recomputes n, d, ``ps_b`` (step 1) and ``s_b`` (step 4) for
every branch with the active pole set, exactly as the lanes did, and at the
end of each row U and S (steps 2 and 3). If row r's observation is valid, the
error e is observation sample l of row r, and the master word of on-count n,
including every earlier write of this update, becomes::

   c0'      = sat12(c0 + rndk(e, k))
   g_(b+1)' = sat12(g_(b+1) + rndk(e * s_b, k + 8))      for b < B
   other fields unchanged

The new word is written to all nine copies in one cycle. The step size is
2^-k, with k taken from ``LMS_STEP``. At the end of the window the unit sets
the ``update_done`` event.

Step size
---------

The errors are the captured residuals and are not recomputed during the
replay, so a window acts as one step on each word. Take N valid samples of one
word in a window, and assume that the next window sees the residual that the
new word leaves.

For c0 alone, each sample moves c0 by e / 2^k, and a change of c0 moves the
correction by the same amount in the error's units. A constant residual e
therefore becomes e·(1 - N·2^-k), which decays when N·2^-k < 2. The largest
stable step is 2^-k with k = floor(log2 N), and k >= ceil(log2 N) settles
without overshoot. With k >= 0, only a word with a single sample in the window
is stable at k = 0.

Rounding sets a floor. ``rndk(e, k)`` is zero while -2^(k-1) <= e < 2^(k-1),
and the reference model shows c0 stopping once the residual is below
2^(k-1)/16 LSB. Reaching a residual of 1 LSB therefore needs k <= 5, and
together with the stability bound this holds only for words with fewer than 64
samples in the window.

A gain moves by e·s / 2^(k+8) for a sample with state s, and a change Δg moves
that sample's correction by Δg·s / 2^14 in the error's units. For one gain
alone, the residuals of the word's samples are multiplied by
I - s·sᵀ / 2^(k+22) in each window, which is stable when the sum of s² over
the samples is below 2^(k+23). With every ``|s|`` at most S_max, N·S_max² <
2^(k+23) is enough. For c0 and B gains adapting together,
N·(2^22 + B·S_max²) < 2^(k+23) is enough.

For example, 2,048 samples of one word with states up to 4,032 (63 on-counts)
need k >= 11 for c0 alone, k >= 12 for one gain alone, k >= 14 for c0 with
three gains and k >= 15 for c0 with four. These bounds ignore rounding and
saturation.

Control
-------

An update start waits until a capture fill is complete, and a capture arm
waits until an update ends. While an update runs, register writes to the
coefficients, poles, step, alignment and capture arm are held, and register
reads of the master copy and the capture buffers wait for a free memory cycle.
A start with no capture complete or filling, or with an invalidated one, does
nothing and is reported. Escalante-OIC interface, Requests that meet, gives
every such case with its outcome.

Update schedule
---------------

Sample j of the window owns slot j, four cycles long. Each branch has one
13 x 16 multiplier, a 12-bit pole or the signed 12-bit error times a 16-bit
state, which does one multiply a cycle. In the four cycles of a slot it forms
the chain step, the full state, one look-ahead term and the error times the
full state. The look-ahead terms (p^32·S[m-4], p^8·ps_7[m-1], p^16·ps_7[m-2]
and p^24·ps_7[m-3]) take the third cycle of lanes 0 to 3, so a row needs 27
multiplies a branch in its 32 cycles, lane 0's chain step being a multiply by
zero. Sample j reads its word from the master copy in slot j and writes the
new word in slot j + 1, so one more slot drains the pipeline after the last
sample. A window takes 8,201 cycles from start to done. The unit keeps this
rate while a capture row arrives within 29 cycles of its request and a master
word within 2 cycles. The present memories answer in one cycle, and a slower
one would stall the unit without changing its result.

A sample's word can still be in flight from one of the two samples before it.
The unit keeps its two latest written words and forwards the newer one with
the same on-count in place of the word read. Every older write must be seen by
the read, so a master read has to return every word whose write pulse came at
least 7 cycles before the read request. The coefficient store writes all nine
copies two edges after the pulse.

``busy`` rises in the cycle after ``start`` and stays high through the last
write pulse, and ``done`` pulses in the next cycle. The step size and the
snapshot are sampled in the cycle after ``start`` and held for the whole
update.


Limit monitor
=============

The correction saturates without a trace. A lane whose correction keeps
reaching 0x00 or 0xFF is the first sign of a coefficient set that has drifted
or of a pole set that no longer fits the channel, and software that writes
coefficients and poles and runs the update cannot otherwise see it. The limit
monitor (``oic_limit_monitor``, part of the top's RTL) records such blocks in
two registers, ``LIMIT_EVENTS`` and ``LIMIT_COUNT`` (Escalante-OIC interface,
Register map, which also defines a hit). The top sees only the sent code, so
the monitor works on the DAC output register and does not tell a saturated
correction from one that is exactly at the limit. Its registers, addresses and
timing of writes and resets are those of release 1.2, so a release 1.2 driver
works unchanged.

Registers
---------

In each column, an 8-input all-zero and all-one test of each lane's
correction bits in the DAC output register, gated by ``dac_valid``, loads the
lane's hit flag. The flags set the eight sticky bits of ``LIMIT_EVENTS`` and
step the 16-bit count of ``LIMIT_COUNT``, and the write and clear decode of
both registers stands with them. Both registers are in the ``clk_core`` domain
and are cleared by the core reset only. The hit flags have no reset, because
``dac_valid`` is low from the first edge of the synchronized core reset and
clears them before the reset ends.

The register block decodes no register of its own at 0x0003 and 0x000A, so
its read word is zero there and a write there is never held. The read data is
the register block's word ORed with the monitor's, which is zero at every
other address.

Clock and scan
--------------

The monitor's flops are clocked by ``clk_core`` with no clock gate, because
its registers can change in any cycle that sends a block. They are scan flops,
and the flow stitches them into the top's own ``clk_core`` chains with the
other flops of the top (Scan).

Size
----

The monitor has 32 flops (8 hit flags, 8 sticky bits and 16 count bits) and
about 300 cells in all: some 56 gates for the eight tests, about 100 for the
count with its load and saturation, about 25 for the sticky bits' set and
clear, about 50 for the write decode and the read word's gates, and some 40
buffers on the lines along the spine. The ECO of release 1.2 added 246 cells
for it.


Pipeline
========

Edge numbers count ``clk_core`` rising edges in block m's frame. Edge 0 is the
one at which the top's input register captures ``smp_*`` of block m. Lane i
computes its partial sum s_i cycles after lane 0, where s_i is its chain
position, 0 to 3 for lanes 0 to 3 and 6 to 9 for lanes 4 to 7, because the hop
from lane 3 to lane 4 crosses the die through two registers in the spine.
Every tile is the same netlist, so the static 5-bit strap ``lane_skew`` gives
each tile its position and sets the distance between the write and read
pointers of its delay lines.

Tile
----

In the tile table, s is the tile's ``lane_skew``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - What loads
   * - 1
     - Input registers at the pins (code, ``nprev``, valid, switch bit).
   * - 2
     - Skew line written with the change d and the switch bit. Code line
       written with the code, valid and switch bit.
   * - 2 + s
     - Chain stage's pole copy, on the switch block.
   * - 3 + s
     - Partial-sum register driving ``chain_out_ps``.
   * - 4 + s
     - Partial-sum line written. The line delays the partial sum by 15 - s
       cycles, so that it leaves as if loaded at edge 18.
   * - 18
     - ``lane_state`` captured. ``lane_coef_addr`` and ``lane_coef_read``
       load. Full-state stage's copy of p^(i+1), on the switch block.
   * - 19
     - Full state's tree sum and carry above bit 12, and the carry out of
       their low twelve bits, 37 bits a branch.
   * - 20
     - Full state s = sat16 of their sum. ``lane_coef_data`` captured.
   * - 21
     - Sums and carries of the correction's two trees, four words of 30
       bits at B = 4.
   * - 22
     - (acc + 2^17) >>> 18, from the four words.
   * - 23
     - ``lane_out_corr``, ``lane_out_code`` and ``lane_out_valid``.

The delay lines are circular buffers with a clock gate per entry. All tiles
are one netlist, so each line has the depth that the most distant chain
position needs, and lanes with less skew leave entries idle.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - Line
     - Entries
     - Width
     - Contents
   * - Skew
     - 10
     - 8
     - Change and switch bit, written at edge 2 and read for edge 2 + s.
   * - Partial sum
     - 15
     - 16·B
     - Partial sums, written at edge 4 + s and read for edge 18.
   * - Code
     - 21
     - 18
     - Code, valid and switch bit, written at edge 2 and read for edges 18
       and 23.

The chain stage keeps its pole as radix-4 digits, formed when the pole copy
loads. The change (as d·2^18) and the rounding constant 2048 are two more rows
of the carry-save tree, which ends in one carry-propagate adder. The
full-state stage keeps p^(i+1) in the same form.

The full state and the correction sum each finished a whole multiply-add in
one cycle at 888.9 ps. At 800 ps both are retimed across their existing
registers, and no cycle is added. At edge 19 the full state registers its
carry-save tree's sum and carry above bit 12 (18 bits each) with the carry out
of their low twelve bits, and adds them at edge 20 ahead of the saturation. At
edge 21 the correction registers the sum and carry of two trees, one of the
lower half of the branches' product rows and one of the upper half's with the
static term and the rounding constant, and adds the four words at edge 22.
The latency is unchanged, and the DAC output register drives the codes and
corrections of block m from edge 24 (Top). At B = 4 the retiming adds 142
flops a tile, 76 in the full state and 66 in the correction, and layout
repair no longer needs SLVT cells on either adder.

Data registers are not reset, and neither are the entries of the delay lines.
Instead each tile counts the cycles since ``lane_reset`` in a counter that
stops at 22. A stage that loads at edge k takes the valid and switch bits of
its entry as live only once the counter has reached k - 1, so no entry written
before the reset is used.

The coefficient request and the output valid follow the same rule.
``lane_coef_read`` is low from the reset until edge 18 of the first block that
entered after it, and ``lane_out_valid`` until edge 23 of that block. A tile
therefore reads its lane copy for every live block, valid or not, since an
invalid block carries the held sample's correction, and for no other. After a
core reset ``dac_valid`` stays low until the first block that the input
register captured after the reset reaches the output.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Step
     - Where
     - Edge
   * - Input register captures ``smp_*``, with valid and switch bit in one
       copy per column
     - spine, per column
     - 0
   * - Held last valid sample, one copy per column
     - spine, per column
     - 1
   * - Tile input registers capture ``lane_*``
     - tile
     - 1
   * - Capture tap of the codes, per column, then a relay
     - spine
     - 1, 2
   * - Hop register 1 takes lane 3's partial sum
     - top, east end
     - 7
   * - Hop register 2, next to lane 4
     - top, west end
     - 8
   * - Lane 7's partial sum captured
     - top, east end
     - 13
   * - Look-ahead products
     - top, east end
     - 14
   * - U
     - top, east end
     - 15
   * - Block-state loop loads S[m], from the product of p^32 and S[m-4]
       formed at edge 15
     - top, east end
     - 16
   * - Broadcast of S[m], mid-spine register and then one register per
       column
     - spine
     - 17, 18
   * - Tiles capture S[m] on ``lane_state`` (edge 18 of block m + 1)
     - tile, spine edge
     - 19
   * - Lane copy samples the coefficient address
     - spine
     - 19
   * - DAC output register drives ``dac_*``
     - top, north side of spine
     - 24
   * - Limit monitor's hit flags, one per lane
     - top, north side of spine, per column
     - 25
   * - ``LIMIT_EVENTS`` and ``LIMIT_COUNT`` take the hits
     - spine, towards the west end
     - 26

Lanes c and c + 4 share column c's copies of the input valid, switch bit, held
sample, lane reset, state broadcast and coefficient write registers. Every lane
reaches the DAC output register at the same edge, so the eight outputs of a
block leave together. The top reads a lane copy only when its tile asks, so no
coefficient word is delayed.

For a capture starting at edge t0, code row r is written at edge t0 + 3 + r
and observation row r at edge t0 + K + 3 + r. The snapshot takes the held
on-count at edge 1 of block m0, the partial sums ps_7 at its edge 14 and the
states at its edge 16. A live bit, which is reset, travels with each block
from the input register to the block-state loop and applies the restart rule
to the first block after a reset.

Pole switch
-----------

A pole commit performed in the cycle that begins at edge p loads the active
set at edge p + 2. At p + 3 the broadcast copy, which stands mid-spine and
feeds the tiles and the block-state loop, takes the active set, and the
ingress sets the switch bit of the block captured then, the switch block. The
switch bit travels with that block. The chain stage of each tile loads
``lane_pole`` at edge 2 + s of the switch block, one cycle before it forms the
switch block's partial sum. The full-state stage loads ``lane_pole_power`` at
edge 18, and the block-state loop loads its copies of p^8, p^16, p^24 and
p^32 at edge 14. The last of these, at p + 21, comes well within the 32 cycles
of the switch, and the broadcast copy holds its value for at least that long
because a second commit waits until the switch ends.

The broadcast copy's clock gate opens only for the load at p + 3 and while the
core reset is held. The copy then always equals the active set of the cycle
before, so the gate saves the clock power of its 528 flops and changes no
result.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Contents
   * - ``oic_tile``
     - tile
     - One lane: input, skew, chain stage, partial-sum delay, full state,
       correction, code delay.
   * - ``oic_top``
     - top
     - Eight ``oic_tile`` instances (``u_lane0`` to ``u_lane7``) and the units
       below.
   * - ingress
     - top
     - Input register, per-lane ``nprev``, held last valid sample, live bit,
       switch bit, lane reset pipeline, lane 0's chain input of zero.
   * - pass-through
     - top
     - Two register stages for the adjacent channel's bus, latency exactly
       two, in no reset domain.
   * - hop
     - top
     - Two registers from lane 3's chain output to lane 4's chain input.
   * - block state
     - top
     - U formation, the four-cycle loop, restart masking, pipelined broadcast
       to all tiles.
   * - coefficient store
     - top
     - Eight lane copies and the master copy, with a balanced write broadcast
       to all nine.
   * - capture
     - top
     - Both capture buffers, arm and fill control, observation alignment,
       snapshot of the loop state at block m0.
   * - LMS update
     - top
     - Window replay at one sample per four cycles and write-back of each
       word, with one 13 x 16 multiplier a branch.
   * - register bridge
     - top
     - Register-port front end in the ``clk_reg`` domain and the handshake
       synchronizers.
   * - register block
     - top
     - Control, status and configuration registers and the register map
       decode, in the ``clk_core`` domain.
   * - limit monitor
     - top
     - ``oic_limit_monitor``. Hit tests and flags on the DAC output
       register's corrections, the sticky bits of ``LIMIT_EVENTS``, the
       count ``LIMIT_COUNT``, their write and clear decode and the read
       word.
   * - egress
     - top
     - DAC output register.
   * - wrappers
     - both
     - SRAMs (``oic_coef_ram``, ``oic_capture_ram``), clock gate
       (``oic_clock_gate``), synchronizer (``oic_sync_bit``), reset
       synchronizer (``oic_reset_sync``).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Instance
     - Macro
     - Use and ports
   * - ``u_coef_lane0`` to ``u_coef_lane7``
     - fakeregfile_64x64, 8.36 x 28 um
     - Lane copies. Read by the lane when it asks, written by the update and
       by register writes.
   * - ``u_coef_master``
     - fakeregfile_64x64
     - Master copy. Read by the LMS unit and register reads, written with the
       lane copies.
   * - ``u_capture_code``
     - fakeram_256x128, 16.72 x 84 um
     - 256 rows of eight DAC codes, single port.
   * - ``u_capture_obs``
     - fakeram_256x128
     - 256 rows of eight observation samples and the row's valid, single
       port.

Each wrapper stands at the top level of ``oic_top`` and names its macro
``u_macro``, so that the floorplan finds ``u_coef_lane3/u_macro``. The
register file's read is synchronous. A read and a write of the same word at
the same edge return the old word. The kit's model of fakeregfile_64x64 has
the wrong ports and that of fakeram_256x128 ORs its writes, so the testbench
uses the project's own models in ``tb/macros/``, which synthesis never reads.

The coefficient store has one write register per column, which serves lanes
c and c + 4, and one for the master copy. All nine copies therefore take a
word at the same edge, two edges after the write pulse of the LMS unit or the
register block. The master copy's read port serves the LMS unit first and
``COEF_LO`` register reads in its other cycles, and it is read for nothing
else. The capture buffers serve fill writes first, then the LMS unit's row
reads, and register reads only outside a fill.

Both macros come with a typical view only. The project generates slow and fast
views from it, scaling delays and constraints by the kit's own cell ratios,
about 1.5 from typical to SS and 0.75 to FF, and uses them in synthesis,
layout and sign-off. The kit's cells slow by 1.39 to 1.52 at SS, so the
scaling takes the top of that range. Every figure that rests on these views is
an estimate. For example, the register file's read delay of 218 ps in the
typical view becomes an estimated 327 ps at SS.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - Clock
     - Period
     - Setup, hold uncertainty
     - Domain
   * - ``clk_core``
     - 800 ps (1.25 GHz)
     - 25 ps, 8 ps
     - everything but the register bridge front end
   * - ``clk_reg``
     - 4.0 ns (250 MHz), asynchronous to ``clk_core``
     - 100 ps, 8 ps
     - register bridge front end

The period of ``clk_core`` is the grade's, and it was 888.9 ps (1.125 GHz)
up to release 1.2.1. Every other figure is the specification's and stays as it
was: the uncertainties, the register clock, scan shift, and the port delays of
the top (320, 360, 400 and 440 ps, and 1.8 ns on the register port,
Escalante-OIC interface, Ports). Setup is met at SS, 0.63 V and 100 C with 5%
OCV, and hold at SS and FF. The modes are ``func`` and ``shift``. In ``shift``
both clock ports run at 10 ns (100 MHz) with ``scan_en`` high, and in ``func``
``scan_en`` is low.

Each domain has its own active-low reset input (``rst_core_n``, ``rst_reg_n``)
and its own reset synchronizer, two flops that pass both edges of the reset.
``rst_reg_n`` has a second synchronizer on ``clk_core`` in the register
bridge. ASAP7's scan flops have no asynchronous reset, so every register
resets synchronously. Data registers have no reset, while valid and live bits,
the block-state loop, held on-counts, state machines, pointers and
configuration registers do. The top pipelines the synchronized core reset to
the tiles on ``lane_reset`` through two registers per column, so that every
tile leaves reset in the same cycle, one cycle after the ingress, as the tile
input registers are one edge behind it. The active pole set, its broadcast
copy and the block-state loop's pole copies have no reset of their own. While
the reset is held they load the cleared shadow set in turn, within five cycles
of the synchronized reset. The reset inputs are timed with a maximum delay of
one ``clk_core`` period to their synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - Pipeline valid and live bits, the block-state loop, the held sample
       (to 0x8000, on-count 32), all pole registers (to 0), capture and LMS
       state, the register block, the coefficient staging register and read
       latch, the limit monitor's sticky bits and count.
     - Coefficient copies, capture buffer contents, the pass-through stages,
       and a register acknowledge already raised.
   * - ``rst_reg_n``
     - The register bridge front end, its request and ``reg_ack``. The
       bridge's compute side takes no request while it is in effect.
     - The ``clk_core`` domain but for the bridge's access in progress, and
       the effect of an access already performed.

A core reset alone leaves the register port and the pass-through running. The
port holds a new access unperformed until the reset ends, and an access
performed before the reset stays acknowledged while the reset clears its
effect. The register block, the bridge's compute side, the LMS unit, the
capture and the coefficient store take the synchronized core reset one edge
late, all on the same edge, so that no hold on an access ends before the reset
has stopped the access. A register reset alone leaves the compute domain
running. The bridge's compute side sees the reset through its own synchronizer
and drops an access that the core has not performed, and after its reset the
bridge forwards no new request until it has seen the acknowledge fall.

``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles. Two cover the
reset synchronizer and two the lane reset pipeline, whose registers carry the
reset across the spine to the tiles. None of these has a reset of its own, so
from any start state the reset must first fill them. The remaining four are
margin, one of which absorbs the phase of the asynchronous edge, and keep the
top and every tile in reset together for several cycles.

``rst_reg_n`` must stay low for at least 4 ``clk_reg`` cycles. Its input is
bounded to one ``clk_core`` period at both of its synchronizers. The front
end's synchronizer clears the forwarded request on the third ``clk_reg`` edge,
at most 12.8 ns after the fall, and the core's request synchronizer sees it
low at most 2.4 ns later. The compute side takes no request from the third
``clk_core`` edge after the fall until the third after the rise, at least 17.6
ns after the fall. From that edge on, a request and a held word left from
power-up or from before the reset therefore never reach the register block,
whichever reset rises first. An access that the core performs at power-up
before that edge comes from the unreset state, and the core reset, which is in
effect then, clears it.

The pass-through registers have no reset and flush in two cycles, so neither
reset interrupts the adjacent channel.


Floorplan
=========

The top is a rectangle of about 2.2:1 with the tiles in two rows of four
around a central spine. Tile columns 0 to 3 run west to east. The lower row
holds lanes 0 to 3 in R0, and the upper row lanes 4 to 7 mirrored about the x
axis (MX), so that the lane ports of both rows face the spine. Lanes c and
c + 4 therefore share column c, and their samples, lane copies and output
registers are laid out by column. The chain runs west to east along each row.
The south and north pins of both lanes of a column stand over that column
(Escalante-OIC interface, Pin order), so samples, DAC outputs and the
pass-through bus run straight across the tile rows on M7 to and from their
column's registers.

Sizes
-----

Trial synthesis of the tile and the LMS unit at every legal B, with the slow
corner's LVT and SLVT cells and before scan insertion, gave the figures below.
The tile was also synthesized for 85% of the clock period, as margin for
layout.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial synthesis
     - B = 2
     - B = 3
     - B = 4
   * - Tile cells
     - 5,601
     - 7,817
     - 9,945
   * - Tile flops
     - 1,377
     - 1,733
     - 2,092
   * - Tile cells, with margin
     - 5,755
     - 8,113
     - 10,363
   * - Tile SLVT share, with margin
     - 24%
     - 30%
     - 34%
   * - LMS unit cells
     - 5,890
     - 7,651
     - 9,422
   * - LMS unit flops
     - 1,075
     - 1,313
     - 1,551

At B = 4 the tile has 48 clock gates. At B = 3 the top's own logic without the
LMS unit took 16,632 to 17,752 cells and 4,685 flops with 57 clock gates. Its
largest users of flops are the block state (1,444), the register block
(1,301), the capture (651) and the coefficient store (358).

The specification estimates a tile at 22,000 cells and the top's own logic at
17,000, 193,000 cells in all, and accepts B from 2 to 4 once trial synthesis
gives the area. No legal B reaches those estimates. B = 4 comes nearest, with
a tile of about 10,400 cells and the top's own logic estimated at about 30,000
cells including the LMS unit, about 113,000 cells in all, so B is set to 4.
The tile is therefore planned at about 10,000 cells rather than 22,000, and
the top's own logic at more than 17,000. The flow derives both outlines from
its own synthesized netlist, and its counts replace these.

Trial synthesis gives about 0.16 um² a cell. A tile of 10,400 cells then
takes about 1,660 um², and its 2,092 flops add about 150 um² when they become
scan flops, 1,810 um² in all, which at the starting utilization of 60% needs a
core of about 3,020 um². The top is four tiles, three channels of 6 um and two
edge margins of 8 um wide, and two tiles and the spine high. The spine is as
tall as the top's utilization of 52% asks, but at least 90 um, which a capture
buffer and its halos need. The tile's shape is chosen so that the top comes
out at 2.2:1. With a spine of about 106 um this gives a tile of about
91 x 36 um (a core of about 89 x 34 um inside margins of four rows and twenty
sites) and a die of about 399 x 183 um. These are estimates from trial
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Item
     - Basis
     - Area
   * - Eight tiles, counted at their outline
     - 8 x 91.2 x 36.2 um
     - 26,400 um²
   * - Top's own cells
     - 30,000 x 0.16 um², and scan flops
     - 5,300 um²
   * - Nine coefficient copies
     - 9 x 8.36 x 28 um
     - 2,107 um²
   * - Two capture buffers
     - 2 x 16.72 x 84 um
     - 2,809 um²
   * - Total placed
     -
     - 36,600 um²
   * - Top core, about 395 x 178 um
     -
     - 70,300 um²
   * - Top utilization
     - 36,600 / 70,300
     - 52%

Outline at RTL freeze
---------------------

The floorplan scripts derive both outlines from the flow's synthesis of the
frozen RTL in the way given above. The tile's core holds the area of the scan
netlist's cells at the starting utilization of 60%, in an even number of rows
and a width in steps of eight sites, inside margins of four rows and twenty
sites, and its shape is chosen so that the top comes out at 2.2:1. The top's
core is four tiles, three channels of 6 um and the east and west margins wide,
and two tiles and the spine high. The spine is as tall as the starting
utilization of 52% asks for the top's own cells, the SRAMs and the tiles
counted at their outline, but at least 90 um. The top's floorplan script must
place both tile rows inside the core for a tile of any height, because the
taller tiles of the speed-grade study stood up to 42 nm above it.

The netlists at 800 ps are larger than those of release 1.2.1. In the
speed-grade study the tile with the retimed adders had 2,234 flops after
synthesis and 2,034 um² of cells at global route, against 1,946 um² in
release 1.2.1. Started at 60%, it came out at 90.72 x 35.64 um, two rows
taller than the tile of release 1.2.1, and the top at 397.44 x 179.01 um.
Both dies are therefore 1.5 to 2% larger than those of release 1.2.1 (record
*Speed grade at 1.25 GHz*, What 800 ps takes). That is the grade's cost, and
the starting utilizations stay at 60% and 52%. The outline that these give at
RTL freeze is recorded in the run record *Release 2.0 first full pass* and
locked as the goals. Later RTL changes need a reason from a report, a review
or a failing test.

.. list-table:: Outline at the RTL freeze of release 2.0
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - Die
     - 90.72 x 35.64 um
     - 397.44 x 179.01 um
   * - Die area
     - 3,233.3 um²
     - 71,146 um²
   * - Aspect ratio
     - 2.55:1
     - 2.22:1
   * - Core
     - 88.56 x 33.48 um, sized for 60%
     - 393.12 x 174.65 um, sized for 52%
   * - Spine, channels
     -
     - 103.41 um, 6.05 um

Release 1.2.1 keeps the outline below, derived from the RTL frozen at commit
``65fe284``. Its synthesis gave 9,837 tile cells and 28,765 cells of the top's
own logic, with 2,092 and 7,130 flops.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Top
   * - Die
     - 90.29 x 35.10 um
     - 395.71 x 176.85 um
   * - Die area
     - 3,169 um²
     - 70,089 um²
   * - Aspect ratio
     - 2.57:1
     - 2.24:1
   * - Core sized for
     - 60%
     - 52%, counting the tiles at their outline
   * - Spine, channels, east and west margins
     -
     - 102.3 um, 6.05 um, 8.2 um

In release 1.2.1, placement, clock trees and repair then raise the
utilization to 70.2% in the tile and 55.7% in the top after routing (runs 7
and 13 of the run table).

Placement
---------

The channels between tiles are 6 um wide, within the specification's 10 um, and
carry routing only, since standard-cell rows there would have no taps. Margins
of 8 um at the east and west die edges carry lane 0's zero chain input, the hop
into lane 4, and the chain outputs of lanes 3 and 7. A tile's chain ports sit
in the half of its east and west edges nearest the spine, so in both
orientations they lie close to it. Its lane ports, ``clk_core`` and its scan
ports sit on the edge facing the spine (the tile's north edge, which faces
south in the upper row).

Every tile stands with its chain pins on the top's M4 tracks. These repeat
every 48 nm and the rows every 270 nm, so each tile is moved toward the spine
onto the next track, by less than 48 nm (the lower row up, the upper row
down). Both rows then stay inside the core whatever the tile's height.

The spine's west end holds the capture buffers, the master copy, the LMS unit,
the register block, the register bridge and the observation input, with
standard-cell rows west of the buffers for hop register 2, which stands within
10 um of lane 4's chain inputs. Each column's segment holds that column's two
lane copies (lane c's near the lower row and lane c + 4's near the upper row,
pins toward the logic), the column's input and output registers and its
broadcast registers. The east end holds the block-state loop next to lane 7's
chain output, and hop register 1. The pass-through and DAC output buses cross
the spine between their two register stages and pass over the tile rows on
M7. The SRAMs block M1 to M4 only, so M5 to M7 cross them.

The limit monitor's tests and hit flags stand in each column's segment beside
that column's DAC output registers, so each of the 64 correction bits takes
one more load and no port path gains logic. Its sticky bits, count and their
decode stand in the spine towards the west end, near the register block, and
its read word joins the register block's read path with a register at each
end, the monitor's own registers at one and the read data register at the
other.

Layers and power
----------------

The tile routes on M1 to M6 with its supply pins on M6. The top routes signals
on M1 to M7, and M8 and M9 carry power. The static IR-drop limit of 2% per
rail is shared between the levels, since their drops add, as 0.5% in the tile
and 1.5% in the top. The specification's SRAM power, 1.5 mW for each
coefficient SRAM and 4 mW for each capture SRAM, is given at 1.125 GHz. The
top's analysis scales it with the clock to 1.67 mW and 4.45 mW, 23.93 mW in
all.

Bit slices
----------

A script places each tile's partial-sum registers, branch-state registers
(which capture ``lane_state``) and output-code registers before global
placement, in bit-ordered sites that match the pin order of their ports. Each
partial-sum register stands at the east edge in the row of its
``chain_out_ps`` pin. The pins are two M4 tracks apart, so at B = 4 the 64 of
them take about 6 um at the end of the edge nearest the spine, and their
registers form a column about three flops wide. The branch-state and
output-code registers stand along the spine edge in the pin order of their
lane ports, in two staggered rows, because at B = 4 their 89 flops of 1.35 um
(120 um) do not fit one row of a 91 um tile. After legalization every one of
them lies within 2 um of its scripted site, and the tile closes timing with
them held there.


Scan
====

The design has full scan with muxed scan flops (SDFH) and clock gates
(ICGx1) whose SE input is driven by ``scan_en``, so every gated clock runs
during shift. SDFH has only a QN output, so the chains invert, and the shift
patterns account for the inversion at each flop. A chain never mixes clock
domains and holds at most 600 flops. The top's scan ports sit on its east
edge, and a tile's on its spine edge. No chain ends on the first stage of a
synchronizer, because the scan output would then add a load to a flop that
can go metastable in functional mode.

The chain counts are package constants. ``TILE_SCAN_CHAINS`` is 4, which at
the 2,234 flops of the tile with the retimed adders at B = 4 (2,092 before
them) and its 42 spare flops gives 569 flops a chain.
``TOP_OWN_SCAN_CHAINS`` is 16, which gives fewer than 500 flops a chain for
the top's own flops, estimated at about 7,000 at B = 4. ``TOP_SCAN_CHAINS`` is
48, the tiles' 32 and the top's 16. The flow gives every clock domain of the
top at least one of its own chains and shares the rest in proportion to the
flops, so the ``clk_reg`` domain has a chain of its own. The floorplan check
fails a chain of more than 600 flops. The limit monitor's flops are stitched
with the top's other ``clk_core`` flops, and the spare flops of both levels
with the ``clk_core`` flops around them.

Chains are stitched by location after placement and reordered once the clock
tree is built, so that the flops of one clock leaf follow each other and the
leaves are visited on a short path. Neighbours in a chain then share their
clock path, and a scan link needs little or no hold padding. Each chain keeps
its flops and its ends.

``scan_en`` reaches some 7,200 SE pins at the top. Its distribution is built
from the port, not left to repair: a root buffer at the port, repeaters at
most 150 um apart, branches, and leaf buffers that each drive at most 32
loads within 150 um, about 245 buffers in at most 8 levels. The tree's own
delay covers hold at the SE pins, and its slews stay within Liberty's limits
at the slow corner. In ``shift`` mode it has 3.0 ns of the 10 ns period.


Budgets and risks
=================

Chain hop
---------

The chain hop is the critical path and sets the grade. In one cycle less the
25 ps setup uncertainty (775 ps) it covers the clock to output of lane i-1's
partial-sum register, a channel of 6 um or the feed from hop register 2, the
12x16 multiply-add of lane i and about 90 um of wire to lane i's partial-sum
register at its east edge. The pole's radix-4 digits are stored with the pole
copy, and the change and the rounding constant are rows of the carry-save
tree. The specification caps SLVT at 35% of the cells of each level.

In the speed-grade study every cell of the chain stage's worst path was
already SLVT, and the tile's shortest period was about 780 ps, so more SLVT
cannot make the hop faster. With the retimed adders and the port budgets below
the tile read -0.3 ps at global route when started at 60% (one run) and +0.2 to
+5.4 ps when started at 62% (three placer seeds, a spread of about 5 ps), with
23 to 29% SLVT (record *Speed grade at 1.25 GHz*). The tile of release 1.2
went from +7.5 ps at global route to +22.0 ps at sign-off, so a sign-off
margin near 2% of the period is expected, against 2.5 to 2.8% in release 1.2.
The first full pass routed and extracted the tile at 60% with three placer
seeds. The chain stage met 800 ps in each (+8.4, +11.0 and +8.4 ps in the
flow's extraction), and sign-off read the tile at +14.9 ps (record *Release
2.0 first full pass*).

The hop stays one cycle, because splitting it would move every chain position,
deepen the skew and partial-sum lines and change the latency that the
testbench holds. If the routed and extracted tile at 60% still misses 800 ps
on the chain stage after every change that keeps the latency (the retimed
adders, the port budgets, the chain stage's placement and its tree), the hop
is split into two cycles with one more cycle of latency. Chain positions then
reach 18, which the 5-bit ``lane_skew`` can hold, and the skew and partial-sum
lines, which support positions 0 to 9, must deepen. That changes the interface
and is reviewed before the testbench is locked again (Design review, G2).

The hop from lane 3 to lane 4 runs through hop register 1 at the east end and
across the spine to hop register 2 at the west end, which stands within 10 um
of lane 4's chain inputs. The tile, one netlist for every lane, is closed with
the worse of its two chain feeds (a neighbor's register across a channel, or
hop register 2 for lane 4) as its input delay, and the hop is checked in
placed and flat timing.

Tile port budgets
-----------------

Every tile output is driven by a register at its pin and keeps 165 ps of the
period for that register's clock to output and its port buffer, so its output
delay is 800 - 165 = 635 ps. The tile's own timing also takes the 25 ps setup
uncertainty from that share, which leaves 140 ps to the pin. Release 1.2.1
kept 150 ps before each output pin. In the speed-grade study the output paths
(a register and two buffers) missed that share by a few picoseconds at 800,
830 and 860 ps alike, wherever the tree placed their clocks, so the grade
gives them 165 ps. All budgets count from the mean clock arrival at the
tile's registers.

An input launched in the spine arrives after a register at its own pin, which
takes 165 ps as a tile output does, and after up to 95 um of spine wire with
repeaters, allowed 100 ps. Its input delay is 265 ps, and the tile keeps
510 ps. The coefficient word arrives after the lane copy's read access, about
310 ps from the mean clock arrival at SS on the generated view, and half the
spine wire's allowance, so its input delay is 360 ps and the tile keeps
415 ps. The spine inputs give up 15 ps to the larger output share. In the
study's first run at 800 ps the block state input had +337.5 ps of slack in
the tile and the coefficient word +236.2 ps.

The chain input is the one input that logic consumes before a register. The
hop from lane i-1's partial-sum register to lane i's is one path, and flat
timing checks it against the period with the setup uncertainty counted once.
The 165 ps that the feeding register keeps before its pin already hold that
uncertainty, so the chain input's budget gives it back. The feed then adds up
to 30 ps for lane 4, whose chain input comes from hop register 2 up to 10 um
away behind a port buffer of the top, and less for a neighbor across a
channel. Every tile is closed with lane 4's feed, the worse of the two (Design
review, G4). The chain input's delay is therefore 165 + 30 - 25 = 170 ps, and
the chain stage keeps 800 - 170 - 25 = 605 ps, so that 165 + 30 + 605 ps make
one period. Release 1.2.1 gave the chain input 150 + 30 = 180 ps and so
counted the uncertainty twice, which at 800 ps would take 25 ps from the chain
stage that the path does not need.

The tile uses the time that these budgets give it, so the hop's flat slack
falls as the tile closes. In the study the hop into lane 4 fell from +41.2 ps
with release 1.2.1's budgets to between +12.7 and +37.5 ps with these. Flat
setup of the hop into lane 4 is the check that the budgets hold.

Hold margins
------------

Each level repairs hold to a margin above zero, because sign-off times the
routed and extracted layout later and reads some endpoints worse than the
repair's last estimate. Each margin is the largest loss of hold slack from the
repair's last estimate to sign-off at the binding corner, over the endpoints
that the repair left within 20 ps of its margin, plus the largest loss from the
level alone to flat timing, rounded up to a whole picosecond.
``make check-hold-margin`` measures both endpoint by endpoint on a built
layout.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level, layout
     - Repair to sign-off, FF
     - Alone to flat, FF
     - Margin
   * - Tile, release 1.1
     - 9.6 ps
     - 0.05 ps
     - 10 ps
   * - Tile, first pass at 800 ps
     - 8.75 ps
     - 0.01 ps
     - 9 ps
   * - Top, first pass at 800 ps
     - 19.05 ps
     - 0.00 ps
     - 20 ps

The tile repairs hold after the clock tree and at global route and keeps its
margin of 10 ps, the larger of its two measured layouts. The top repairs hold
once, at global route, where the clock's routes are known. Its margin was 3 ps
from release 1.0's measurements until the first pass at 800 ps, which lost up
to 19.05 ps between global route and sign-off (record *Release 2.0 first full
pass*), so it is 20 ps from then on. At both levels the largest losses are on
input paths: the global routes' estimate reads the wire from an input pin to
its port buffer about 10 ps (tile) and 20 ps (top) slower than the extraction,
so the repair sees more hold slack there than sign-off does. On paths from
registers and macros the losses were 3.2 ps in the tile and 10.0 ps at the
top. SS does not bind at either level.

From release 2.0 on, the inputs are repaired where their loss arises, in the
ECO stage on the extracted wires, and the margins at global route come from
register and macro paths: 4 ps in the tile and 10 ps at the top. The ECO
stage reads the constraints again as sign-off reads them and pads every hold
end under a margin of its own. That margin must cover the worst loss of any
class of path (inputs, registers, macros, scan links) from the ECO stage's
timing to sign-off's, which ``make check-hold-margin`` measures over the ends
under 30 ps and fails when a class loses more than the margin.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level, layout
     - Worst loss, ECO stage to sign-off, FF
     - ECO margin
   * - Tile, release 2.0
     - 4.33 ps, inputs
     - 3 ps, raised to 5 ps
   * - Tile, release 2.1
     - 3.40 ps, inputs
     - 5 ps
   * - Top, release 2.0
     - 6.33 ps, macros
     - 10 ps
   * - Top, release 2.1
     - 6.74 ps, macros
     - 10 ps

From release 2.2 on, the ECO stage times the final wires with the
parasitics that sign-off reads (Extraction), so what it still reads
differently from sign-off is its timer's residual alone. Each margin is
derived from that residual, measured end by end by ``make correlation`` and
``make check-hold-margin``:

- the global-route margin is the largest loss of hold slack at FF from global
  route to the ECO stage's timing on paths from registers and macros, rounded
  up, since the ECO stage pads what global route leaves (Design review, J5);
- the ECO stage's margin is the larger of the internal classes' (registers,
  macros, scan links) worst residual at SS and at FF, plus their loss from the
  level alone to flat timing, rounded up to a whole picosecond and at least
  1 ps (J2, J4);
- the inputs keep at least release 2.1's hold slack at sign-off at each corner,
  which the integration notes give the chip as its allowance for early
  arrival (J3). The ECO stage repairs them to its margin plus an allowance of
  their own (``ECO_INPUT_HOLD_ALLOWANCE``), which the constraints take off
  every input's minimum delay in the ECO stage's timing only. The constraints
  give every corner the same minimum delay, so that allowance binds at FF. At
  the top a second pass of the stage with the slow corner alone repairs the
  inputs to an allowance for SS (``ECO_SLOW_INPUT_HOLD_ALLOWANCE``), since an
  input that needed no buffer at FF kept 19.98 ps at SS on release 2.3's first
  layout, under its floor.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Global route
     - ECO stage
     - Inputs
   * - Tile
     - 3.23 ps, 4 ps
     - scan links 2.38 ps at SS (1.12 + 0.05 ps at FF), 3 ps
     - floor 5.01 ps at FF, residual 1.18 ps, allowance 4 ps
   * - Top
     - 11.50 ps (capture SRAMs' write data), 12 ps
     - scan links 1.00 + 0.59 ps at FF, 2 ps
     - floor 8.57 ps at FF, residual 1.07 ps, allowance 8 ps; floor 21.53 ps
       at SS, residual -0.39 ps (run 111), allowance 20 ps

The figures were measured on release 2.1's layouts with the new extraction.
The release run measures them again on its own layouts and fails where a
class needs more than the margin in use or an input ends under its floor. The
input floors are release 2.1's worst input hold at sign-off: 20.75 ps at SS
and 5.01 ps at FF in the tile, 21.53 ps and 8.57 ps at the top.

Hold at the top's inputs must pass both in the top's sign-off and in flat
timing at SS and FF (Design review, G5). The top's sign-off counts its input
budgets from the mean clock arrival at its own registers, whereas flat timing
counts them from the mean over every register of the block, the tiles'
included. In the first pass the two read +3.8 and +2.5 ps at FF on the same
sample input.

Other paths
-----------

The top's own logic meets 800 ps as it is. In the study it read +14.5 ps at
global route, the same as release 1.2 at 888.9 ps within 0.3 ps, and its
shortest period was about 725 ps.

The four-cycle loop is local to the spine's east end, but its input comes from
the far end of the chain and its output drives all eight tiles. Both sides are
pipelined, so they cost latency rather than wire. The clock tree keeps the
spine registers and the tiles' internal registers within 30 ps of each other
at the lane ports, and the eight tile clock pins within 20 ps. The tree
builder gives each tile's clock pin a leaf buffer of its own but balances the
tiles coarsely, and on one placement their pins arrived 22.7 ps apart at SS.
After the tree, each tile's leaf buffer is therefore sized for the arrival
nearest to the latest tile's at SS, and a tile that stays more than 3 ps early
gets a second buffer at its pin, sized with the first.

The pass-through and DAC output buses cross the spine and both tile rows
between registers, within their port budgets of 440 ps and 360 ps. Every SRAM
path is timed on the generated views, so its slack is an estimate until the
macros have real slow and fast views.

The largest flat cost is storage. At B = 4 each tile holds 1,418 flops of
delay line (80 in the skew line, 960 for partial sums and 378 in the code
line), nearly two thirds of its 2,234 flops.


Engineering changes
===================

ECO stage
---------

The layout of each level ends with an ECO stage on the routed database. It
reads the flow's final database and the parasitics that sign-off would extract
from it (Extraction), and times them at the slow and fast corners with the same
parasitics. It counts the setup and hold endpoints that fail and those that lie
inside the level's margins, and the slew, capacitance and fanout violations.
Endpoints inside a margin are reported but not repaired, because the routed
flow leaves some there and sign-off judges slack against zero.

Where nothing fails, the routed database is passed on unchanged, and the final
DEF is the same as the flow's. Otherwise the stage repairs by sizing and
buffering, each repair only for the kind of violation found and aiming at the
margins. New and changed cells are then legalized with all other cells locked,
the wires of every net whose pins changed or moved are removed, and those nets
are routed again incrementally. Fill and supply connections are restored, the
layout is extracted again, and the violations are reported once more. Where an
end still fails, a second round repairs it on that extraction, since the first
round's repair could only estimate its new wires. The stage
writes its database as the input of the flow's final steps in a separate flow
variant (``eco``), from which the flow writes the final database, DEF, netlist,
parasitics and GDS. It fails, and hands nothing on, when the router leaves
violations or when any timing or limit violation remains after the second
round.

Extraction
----------

From release 2.2 on, every extraction of the flow is OpenROAD's: the final
stage, the ECO stage's new wires, the timing views, flat timing and the
hand-off parasitics. ``flow/scripts/extract.tcl`` reads the routed DEF with
its LEFs, sets the kit's via resistances from its layer RC script on the cut
layers and extracts with the kit's rules, as sign-off does, and its file
equals sign-off's in every line but the date. The ECO stage writes its
repaired database to a DEF, extracts it so and reads the file back for its
timing. The router's own extraction of the final layout is kept beside
(``6_final.router.spef``) for the record only. It read 12.16 pF of net
capacitance on release 2.1's tile against sign-off's 10.90 pF, and 97.09
against 90.19 pF on the top, the excess in ground capacitance growing with
wire length, and none of its settings brought it to sign-off's figures
(record *Release 2.2 extraction correlation*).

The ECO stage's timer still reads some ends apart from sign-off's on the same
parasitics. Port paths differ most: each budget counts from the register
nearest the mean clock arrival, which the ECO stage chooses over both corners
at once and sign-off at each corner alone, so outputs read up to 42 ps worse
in the ECO stage and inputs up to 2.5 ps better. On internal paths the ECO
stage reads setup at most 0.4 ps and hold at most 1.2 ps better than sign-off,
and a few paths through long or heavily loaded nets up to 25 ps worse. The
hold margins above cover the first kind.

Changes after the freeze
------------------------

A change asked for once the layout is frozen is made as a named ECO. The
frozen RTL, constraints and flow scripts stay as they are, so make still
rebuilds the frozen database from the checkout, and the ECO is applied to that
database.

An ECO consists of three parts:

- A change to the RTL or the tests is a patch in ``eco/NAME/`` for
  ``patch -p1``. Make applies it to a copy of ``rtl/`` and ``tb/`` under
  ``build/eco/NAME/``, not to the checkout. The testbench, synthesis of the
  changed RTL and the equivalence check run on that copy.
- The layout change is a script in ``eco/NAME/`` on the frozen routed
  database, written in the pattern of the ECO stage. A timing or electrical
  change runs the stage's repairs. For a functional change no tool computes
  the patch: the changed RTL is synthesized, the fan-in cones of the changed
  registers are copied into the database by register name (gate and net names
  differ between the two netlists), and gates left without loads are removed.
  A metal-only change instead rewires spare cells (see *Spare cells*) and
  adds, removes, moves and resizes nothing. The script's database goes to the
  flow's final steps as a flow variant named after the ECO, so the frozen
  variant stays as it was.
- A separate sign-off configuration for each level that the ECO touches
  (``signoff/oic_tile-NAME.toml``, for example). It includes the level's locked
  limits file unchanged, reads the ECO variant's DEF and GDS, and for a
  functional change names the resynthesized netlist as the synthesis result.
  Its ``[frozen]`` table has the frozen routed DEF as its start, the kinds to
  keep and the reason for the change, and its goals bound the figures of the
  frozen check (cells added, removed, resized and moved, and nets rerouted) to
  the scope that the ECO was planned with.

The kinds that the ``[frozen]`` table keeps depend on the change.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Change
     - Kept
     - Not kept
   * - Timing or electrical repair
     - ports, pins, pin order, outline, logic
     - placement, where the repair moved or removed cells; those are listed
       under ``except`` with the reason
   * - Functional change
     - ports, pins, pin order, outline; registers keep their names
     - logic and placement
   * - Metal-only change on spare cells
     - base layers (every cell and fill cell in its place), pins, pin order,
       outline
     - logic and the metal layers

An ECO that is part of a release runs in ``make signoff`` after the frozen
build of its level, and both configurations are signed off. Misses of the ECO
stand in the pending list under the name of its configuration.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fix found after
the base layers are made can be made in the metal layers alone. The floorplan
step places them after the taps and before global placement
(``flow/scripts/spare_cells.tcl``), in clusters of twelve cells, FIXED, so
that the placer works around them and their places stay the same from run to
run. They are not in the RTL, because synthesis would remove them and the
floorplan's tie repair would give every tied pin a tie cell of its own.

.. list-table:: A spare cluster
   :header-rows: 1
   :widths: 18 30 52

   * - Role
     - Cell (LVT)
     - Pins
   * - ``nand2``, ``nor2``
     - NAND2x2, NOR2x2
     - inputs on the cluster's low and high tie
   * - ``inv0``, ``inv1``
     - INVx2
     - input on the low and the high tie
   * - ``buf``
     - BUFx4
     - input on the low tie
   * - ``xor2``
     - XOR2x2
     - inputs on the high tie
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - inputs on the low and the high tie
   * - ``flop0``, ``flop1``
     - SDFHx1
     - D on the low tie, CLK on ``clk_core`` ahead of every clock gate, SE on
       ``scan_en``, SI and QN in a scan chain
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - drive ``spare_NN_low`` and ``spare_NN_high``

Every instance is named ``spare_NN_ROLE`` after its cluster. Gate outputs
are open. The kit has no multiplexer cell, and an AOI21 with an inverter
serves a fix that needs one. The gates and tie cells are ``dont_touch``, so
that repair leaves them alone. The flops are not, because the tree builder
stops on a sink that is ``dont_touch``, and they are ordinary sinks of the
clock tree, balanced with their neighbours. The chains take them by location
like any other ``clk_core`` flop, so a flop that a fix takes into use is
already scanned, and the scan shift check covers every spare flop.

.. list-table:: Spare clusters
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - Level
     - Pattern
     - Clusters
     - Cells
     - Largest distance
   * - Tile
     - grid of 7 by 3 over the core
     - 21
     - 252
     - 15 um
   * - Top
     - lattice of pitch 22 um over the spine, doubled within 120 um of the
       west edge, and one beside each group of hop pins
     - 64
     - 768
     - 25 um

The largest distance is the bound on the Manhattan distance from any
standard cell of the level (at the top, of the spine) to the nearest spare of
each function, which ``make check-spares`` measures on the routed layout. On
the top's lattice the points stand 44 um apart in a row and the rows at most
22 um apart, offset by half a row, with the outer rows on the spine's edges.
No two clusters stand closer than half the pattern's pitch, centre to centre
(5.58 um in the tile, 11 um at the top). The clusters beside the hop pins are
placed first. A lattice point whose place falls on a memory, or too near a
cluster already placed, moves along its lattice row or column to the nearest
free place within 20 um that keeps that distance, and is dropped where none
is left. Release 2.1 moved such points to the nearest free place in any
direction, which stacked three clusters beside the capture SRAMs and pairs
3.7 um apart beside the master copy (Design review, J6). Release 2.2 drops
those eight points, which all fell where the memories leave no rows, and
keeps 64 clusters (1.81% of the routed cells) with every function within
24.4 um.

A metal-only change uses the spares of the cluster nearest to the logic that
it changes. Its inputs come off the tie nets, its new nets are routed in the
metal layers, and the cells, fill and base layers stay as they are. Each
level has one rehearsed change of this kind, ``eco/limit_saturation`` at the
top and ``eco/tile_first_block`` in the tile, each with its own sign-off
configuration. ``make rehearsals`` builds and signs off both on copies of the
routed levels. They are not part of the released function.


Release history
===============

Releases 1.0 to 1.2.1 ran ``clk_core`` at 888.9 ps (1.125 GHz) for a 9 GS/s
channel, with the outline of Floorplan, Outline at RTL freeze. Release 1.2
added the limit monitor to the frozen routed top of release 1.1 as a
functional ECO by the method above and left the tile's database and views as
they were. Its patch kept the released read path and ORed the monitor's read
word in after it, so that the ECO copied no cone of the read data register
(Design review, E1). The ECO's sign-off configuration kept the ports, pins,
pin order, outline, placement and clock tree, and listed the added cells.
Release 1.2.1 has the layout of release 1.2 and decides every equivalence
proof of the ECO. It remains the 9 GS/s chip's hand-off, buildable from
commit ``9e52c06`` with its ECO script, proofs and tests, until that chip
takes the outline of release 2.0. A netlist closed at 800 ps also meets
888.9 ps, but its outline and pin positions differ.

Release 2.0 implements the block again at 800 ps, with the monitor in the
top's RTL as the patch of release 1.2 wrote it.

Release 2.1 added the spare cells and their two rehearsed metal-only changes
to release 2.0, with the same RTL, outline, pins and port budgets. Release 2.2
replaces it as the 10 GS/s chip's hand-off with the same RTL (``36700a4``),
function, outline, pins, pin order and port budgets: the flow extracts its
routed layouts as sign-off does (Extraction), its hold margins come from the
measured residual (Hold margins), its spare clusters keep half a pitch apart
(Spare cells), and the hand-off parasitics are the signed-off extraction.
