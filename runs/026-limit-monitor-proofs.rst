Limit monitor: equivalence, rule proofs and refusals
====================================================

Release 1.2's ``make signoff`` failed on one step alone: the proof that the ECO's routed top
equals the patched RTL gave no verdict in any of its three configurations (record *Limit monitor
ECO on the frozen top*). This
record finds the cause, replaces the proof by a decided direct proof with a chain of three
decided links beside it, proves the monitor's same-cycle rules on its RTL, and runs the ECO script
on cases that it must refuse. The
layout does not change. The log lines quoted from the equivalence checker and from synthesis stand
in the tools' log excerpts (``tools/logs/eco-equivalence.txt``), under the run numbers used here.

The layout is release 1.2's
---------------------------

Run 73 rebuilt release 1.2 into an empty build folder with ``make layout eco-layout`` (about six
minutes). The build folder was then emptied by a fault in the first draft of the proof's make
rules (a blank in a folder argument), which is mended, and run 73 was repeated. Both builds gave
these checksums, and the frozen top's equal run 44's and run 53's::

    3dc5f1a3d0d324ee08a76e357fb4c527054d9fbc36326b42e8010ebc630f7422  oic_top/eco/6_final.def
    a0a97b0b1e919303041b0333230e529a58254c1a892f0aa5545cc2d421187e84  oic_top/eco/6_final.v
    b0aa6a405d26a2a0c87a...                                            oic_top/limit_monitor/6_final.def
    be7be39c27cbf836...                                                oic_top/limit_monitor/6_final.v
    f9d977e5b787cb64...                                                eco/netlist/oic_top.v

The full sums are in the table of the release record (record *Release 1.2.1*). The patch, the glue,
the ECO
script, the frozen register table and the flow are unchanged since commit ``0e86330``, so every
stage key of the ECO is release 1.2's. The GDS stream carries the time it was written, so two
builds of the same layout differ in those bytes; record *Release 1.2.1* compares the GDS with the
time
stamps set to zero.

Cause of the undecided proof
----------------------------

The frozen top's own proof (``eq-oic_top-final``) passed in about 30 seconds in run 74. It is
guided by the frozen synthesis' stages: the checker proves the RTL against the stage ``cells``,
then ``adders`` and ``mapped``, and the last against the routed netlist. Release 1.2's proof of
the ECO used the same stages, but these were made from the frozen RTL. They hold no
``u_limit_monitor`` (none of the 32 registers appears in ``read.v``, ``cells.v`` or ``mapped.v``),
and in them the read data register ``u_register_bridge.core_rdata`` loads the released read
expression, whose D pins the glue took over in the ECO. Each stage therefore differs from the
patched RTL at one end of the ladder and from the ECO's netlist at the other, and no step of the
ladder holds. The checker's ``open`` command on that job reports nothing open once every lemma
is taken as true, so the stages, not a difference of the designs, left the search without a
relation between the registers.

The names are not the cause. The 32 new flops carry the register names of the patched RTL with
the same suffixes as the frozen flops (``u_limit_monitor.lane_hit[0]$_DFF_P_``,
``u_limit_monitor.limit_count[1]$_DFFE_PP_``, ``u_limit_monitor.limit_events[7]$_DFF_P_``), in
the routed netlist and in the ECO's synthesized netlist alike, and the patched synthesis' register
table lists them as kept under those names. Guided instead by the stages of the patched copy's
own synthesis (run 47), the ladder held up to its last step, where that synthesis' block-state
products, built anew, met the frozen ones, which is where sign-off's equiv left 156 registers
undecided in run 49.

A guide that holds at both ends
-------------------------------

Synthesis can build a design like an earlier run whose operator choices it wrote. A second run
of the frozen top's synthesis, with the same script, settings and sources, writes its choices and
gives the frozen netlist byte for byte (``cmp``), so the choices describe the frozen build. The
patched copy is then synthesized with them, and 57 of its 64 operators are built as in the frozen
netlist (``make eco-like``, run 75). That netlist and its stages are the new guide.

The direct proof
----------------

``eq-eco-direct`` proves the routed netlist that sign-off reads against the patched RTL, guided
by a ladder that starts with the stages of the synthesis built like the frozen one and goes on
through its netlist and through the ECO's synthesized netlist (sign-off's ``files.synth``, the
frozen netlist with the ECO's cells). Run 77 decided it in 42 minutes of its one-hour budget on
an otherwise idle machine, equivalent. ``make signoff`` gives it two hours.

The chain beside it
-------------------

Three links give the same claim, each decided in seconds, and ``make signoff`` runs them beside
the direct proof as ``eq-eco-final``:

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14 14

   * - Link
     - Golden
     - Candidate
     - Guide
     - Run 76
   * - eq-eco-rtl
     - patched RTL
     - patched synthesis built like the frozen one
     - its stages
     - equivalent, 8 s
   * - eq-eco-synth
     - that netlist
     - the ECO's synthesized netlist (sign-off's ``files.synth``)
     - none
     - equivalent, 9 s
   * - eq-eco-layout
     - ``files.synth``
     - the ECO's routed netlist (sign-off's ``files.netlist``)
     - none
     - equivalent, 14 s

Every proof here is in mode replace with the registers free: each power-up state of the
candidate acts as some power-up state of the golden, for every input sequence with ``scan_en``
held at 0. That is the claim of the frozen top's proof, made for the routed netlist against the
patched RTL from any power-up, and so from both resets. The relation composes, so the links give
it too. They meet: each reads the same top ``oic_top`` with the scan outputs taken off both
sides, the same two clocks, the same constant, and the eleven SRAMs and eight tiles as the same 19
boxes compared at their pins (the tile by its slow view in the netlist links, by name in the RTL
link); each intermediate netlist is the file that the next link reads as its golden.

