Port buffers of the top and hold margin of the tile in release 1.1
==================================================================

Record *Release 1.1* left two figures of release 1.1 without a cause or a derivation. The top's port
buffers rose from 555 cells and 0.34 mW in release 1.0 to 801 cells and 0.81 mW, and the tile's
hold repair margin of 15 ps is release 1.0's fixed figure. Both were studied on the databases,
logs and sign-off reports of run 44, and no flow file was changed. Runs 45 and 46 took the top
from run 44's database after pin placement (``3_2_place_iop``) through global route again, with
the flow's own scripts in a separate folder and 4 threads. The tile's hold was timed endpoint by
endpoint on run 44's saved databases, at global route and routed as the flow times them, and in
flat timing of the top with its eight tiles.

Port buffers of the top
-----------------------

Every port buffer comes from the port buffering at the start of global placement, which inserted
the same cells in both releases. No later step makes one, so the difference between the releases
lies in how many of them the later repairs remove::

    [INFO RSZ-0027] Inserted 440 BUFx3_ASAP7_75t_SL input buffers.
    [INFO RSZ-0028] Inserted 387 BUFx3_ASAP7_75t_SL output buffers.

Release 1.1 keeps 801 of the 827. Timing-driven placement removed 22 on ``thru_in_data``, the
scan_en tree removed the one on ``scan_en``, and setup repair after the tree removed 3 more on
``thru_in_data``. Run 45 repeated release 1.1's steps and reproduced its figures exactly: the
same 805 port buffers and 3,382 timing-driven placement buffers after global placement, and at
global route 39,053 cells, setup +14.8 ps and hold +8.6 ps. Run 46 did the same with the router's
repeaters against switching neighbours on again, as in release 1.0, and kept every other setting
of release 1.1. It came back to release 1.0's counts:

.. list-table:: Port buffers of the top after each stage
   :header-rows: 1

   * - Stage
     - Release 1.0 (run 28)
     - Release 1.1 (runs 44 and 45)
     - Run 46, repeaters on
   * - Port buffering, inserted
     - 827
     - 827
     - 827
   * - Global placement
     - 647
     - 805
     - 648
   * - Repair after placement
     - \-
     - 804
     - 647
   * - Clock tree and its repair
     - \-
     - 801
     - 555
   * - Global route (final for the releases)
     - 555, and 1 on ``scan_en``
     - 801
     - 555
   * - Timing-driven placement buffers, new at global placement
     - 11,329
     - 3,382
     - 11,321