The keys that let something off, each named in the pass lines:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Key
     - Reason
   * - mode replace, registers free
     - Registers are free so that synthesis may merge, copy or invert them; the claim is one way,
       the implementation against the specification.
   * - constants ``scan_en: 0``
     - The function is claimed in functional mode. Scan shift is checked by the scan simulation
       through every chain and by the timing of the shift mode.
   * - control_rule off
     - The top has two clocks. Glitches and crossings are left to sign-off's crossings check.
   * - golden_x dont_care (proofs that read the RTL)
     - The RTL reads past the end of a register array where its value is never used; synthesis
       may build any value there.
   * - coarse_cells (proofs that read the RTL)
     - The golden is the RTL as synthesis reads it, in word-level cells.

The second link answers the README's item on the ECO's synthesized netlist: ``files.synth`` is
the frozen netlist with the ECO's cells, not a whole new synthesis, and it is proved equal to a
whole synthesis of the patched RTL, which the first link proves equal to the RTL.

Methods that did not decide
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Run
     - Method
     - Outcome
   * - 47
     - direct, guided by the patched copy's own synthesis stages
     - no verdict in an hour (record *Limit monitor ECO on the frozen top*)
   * - 49, 51, 53
     - direct, guided by the frozen stages, with and without both resets
     - no verdict, no relation between the registers (record *Limit monitor ECO on the frozen top*
       and *Release 1.2*)
   * - 75
     - direct, guided by the stages of the synthesis built like the frozen one, both resets
     - no verdict after 20 minutes, stopped
   * - 75
     - registers paired one to one, same stages
     - refused with don't-care x in the golden; with x free, 534 registers of the golden, unnamed
       words of the read RTL, had no partner

The proofs on bad inputs
------------------------

``make test-eq-eco`` runs the direct proof and the last link on two copies of the routed netlist,
each with one gate swapped for the gate of the other function with the same pins. Neither proof
may pass on either copy, and one of them must show a difference (run 78):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Direct proof
     - Last link
   * - monitor gate ``limit_monitor_eco_288_``, OR2 to AND2
     - not equivalent (exit 1), 2 minutes
     - no verdict, a difference at ``u_limit_monitor.limit_count[1]`` under a guessed pairing
       (exit 2)
   * - frozen gate ``_32734_``, OR2 to AND2
     - no verdict, no relation between the registers (exit 2), 8 minutes
     - not equivalent (exit 1)

The monitor's rules
-------------------

``tests/eco/test_limit_monitor_proofs.py`` proves the monitor's register rules on the patched
RTL with SymbiYosys (k-induction, any start state) and fails each proof on a copy with the rule
reversed. It runs in CI after the patched copy is made, in about 17 seconds on two cores
(21 tests passed in run 78).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Reversed copy
   * - a clear and a set of one bit in the same cycle leave it set
     - clear over set
   * - a count write and an increment in the same cycle load the written value
     - increment over write
   * - the count saturates at 0xFFFF
     - a count that wraps
   * - a block sent at edge e reaches both registers at e + 2, not before
     - one edge late, and one edge early
   * - invalid blocks change neither register
     - invalid blocks counted
   * - a core reset clears both registers, whatever write or hit meets it
     - the reset keeping either register
   * - the read word at 0x0003, 0x000A and every other address
     - bit 31 read as zero
   * - through the top: both registers are clear from the third edge after ``rst_core_n`` falls,
       for resets of two cycles or more
     - the monitor's reset tied low, and ``dac_valid`` kept through the reset
   * - the monitor's reset depends on ``rst_core_n`` and ``clk_core`` alone
     - ``rst_reg_n`` joined to it

The register reset does not reach the monitor, so of ``rst_reg_n`` the proofs show only that. The
proofs read the RTL, not the netlist.

Refusals of the ECO script
--------------------------

``make test-eco-refusals`` runs the ECO script as the ``limit_monitor`` stage does, on copies of
the frozen top's database and the ECO's inputs in ``build/eco_refusals/``, with four threads. A
case passes only if the script stops with its own message, the results folder holds no database,
DEF, netlist or SPEF, and the log shows no cells added. Run 78, 55 seconds in all:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Input
     - Stop
   * - unchanged
     - the release's inputs
     - none: the ECO runs through and its DEF equals the release's
   * - unknown_register
     - cell list naming ``u_egress.dac_corr[64]``
     - the frozen top has no register ``u_egress.dac_corr[64]``
   * - renamed_register
     - register table with ``u_egress.dac_correction``
     - the frozen top has no register ``u_egress.dac_correction[0]``
   * - gated_leaves
     - a clock gate between ``clk_core`` and the root buffer
     - no flop of the top sits on an ungated ``clk_core`` leaf
   * - full_chains
     - chains restitched to 600 flops, one to 599
     - every chain of the top is full
   * - long_chain
     - one chain restitched to 650 flops
     - chain ``scan_in[32]`` holds 650 flops
   * - moved_cell
     - a frozen inverter made movable and overlapping its neighbour
     - 1 frozen cells moved and 0 resized

Weaknesses of the script found on the way, left as they are since the script is frozen: the
message "every chain of the top is full" also stands when the limit of four new flops a clock
leaf runs out first (seen with 900 extra flops, 832 placed, longest chain 546); a chain that ends
nowhere is reported and dropped, not refused; the move check names a count, not the cell; no
damaged input reaches the checks for a removed or resized frozen cell.

Not checked
-----------

The rule proofs do not read the netlist; the netlist's match with the RTL stands on the
equivalence proofs. The bad-input test changes one gate of each kind, not every gate. The direct
proof's time depends on the machine's load, and its budget of two hours was set from one run.