Run 46's repair at global route buffered 4,224 nets into or over the tiles with 5,188 buffers on
4,782 nets, against 4,204 nets and 5,399 buffers on 4,793 nets in run 29. Placement's timing
repair grew the cell area by 23.8% instead of 5.1%, and setup repair after the tree removed 905
buffers instead of 357::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 247.321 um^2 (+5.05%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 1162.988 um^2 (+23.77%)

The first line is run 45's and the second run 46's. Of the port buffers, run 46 removed 178 in
timing-driven placement and 92 in setup repair after the tree. The repeaters therefore account
for the whole rise. The hold repair at global route with its 3 ps margin, the scan order by clock
leaf, the scan_en tree and the 55 ps clock slew bound were all kept in run 46 and account for
none of it, except the scan_en tree, which replaces one port buffer.

.. list-table:: Port buffers of the top by port group
   :header-rows: 1

   * - Ports
     - Edge
     - Buffered ports
     - Release 1.1
     - Run 46
     - Power in 1.1 (mW)
   * - ``thru_out_*``
     - north
     - 129
     - 129
     - 52
     - 0.435
   * - ``dac_code``
     - north
     - 128
     - 128
     - 19
     - 0.097
   * - ``dac_corr``
     - north
     - 64
     - 64
     - 13
     - 0.050
   * - ``dac_valid``
     - north
     - 1
     - 1
     - 0
     - 0.000
   * - ``smp_*``
     - south
     - 129
     - 129
     - 125
     - 0.081
   * - ``thru_in_*``
     - south
     - 129
     - 104
     - 107
     - 0.070
   * - ``obs_*``
     - west
     - 97
     - 97
     - 97
     - 0.073
   * - register port
     - west
     - 83
     - 83
     - 76
     - 0.001
   * - resets
     - south, west
     - 2
     - 2
     - 2
     - 0.000
   * - scan ports of the tiles' chains
     - east
     - 64
     - 64
     - 64
     - 0.000
   * - ``scan_en``
     - east
     - 1
     - 0
     - 0
     - \-
   * - total
     - \-
     - 827
     - 801
     - 555
     - 0.807

Of the 269 port buffers that release 1.1 keeps and run 46 removes, 238 are on the north edge's
outputs (109 on ``dac_code``, 77 on ``thru_out_data``, 51 on ``dac_corr`` and the one on
``dac_valid``), 24 on the south inputs and 7 on the register port. Run 46 in turn keeps 23
buffers on ``thru_in_data`` that release 1.1 removes. Each north output buffer sits in the spine
next to the inverter behind its output register and drives the route to its pin on the north
edge. For 234 of the 238 that route crosses the upper row of tiles on M7 for 35 um. Its median
length is 55 um on ``dac_code``, 52 um on ``dac_corr`` and 86 um on ``thru_out_data``, whose
buffers sit a median 30 um lower in the spine than those of the DAC outputs. The pin adds the
10 fF of the constraints' port load. In run 46 the same ports are driven by a BUFx12f repeater at
the edge of the tile instead:

.. list-table:: Drivers of two north outputs, from the port back to the register
   :header-rows: 1

   * - Port
     - Release 1.1
     - Run 46
   * - ``dac_code[100]``
     - output1169 (BUFx2), _32697_ (INVx1), ``u_egress.dac_code[100]``
     - rebuffer16632 (BUFx12f), load_slew19665, rebuffer14499, _32697_, ``u_egress.dac_code[100]``
   * - ``thru_out_data[52]``
     - output1501 (BUFx3), _32521_ (INVx1), ``u_pass_through.out_data[52]``
     - rebuffer16681 (BUFx12f), rebuffer16680, rebuffer14547, rebuffer7000, _32521_,
       ``u_pass_through.out_data[52]``

The routed DEF of release 1.1 shows the wire of ``dac_code[0]`` running straight up over
``u_lane4`` (35.1 um high from y = 139.8 um) to the pin, and flat timing at FF gives the wire of
``thru_out_data[15]`` 76 ps after its BUFx3::

    - dac_code[0] ( PIN dac_code[0] ) ( output1168 Y ) + USE SIGNAL
      NEW M7 ( 8784 134544 ) ( * 177104 )

    15.3  269.8 ^ output1460/Y (BUFx3_ASAP7_75t_L)
    76.1  346.0 ^ thru_out_data[15] (out)

Port buffering inserts BUFx3 cells of the SLVT flavour, and the repair in timing-driven placement
sizes them down to LVT. Release 1.1's 801 are 617 BUFx2, 106 BUFx3, 73 BUFx4, 3 BUFx6f, one BUFx5
and one BUFx12f, and the 238 north outputs that run 46 lacks are 203 BUFx2 and 35 BUFx3. The timing
repair at global route upsized 70 input buffers from BUFx2 to BUFx4 (32 on ``smp_code``, 17 on
``reg_wdata``, 9 on ``reg_addr``, 9 on ``thru_in_data``, 2 on ``obs_data``, one on ``reg_we``). The
output ports keep at least 207 ps of setup slack at sign-off's SS corner (``thru_out_data[12]``),
and sign-off's slew and capacitance checks pass.

The 322 north port buffers draw 0.582 mW of the class's 0.807 mW, and 0.514 mW of that is switching
power, which the power analysis bills to the driver of each net, here for the route over the tile
and the port load. ``thru_out_data`` alone draws 0.435 mW, since the pass-through bus changes in
most cycles of the workload. With the repeaters on, the same routes and loads hang on repeaters
that the cell classes count as timing-driven placement buffers, and that class fell from 2.015 mW
in release 1.0 to 0.725 mW. Most of the rise of the port buffers' power is therefore power that
moved between classes, while the top's standard cells fell from 17.2 to 14.97 mW. The 269 buffers
that run 46 lacks draw 0.392 mW, 0.338 mW of it switching power. Removing them would save at most
their internal power of 0.053 mW, because the wires and loads stay. A later release that wants this
power back has to shorten the routes, for example by placing the pass-through output registers at
the spine's north edge, where the DAC output registers are.

Hold margin of the tile
-----------------------

The tile repairs hold after the tree and at global route with a margin of 15 ps. Its worst hold
slack at each step is given below in functional mode. The flow's figures with scan_en free and
sign-off's in shift mode are the same. Flat timing reads the tile's SPEF from the flow, as the
project's check does, and the last column is the worst endpoint of the whole top. The ECO
stage's lines time the routed tile with scan_en free::

    summary 5_1_grt: functional mode: setup WNS 7.5 ps TNS 0.0 ps, hold WNS 14.0 ps TNS 0.0 ps
    summary 6_final: functional mode: setup WNS 7.9 ps TNS 0.0 ps, hold WNS 14.3 ps TNS 0.0 ps
    eco before, slow: setup 0 failing, 7 inside 10 ps, worst 7.9 ps; hold 0 failing, 0 inside 15 ps, worst 34.5 ps; slew 0, capacitance 0, fanout 0 failing
    eco before, fast: setup 0 failing, 0 inside 10 ps, worst 57.1 ps; hold 0 failing, 5 inside 15 ps, worst 14.3 ps; slew 0, capacitance 0, fanout 0 failing

.. list-table:: Worst hold slack of the tile, run 44 (ps)
   :header-rows: 1

   * - Corner
     - Global route
     - Routed, flow
     - Sign-off
     - Flat, in the tiles
     - Flat, whole top
   * - FF
     - +14.0
     - +14.3
     - +12.0
     - +14.3
     - +4.7
   * - TT
     - \-
     - \-
     - +19.9
     - \-
     - \-
   * - SS
     - +32.3
     - +34.5
     - +32.5
     - +36.0
     - +13.6

FF binds. The flow's final slack reads 2.3 ps above sign-off's at FF and 2.0 ps at SS. At the
3,840 endpoints whose worst path in the tile alone starts at one of its registers, flat timing
reads no copy more than 0.2 ps worse than the tile alone. Of these, 28 read more slack in the
top, all with 80 ps or more, where the top's constant inputs leave paths out. The paths that
enter the tile have far more slack in the top than the tile's constraints allow them (at least
25 ps more at FF), because their minimum input delay of 0 is counted from the tile's mean clock
arrival.

.. list-table:: The tile's worst hold endpoints at FF, run 44 (ps)
   :header-rows: 1

   * - Endpoint
     - Start
     - Global route
     - Routed
     - Sign-off
     - Flat, worst copy
   * - ``u_full_state.lane_branch[3].one[4]`` D
     - ``lane_pole_power[44]``
     - 21.6
     - 15.3
     - 12.0
     - 65.0
   * - ``u_chain.chain_out_ps[5]`` SI
     - ``u_chain.chain_out_ps[10]``
     - 14.2
     - 14.3
     - 13.9
     - 14.3
   * - ``u_chain.chain_out_ps[2]`` SI
     - ``u_chain.chain_out_ps[5]``
     - 14.0
     - 14.4
     - 14.0
     - 14.4
   * - ``u_partial_sum.u_line.write_select[5]`` SI
     - ``write_select[4]``
     - 15.1
     - 14.5
     - 14.4
     - 14.5
   * - ``u_full_state.lane_branch[2].negative[1]`` D
     - ``lane_pole_power[27]``
     - 15.4
     - 15.7
     - 14.6
     - 53.2
   * - ``u_code.u_line.store[12].entry[11]`` SI
     - ``store[12].entry[16]``
     - 15.3
     - 15.1
     - 14.6
     - 15.1

Sign-off's worst endpoint is a path from a tile input. Its minimum input delay is counted from the
clock of a reference register, which the constraints pick as the register nearest the mean clock
arrival. The flow's SDC, written once the tree was built, and sign-off, on its own extraction,
pick different registers, so the slack of these paths moves with the clock's parasitics at each
step::

    set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_partial_sum.u_line.store[13].entry[32]$_DFF_P_/CLK}] [get_ports {lane_pole_power[44]}]
    sdc  set_input_delay  0.000000  -clock  clocks:clk_core  -min  -add_delay  -reference_pin  pins:u_full_state.lane_branch[2].negative[2]$_SDFF_PP0_/CLK  ports:lane_pole_power[44]

The first line is from the flow's ``6_final.sdc`` and the second from sign-off's timing facts
(``sta.tsv``) at FF. Over the 2,058 endpoints under 25 ps at global route at FF, which are those
within 10 ps of the margin, and the 934 under 45 ps at SS, the slack changed between the steps as
follows:

.. list-table:: Change of hold slack per endpoint, run 44 (ps)
   :header-rows: 1

   * - Between
     - FF, worst
     - FF, 1st percentile
     - FF, median
     - SS, worst
     - SS, 1st percentile
   * - global route and routed
     - -6.3
     - -2.2
     - +0.3
     - -5.9
     - -0.9
   * - routed and sign-off
     - -3.5
     - -2.0
     - -0.4
     - -5.1
     - -2.2
   * - global route and sign-off
     - -9.6
     - -2.9
     - -0.1
     - -4.1
     - -1.6
   * - tile alone and flat
     - -0.05
     - -0.03
     - 0.0
     - -0.05
     - -0.02

The worst change from global route to sign-off at FF is that of
``u_full_state.lane_branch[3].one[4]`` (21.6 to 12.0 ps). On paths between the tile's own registers
it is at most 4.4 ps (``u_full_state.full_state[21]`` D).

A margin derived from these figures is the largest loss of hold slack per endpoint from the last
repair, at global route, to sign-off at the binding corner (FF), over the endpoints near the
margin, plus the largest loss from the tile alone to flat timing, rounded up to a whole picosecond.
That gives 9.6 + 0.05, so 10 ps, against the 15 ps in use. The SS and TT corners do not bind (+32.5
and +19.9 ps at sign-off). If the flow and sign-off counted the input delays from the same
reference register, the input paths would drop out and the register paths would give 4.4 + 0.05, so
5 ps. The release 1.0 reason for 15 ps, that flat timing reads hold inside a tile a few picoseconds
worse than the tile alone, does not hold for release 1.1. The margin was not changed.

Not checked
-----------

Runs 45 and 46 stop at global route, so the power of the north outputs' routes with the repeaters
on was not measured, and the move of that power between classes rests on the class totals of
records *Cells added by the layout in release 1.0* and *Release 1.1*. Run 46 is release 1.1's
netlist and tile views with the repeaters on, not a
rebuild of release 1.0, and its counts agree with release 1.0's within one buffer. Release 1.0's
database was not at hand, so its port buffers were not compared name by name. The derived hold
margin rests on one layout. A smaller margin changes the repair, so the figure must be confirmed
by a tile run through sign-off and flat timing before it is taken. The flow does not time TT,
and shift mode was compared only through its worst figures. Sign-off was not run again for this
record.
