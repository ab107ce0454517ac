Runs
====

One row for each run that decided something. Slack is at the SS corner with 5% OCV and the
specification's uncertainty, in ps, and hold is at the FF corner. Figures of routed runs are
extracted, and a figure from an earlier stage names it. Overflow counts the gcell edges over the
global router's adjusted capacity, all of them with free tracks, except in run 12, where it counts
the tracks over the capacity. DRC is the number of violations that the router left. A dash means
that the stage did not produce the figure. Area is the standard-cell area of the level in um2, or
its cell count where the stage gave no area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - tile, B = 2, 3, 4
     - synthesis
     - -27, -41, -31
     - \-
     - \-
     - \-
     - \-
     - 5,477, 7,709, 9,837 cells
     - `001-trial-synthesis.rst`_
   * - 2
     - top own logic, B = 4
     - synthesis
     - -52
     - \-
     - \-
     - \-
     - \-
     - 28,765 cells
     - `001-trial-synthesis.rst`_
   * - 3
     - tile
     - placement
     - +5.1
     - 0
     - \-
     - 0
     - \-
     - 10,908 cells, 63.4%
     - `002-first-placement.rst`_
   * - 4
     - top
     - placement
     - -238.8
     - -2,187
     - \-
     - 10 edges
     - \-
     - 44,559 cells, 54.3%
     - `002-first-placement.rst`_
   * - 5
     - tile, grid variants
     - placement
     - \-
     - \-
     - \-
     - 3 edges
     - \-
     - 10,908 cells
     - `003-tile-power-grid.rst`_
   * - 6
     - tile
     - routed, GDS
     - +2.9
     - 0
     - +0.3
     - 6 edges
     - 0
     - 2,002 um2, 12,746 cells
     - `004-first-tile-route.rst`_
   * - 7
     - tile
     - routed, GDS, views
     - +7.3
     - 0
     - +13.9
     - 12 edges
     - 0
     - 2,039 um2, 13,099 cells
     - `005-final-tile.rst`_
   * - 8
     - top, memories on register leaves
     - clock tree
     - +25.9
     - 0
     - +10.0
     - \-
     - \-
     - 6,995 um2, 50,427 cells
     - `006-top-memory-clocks.rst`_
   * - 9
     - top, a buffer for each memory
     - clock tree
     - +32.0
     - 0
     - +10.0
     - \-
     - \-
     - 6,869 um2, 49,345 cells
     - `006-top-memory-clocks.rst`_
   * - 10
     - top
     - detailed route, stopped
     - +26.4 (global route)
     - 0
     - +10.0 (global route)
     - 50 edges
     - 162
     - 7,448 um2, 57,599 cells
     - `007-top-pin-channel.rst`_
   * - 11
     - top, pin channel
     - routed, GDS
     - +25.2
     - 0
     - +6.7
     - 75 edges
     - 0
     - 7,464 um2, 57,800 cells
     - `007-top-pin-channel.rst`_
   * - 12
     - top, denser spine grid
     - global route, failed
     - +26.5 (clock tree)
     - 0
     - +9.9 (clock tree)
     - 10,019 tracks
     - \-
     - 6,855 um2, 48,719 cells
     - `008-denser-top-grid.rst`_
   * - 13
     - top
     - routed, merged GDS
     - +34.9
     - 0
     - +6.2
     - 28 edges
     - 0
     - 7,376 um2, 56,807 cells
     - `009-final-top.rst`_
   * - 14
     - tile of run 7
     - sign-off power and drop, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `010-signoff-power-and-drop.rst`_
   * - 15
     - top of run 11
     - sign-off power and drop, pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `010-signoff-power-and-drop.rst`_
   * - 16
     - top of run 13 with 8 tiles, flat
     - flat timing, func fails
     - -294.0
     - -7,105.6
     - +6.2
     - \-
     - \-
     - \-
     - `011-flat-timing.rst`_
   * - 17
     - top RTL
     - bench, resets_core fails
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `012-bench-core-reset.rst`_
   * - 18
     - top RTL
     - bench, all 8 runs pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `012-bench-core-reset.rst`_
   * - 19
     - top RTL
     - mutants, 7 survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `013-mutant-survivors.rst`_
   * - 20
     - top RTL
     - mutants, 4 survivors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `013-mutant-survivors.rst`_
   * - 21
     - tile
     - sign-off, FAIL (structure, record)
     - +23.5
     - 0
     - +13.6
     - \-
     - 0
     - 2,038.6 um²
     - `014-tile-signoff.rst`_
   * - 22
     - tile
     - sign-off, PASS
     - +23.5
     - 0
     - +13.6
     - \-
     - 0
     - 2,038.6 um²
     - `014-tile-signoff.rst`_
   * - 23
     - top
     - sign-off, FAIL (crossings)
     - +39.6
     - 0
     - +7.4
     - \-
     - 0
     - 7,406.8 um²
     - `015-top-signoff.rst`_
   * - 24
     - top
     - sign-off, PASS
     - +39.6
     - 0
     - +7.4
     - \-
     - 0
     - 7,406.8 um²
     - `015-top-signoff.rst`_
   * - 25
     - both, flat
     - own checks on the routed levels
     - +19.1
     - 0
     - +6.2
     - \-
     - \-
     - \-
     - `016-own-checks.rst`_
   * - 26
     - both, rebuilt at ``2389202``
     - sign-off, PASS
     - +27.4
     - 0
     - +9.1
     - 47 edges
     - 0
     - 7,389.3 um²
     - `017-rebuilt-top-signoff.rst`_
   * - 27
     - tile and top RTL
     - mutants, 4 survivors in the tile, 1 in the top
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `018-mutant-survivors-both-levels.rst`_
   * - 28
     - both, clean checkout at ``d617c26``
     - make signoff, PASS at both levels
     - +23.5, +27.4
     - 0
     - +13.6, +9.1
     - 23 edges at the tile, 47 at the top
     - 0
     - 2,038.6 and 7,389.3 um²
     - `019-release-signoff.rst`_
   * - 28
     - both, layouts of run 28
     - cells by stage and step, no layout run
     - \-
     - \-
     - \-
     - \-
     - \-
     - 13,099 and 56,325 cells
     - `020-added-cells-release-1.0.rst`_
   * - 29
     - top, release 1.0's settings
     - global route
     - +17.6
     - 0
     - +9.9
     - \-
     - \-
     - 56,325 cells
     - `021-top-buffering-trials.rst`_
   * - 30
     - top, no repeaters against switching neighbours
     - global route
     - +26.8
     - 0
     - +10.0
     - \-
     - \-
     - 41,577 cells
     - `021-top-buffering-trials.rst`_
   * - 31
     - top, as 30, placement keeps no repair
     - global route
     - +14.1
     - 0
     - +10.0
     - \-
     - \-
     - 40,156 cells
     - `021-top-buffering-trials.rst`_
   * - 32
     - top, as 30, hold margin 3 ps
     - global route
     - +17.9
     - 0
     - +4.3
     - \-
     - \-
     - 40,768 cells
     - `021-top-buffering-trials.rst`_
   * - 33
     - top, as 32, hold at global route alone
     - ECO stage, sign-off timing and power
     - +17.1
     - 0
     - +2.9
     - \-
     - 0
     - 39,389 cells
     - `021-top-buffering-trials.rst`_
   * - 34
     - top, as 33, hold delay cells free
     - global route
     - +34.2
     - 0
     - +7.6
     - \-
     - \-
     - 40,698 cells
     - `021-top-buffering-trials.rst`_
   * - 35
     - top, as 34, delay cells kept for hold
     - global route
     - +34.2
     - 0
     - +7.6
     - \-
     - \-
     - 40,698 cells
     - `021-top-buffering-trials.rst`_
   * - 36
     - top and tile, scan order by clock leaf
     - global route
     - +25.7, +7.5
     - 0
     - +10.1, +14.0
     - \-
     - \-
     - 53,978 and 12,028 cells
     - `021-top-buffering-trials.rst`_
   * - 37
     - top, planned scan_en tree
     - routed
     - +26.5
     - 0
     - +7.0
     - \-
     - 0
     - 57,528 cells
     - `021-top-buffering-trials.rst`_
   * - 38
     - tile, scan order
     - ECO stage, sign-off timing and power
     - +22.0
     - 0
     - +12.0
     - \-
     - 0
     - 12,028 cells
     - `021-top-buffering-trials.rst`_
   * - 39
     - top, runs 33 and 36 together
     - ECO stage, sign-off timing and power
     - +46.2
     - 0
     - +2.5
     - \-
     - 0
     - 39,400 cells
     - `021-top-buffering-trials.rst`_
   * - 40
     - top, as 39, clock slew bound 55 ps
     - ECO stage, sign-off timing and power
     - +34.8
     - 0
     - +2.8
     - \-
     - 0
     - 39,350 cells
     - `021-top-buffering-trials.rst`_
   * - 41
     - top, as 39, BUFx4 and BUFx8 clock tree
     - ECO stage, sign-off timing, hold fails
     - +21.4
     - 0
     - -0.5
     - \-
     - 0
     - 39,434 cells
     - `021-top-buffering-trials.rst`_
   * - 42
     - top, as 40 with the planned scan_en tree
     - ECO stage
     - +17.5 (flow)
     - 0
     - -2.8 before the ECO stage, +4.3 after
     - \-
     - 0
     - 39,055 cells
     - `021-top-buffering-trials.rst`_
   * - 43
     - both, 1.1 layouts in the project's checkout
     - make signoff with --record, PASS at both levels
     - +22.0, +24.5
     - 0
     - +12.0, +5.3
     - \-
     - 0
     - 1,945.9 and 5,755.7 um²
     - `022-release-1.1.rst`_
   * - 44
     - both, clean checkout at ``8970444``
     - make signoff under the release bars, PASS at both levels (release 1.1)
     - +22.0, +24.5
     - 0
     - +12.0, +5.3
     - \-
     - 0
     - 1,945.9 and 5,755.7 um²
     - `022-release-1.1.rst`_
   * - 44
     - tile of run 44, alone and flat in the top
     - hold per endpoint at global route, routed, sign-off and flat, no layout run
     - \-
     - \-
     - +14.0, +14.3, +12.0, +14.3
     - \-
     - \-
     - \-
     - `023-release-1.1-findings.rst`_
   * - 45
     - top of run 44, again from its placed pins
     - global route
     - +14.8
     - 0
     - +8.6
     - \-
     - \-
     - 39,053 cells
     - `023-release-1.1-findings.rst`_
   * - 46
     - top, as 45 with repeaters against switching neighbours
     - global route
     - +21.2
     - 0
     - +1.4
     - \-
     - \-
     - 49,812 cells
     - `023-release-1.1-findings.rst`_
   * - 47
     - top, limit monitor ECO on run 44's layout
     - ECO routed, cells by their neighbours, frozen check PASS
     - +13.3, flow
     - 0
     - +3.3, flow
     - \-
     - 0
     - 234 cells added
     - `024-limit-monitor-eco.rst`_
   * - 48
     - top, as 47 with the flops at the plan's sites
     - ECO routed
     - +17.5, flow
     - 0
     - +3.2, flow
     - \-
     - 0
     - 238 cells added
     - `024-limit-monitor-eco.rst`_
   * - 49
     - top, as 48 with four new flops a leaf at most
     - ECO routed, sign-off without function, equiv undecided
     - +24.5
     - 0
     - +4.4
     - \-
     - 0
     - 246 cells added
     - `024-limit-monitor-eco.rst`_
   * - 50
     - top of run 49, frozen netlist with the ECO's cells
     - sign-off equiv and size, PASS
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,286 cells synthesized
     - `024-limit-monitor-eco.rst`_
   * - 51
     - top, ECO from the committed patch
     - make eco-layout and sign-off with --record, PASS
     - +24.5
     - 0
     - +4.4
     - \-
     - 0
     - 5,787.8 um²
     - `024-limit-monitor-eco.rst`_
   * - 52
     - both, clean checkout at ``935426e`` without the locked files beside it
     - stopped during the top's sign-off; the tile's lock check had nothing to compare
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `025-release-1.2.rst`_
   * - 53
     - both and the ECO, clean checkout at ``0e86330``
     - make signoff under the release bars, PASS for tile, top and ECO top (release 1.2)
     - +22.0, +24.5, +24.5
     - 0
     - +12.0, +5.3, +4.4
     - \-
     - 0
     - 1,945.9, 5,755.7 and 5,787.8 um²
     - `025-release-1.2.rst`_
   * - 54
     - tile and top at 800 ps, release 1.2's patched copy
     - global route, and flat timing
     - -1.6, +14.5 (flat +6.5)
     - -5.6, 0
     - +10.3, +5.8
     - \-
     - \-
     - 2,013 and 5,814 um²
     - `028-speed-grade-study.rst`_
   * - 55
     - tile and top at 800 ps, retimed adders in the tile
     - global route, and flat timing
     - +0.5, +19.3 (flat +13.0)
     - 0
     - +6.9, +4.9
     - \-
     - \-
     - 2,082 and 5,846 um²
     - `028-speed-grade-study.rst`_
   * - 56
     - tile at 800 ps, no SLVT in layout repair
     - global route
     - -112.2
     - -13,667.6
     - +4.3
     - \-
     - \-
     - 1,992 um²
     - `028-speed-grade-study.rst`_
   * - 57
     - top at 760 ps, tiles of run 54
     - global route
     - +13.7
     - 0
     - +7.3
     - \-
     - \-
     - 5,838 um²
     - `028-speed-grade-study.rst`_
   * - 58
     - tile at 800 ps, sizing keeps synthesis' Vt
     - global route
     - -23.2
     - -702.0
     - +5.9
     - \-
     - \-
     - 2,024 um²
     - `028-speed-grade-study.rst`_
   * - 59
     - top at 700 ps, tiles of run 54
     - global route
     - -38.8
     - -6,437.9
     - +8.0
     - \-
     - \-
     - 5,897 um²
     - `028-speed-grade-study.rst`_
   * - 60
     - tile at 830 ps
     - global route
     - -11.0
     - -196.3
     - +9.3
     - \-
     - \-
     - 1,971 um²
     - `028-speed-grade-study.rst`_
   * - 61
     - tile at 860 ps
     - global route
     - -5.2
     - -89.0
     - +11.7
     - \-
     - \-
     - 1,964 um²
     - `028-speed-grade-study.rst`_
   * - 62
     - tile and top at 800 ps, retimed adders and port budgets
     - global route, and flat timing
     - +3.8, +11.8 (flat +11.7)
     - 0
     - +15.0, +4.3
     - \-
     - \-
     - 2,093 and 5,820 um²
     - `028-speed-grade-study.rst`_
   * - 63
     - tile at 800 ps, port budgets
     - global route
     - -0.9
     - -2.5
     - +12.4
     - \-
     - \-
     - 1,995 um²
     - `028-speed-grade-study.rst`_
   * - 64
     - tile and top at 800 ps, lean retiming and port budgets
     - global route, and flat timing
     - -0.3, +12.6 (flat +13.3)
     - -0.3, 0
     - +12.0, +3.6
     - \-
     - \-
     - 2,034 and 5,916 um²
     - `028-speed-grade-study.rst`_
   * - 65
     - tile and top at 800 ps, as 64 with the tile started at 62%
     - global route, and flat timing
     - +0.2, +20.5 (flat +12.4)
     - 0
     - +14.5, +5.4
     - \-
     - \-
     - 2,018 and 5,817 um²
     - `028-speed-grade-study.rst`_
   * - 66
     - tile at 800 ps, as 65 with placer seed 2
     - global route
     - +5.4
     - 0
     - +11.2
     - \-
     - \-
     - 2,036 um²
     - `028-speed-grade-study.rst`_
   * - 67
     - tile at 800 ps, as 65 with placer seed 3
     - global route
     - +4.4
     - 0
     - +15.0
     - \-
     - \-
     - 2,033 um²
     - `028-speed-grade-study.rst`_
   * - 68
     - tile at 820 ps, as 65
     - global route
     - +6.7
     - 0
     - +15.0
     - \-
     - \-
     - 2,050 um²
     - `028-speed-grade-study.rst`_
   * - 69
     - tile at 780 ps, as 65
     - global route
     - +1.2
     - 0
     - +14.3
     - \-
     - \-
     - 2,041 um²
     - `028-speed-grade-study.rst`_
   * - 70
     - top at 740 ps, tiles of run 54
     - global route
     - +3.4
     - 0
     - +9.0
     - \-
     - \-
     - 5,894 um²
     - `028-speed-grade-study.rst`_
   * - 71
     - tile at 760 ps, as 65
     - global route
     - -9.7
     - -159.9
     - +10.7
     - \-
     - \-
     - 2,029 um²
     - `028-speed-grade-study.rst`_
   * - 72
     - top at 720 ps, tiles of run 54
     - global route
     - -33.9
     - -3,338.5
     - +8.2
     - \-
     - \-
     - 5,855 um²
     - `028-speed-grade-study.rst`_
   * - 73
     - both and the ECO, rebuild of release 1.2 in an empty build folder, twice
     - make layout eco-layout; routed DEF and netlists equal release 1.2's
     - +22.0, +24.5, +24.5
     - 0
     - +12.0, +5.3, +4.4
     - \-
     - 0
     - 1,945.9, 5,755.7 and 5,787.8 um²
     - `026-limit-monitor-proofs.rst`_
   * - 74
     - top, cause of the ECO proof's missing verdict
     - frozen top's proof passes; the ECO job with the frozen stages has nothing open once its lemmas are assumed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `026-limit-monitor-proofs.rst`_
   * - 75
     - top, synthesis of the patched copy like the frozen one, and two direct proofs
     - 57 of 64 operators as before; direct proof stopped without a verdict, paired registers refused
     - \-
     - \-
     - \-
     - \-
     - \-
     - 29,121 cells synthesized
     - `026-limit-monitor-proofs.rst`_
   * - 76
     - top, the chain of three proofs
     - each link equivalent in under 15 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `026-limit-monitor-proofs.rst`_
   * - 77
     - top, direct proof guided by the ladder through both netlists
     - equivalent in 42 minutes
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `026-limit-monitor-proofs.rst`_
   * - 78
     - top, tests of the ECO: bad netlists, refusals, rule proofs
     - both proofs fail on both bad netlists; six refusals stop with their messages; 21 rule tests pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `026-limit-monitor-proofs.rst`_
   * - 79
     - both, clean checkout at ``bf6b25e``
     - stopped at the tile's placed check: the cell LEF list was empty
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `027-release-1.2.1.rst`_
   * - 80
     - both, clean checkout at ``2ddfce6``
     - stopped a minute in, to add the direct proof
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `027-release-1.2.1.rst`_
   * - 81
     - both and the ECO, clean checkout at ``9e52c06``
     - make signoff under the release bars, PASS for tile, top and ECO top, every proof decided (release 1.2.1)
     - +22.0, +24.5, +24.5
     - 0
     - +12.0, +5.3, +4.4
     - \-
     - 0
     - 1,945.9, 5,755.7 and 5,787.8 um²
     - `027-release-1.2.1.rst`_
   * - 82
     - both and the ECO, contingency checkout with the chain alone in make signoff
     - stopped after the tile's sign-off passed, once run 81's direct proof decided
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `027-release-1.2.1.rst`_
   * - 83
     - tile, 800 ps, 60%, placer seed 1
     - routed, GDS, sign-off FAIL on record alone
     - +14.9
     - 0
     - +8.8
     - 0
     - 0
     - 2,014.4
     - `029-release-2.0-first-pass.rst`_
   * - 84
     - tile, 800 ps, 60%, placer seed 2
     - routed, flow's extraction
     - +9.1
     - 0
     - +10.0
     - 0
     - 0
     - 2,034
     - `029-release-2.0-first-pass.rst`_
   * - 85
     - tile, 800 ps, 60%, placer seed 3
     - routed, flow's extraction
     - +4.0
     - 0
     - +9.5
     - 0
     - 0
     - 2,021
     - `029-release-2.0-first-pass.rst`_
   * - 86
     - top, 800 ps
     - placement, stopped by the placed check (upper tile row 6 nm above the core)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `029-release-2.0-first-pass.rst`_
   * - 87
     - top, 800 ps, tiles of run 83
     - routed, GDS, sign-off FAIL on record and levels alone
     - +17.4
     - 0
     - +3.8
     - 0
     - 2 (same grid as run 88; report not kept)
     - 5,810.7
     - `029-release-2.0-first-pass.rst`_
   * - 88
     - top, 800 ps, hold margin 20 ps, tiles of run 83 (rebuilt identical)
     - routed, GDS, SIGNOFF PASS at both levels with the figures recorded
     - +18.8
     - 0
     - +5.7
     - 0
     - 2
     - 6,091.9
     - `029-release-2.0-first-pass.rst`_
   * - 89
     - both, clean clone of ``e18ac61``
     - make signoff, SIGNOFF PASS at both levels without the release bars, layouts equal to runs 83 and 88
     - +14.9, +18.8
     - 0
     - +8.8, +5.7
     - 0
     - 0, 2
     - 2,014.4 and 6,091.9
     - `029-release-2.0-first-pass.rst`_

   * - 90
     - tile, hold margins 4 ps (global route) and 3 ps (ECO), outline held, placer seed 1
     - routed, GDS, SIGNOFF PASS under the release bars
     - +13.8
     - 0
     - +5.7
     - 0
     - 0
     - 2,008.0
     - `030-release-2.0-closure.rst`_
   * - 91
     - top, hold margins 10 ps and 7 ps, tiles of run 90
     - ECO stage stopped on two router violations (M6 strap 48 nm from the lower tiles)
     - \-
     - \-
     - \-
     - 0
     - 2
     - 5,815
     - `030-release-2.0-closure.rst`_
   * - 92
     - top, tiles' grid with a 0.5 um halo
     - routed, GDS, sign-off FAIL on record alone (cell area 3.2% under the first pass)
     - +19.3
     - 0
     - +5.3
     - 0
     - 0
     - 5,898.6
     - `030-release-2.0-closure.rst`_
   * - 93
     - tile, placer seed 2
     - routed, GDS, SIGNOFF PASS with the figures recorded
     - +15.0
     - 0
     - +5.8
     - 0
     - 0
     - 2,019.4
     - `030-release-2.0-closure.rst`_
   * - 94
     - top, ECO hold margin 10 ps, tiles of run 93
     - routed, GDS, SIGNOFF PASS with the figures recorded
     - +26.9
     - 0
     - +7.6
     - 0
     - 0
     - 5,919.2
     - `030-release-2.0-closure.rst`_
   * - 95
     - both, clean clone of ``601eadd`` (release 2.0)
     - make signoff SIGNOFF_FLAGS=--release, SIGNOFF PASS at both levels, checks and proofs passed, layouts equal to runs 93 and 94
     - +15.0, +26.9
     - 0
     - +5.8, +7.6
     - 0
     - 0, 0
     - 2,019.4 and 5,919.2
     - `030-release-2.0-closure.rst`_
   * - 96
     - both, spare cells, tile placer seed 2, top lattice inside the spine
     - routed; spare check failed at the top (31.0 um from a spare, limit 25)
     - +8.2 (tile, flow extraction)
     - 0
     - +4.4 (tile, flow extraction)
     - 0
     - 0, 0
     - 2,031 and 5,968
     - `031-release-2.1-spare-cells.rst`_
   * - 97
     - tile, spare cells, seed 3, ECO hold margin 5 ps (seeds 1 and 3 tried to routing)
     - sign-off, SIGNOFF PASS, figures recorded
     - +19.1
     - 0
     - +5.0
     - 0
     - 0
     - 2,038.3
     - `031-release-2.1-spare-cells.rst`_
   * - 98
     - top, spare lattice on the spine's edges, on run 97's views
     - sign-off, SIGNOFF PASS, figures recorded, every project check passed
     - +19.1
     - 0
     - +8.6
     - 0
     - 0
     - 6,027.9
     - `031-release-2.1-spare-cells.rst`_
   * - 99
     - both, metal-only rehearsals on runs 97 and 98
     - sign-off of each rehearsal, SIGNOFF PASS, figures recorded; 16 and 18 nets rerouted, no cell changed
     - +21.7, +19.1
     - 0
     - +5.3, +8.6
     - \-
     - 0, 0
     - 2,038.3 and 6,027.9
     - `031-release-2.1-spare-cells.rst`_
   * - 100
     - both, clean clone of ``d81dba5`` (release 2.1)
     - make signoff SIGNOFF_FLAGS=--release, SIGNOFF PASS at both levels, checks and proofs passed, layouts equal to runs 97 and 98
     - +19.1, +19.1
     - 0
     - +5.0, +8.6
     - 0
     - 0, 0
     - 2,038.3 and 6,027.9
     - `031-release-2.1-spare-cells.rst`_
   * - 101
     - both, metal-only rehearsals in run 100's clone
     - make rehearsals at the release commit, SIGNOFF PASS for both rehearsals, scan shift passed; 16 and 18 nets rerouted, no cell changed
     - +21.7, +19.1
     - 0
     - +5.3, +8.6
     - \-
     - 0, 0
     - 2,038.3 and 6,027.9
     - `031-release-2.1-spare-cells.rst`_
   * - 102
     - both, release 2.1's layouts (runs 97 and 98) extracted by the router with each setting and by OpenROAD, timed end by end as the ECO stage times them
     - correlation: no router setting reaches sign-off's capacitance; OpenROAD's file equals sign-off's; ECO stage within 1.2 ps of sign-off's hold on internal paths
     - +19.1, +19.1 (sign-off)
     - 0
     - +5.0, +8.6 (sign-off)
     - \-
     - 0, 0
     - 2,038.3 and 6,027.9
     - `032-release-2.2-extraction-correlation.rst`_
   * - 103
     - both, OpenROAD extraction in the flow, spare clusters half a pitch apart, release 2.1's margins
     - sign-off of the tile, SIGNOFF PASS; the top's stopped after its timing checks
     - +19.1, +26.4
     - 0
     - +5.0, +9.0
     - 0
     - 0, 0
     - 2,038.2 and 5,974 (flow)
     - `032-release-2.2-extraction-correlation.rst`_
   * - 104
     - both, margins from the residual (4 and 3 + 4 ps tile, 12 and 2 + 8 ps top)
     - top's ECO stage failed: one input 0.5 ps under its margin after routing; top +17.4 ps in the flow
     - +14.9, +17.4 (flow)
     - 0
     - +3.3, -0.5 (flow, with the inputs' allowance)
     - 0
     - 0, 0
     - 2,036 and 6,036 (flow)
     - `032-release-2.2-extraction-correlation.rst`_
   * - 105
     - both, top setup margin 20 ps, ECO hold repair 1 ps past its margin
     - sign-off, SIGNOFF PASS at both levels, every project check, correlation and hold margins passed, figures recorded
     - +19.1, +35.0
     - 0
     - +6.1, +9.0
     - 0
     - 0, 0
     - 2,036.0 and 6,037.5
     - `032-release-2.2-extraction-correlation.rst`_
   * - 106
     - both, clean clone of ``b93b58f`` (release 2.2)
     - make signoff SIGNOFF_FLAGS=--release, SIGNOFF PASS at both levels, checks, correlation, hold margins at SS and FF and proofs passed, layouts equal to run 105
     - +19.1, +35.0
     - 0
     - +6.1, +9.0
     - 0
     - 0, 0
     - 2,036.0 and 6,037.5
     - `032-release-2.2-extraction-correlation.rst`_
   * - 107
     - both, metal-only rehearsals in run 106's clone
     - make rehearsals at the release commit, SIGNOFF PASS for both rehearsals, scan shift passed; 17 and 19 nets rerouted, no cell changed
     - +21.7, +35.0
     - 0
     - +7.0, +9.0
     - \-
     - 0, 0
     - 2,036.0 and 6,037.5
     - `032-release-2.2-extraction-correlation.rst`_
   * - 108
     - top, release 2.2's RTL with the renewed locked testbench and the new reset tests
     - bench: test=resets_core fails (LMS_STEP read 0, expected 9); power-up simulation fails (an unrequested write performed); four-state reset on the synthesized top fails with rst_core_n released first
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `033-release-2.3-reset-mends.rst`_
   * - 109
     - both, reset mends, rst_reg_n bounded to one core period at the compute side only
     - sign-off of the top, every check passed but levels (the tile's own run not beside it); not recorded
     - +19.1, +27.6
     - 0
     - +6.1, +9.7
     - 0
     - 0, 0
     - 2,036.0 and 6,117.5 (sign-off)
     - `033-release-2.3-reset-mends.rst`_
   * - 110
     - both, rst_reg_n bounded to one core period at both synchronizers
     - ECO stage failed (one input 0.2 ps under its allowance), closed by its new second round; clock report failed (tile clock pins 23.3 ps apart at SS)
     - +14.9, +46.3 (flow)
     - 0
     - +3.3, +2.4 (flow)
     - 0
     - 0, 0
     - 2,036 and 5,931 (flow)
     - `033-release-2.3-reset-mends.rst`_
   * - 111
     - both, tile clock pins balanced after the tree
     - sign-off, SIGNOFF PASS at both levels, figures recorded; every project check passed but check-hold-margin (a top input at +19.98 ps at SS, floor 21.53 ps)
     - +19.1, +39.9
     - 0
     - +6.1, +8.3
     - 0
     - 0, 0
     - 2,036.0 and 5,932.7
     - `033-release-2.3-reset-mends.rst`_
   * - 112
     - both, second ECO pass at SS for the top's inputs
     - layout; one buffer added and two nets rerouted at the top; sign-off stopped for the release run
     - +14.9, +39.5 (flow)
     - 0
     - +3.3, +1.3 (flow)
     - 0
     - 0, 0
     - 2,036.0 and 5,932.7
     - `033-release-2.3-reset-mends.rst`_
   * - 113
     - both, clean clone of ``b282698`` (release 2.3)
     - make signoff SIGNOFF_FLAGS=--release, SIGNOFF PASS at both levels, checks, correlation, hold margins at SS and FF and proofs passed, layouts equal to run 112
     - +19.1, +39.9
     - 0
     - +6.1, +8.3
     - 0
     - 0, 0
     - 2,036.0 and 5,932.7
     - `033-release-2.3-reset-mends.rst`_

.. _001-trial-synthesis.rst: 001-trial-synthesis.rst
.. _002-first-placement.rst: 002-first-placement.rst
.. _003-tile-power-grid.rst: 003-tile-power-grid.rst
.. _004-first-tile-route.rst: 004-first-tile-route.rst
.. _005-final-tile.rst: 005-final-tile.rst
.. _006-top-memory-clocks.rst: 006-top-memory-clocks.rst
.. _007-top-pin-channel.rst: 007-top-pin-channel.rst
.. _008-denser-top-grid.rst: 008-denser-top-grid.rst
.. _009-final-top.rst: 009-final-top.rst
.. _010-signoff-power-and-drop.rst: 010-signoff-power-and-drop.rst
.. _011-flat-timing.rst: 011-flat-timing.rst
.. _012-bench-core-reset.rst: 012-bench-core-reset.rst
.. _013-mutant-survivors.rst: 013-mutant-survivors.rst
.. _014-tile-signoff.rst: 014-tile-signoff.rst
.. _015-top-signoff.rst: 015-top-signoff.rst
.. _016-own-checks.rst: 016-own-checks.rst
.. _017-rebuilt-top-signoff.rst: 017-rebuilt-top-signoff.rst
.. _018-mutant-survivors-both-levels.rst: 018-mutant-survivors-both-levels.rst
.. _019-release-signoff.rst: 019-release-signoff.rst
.. _020-added-cells-release-1.0.rst: 020-added-cells-release-1.0.rst
.. _021-top-buffering-trials.rst: 021-top-buffering-trials.rst
.. _022-release-1.1.rst: 022-release-1.1.rst
.. _023-release-1.1-findings.rst: 023-release-1.1-findings.rst
.. _024-limit-monitor-eco.rst: 024-limit-monitor-eco.rst
.. _025-release-1.2.rst: 025-release-1.2.rst
.. _026-limit-monitor-proofs.rst: 026-limit-monitor-proofs.rst
.. _027-release-1.2.1.rst: 027-release-1.2.1.rst
.. _028-speed-grade-study.rst: 028-speed-grade-study.rst
.. _029-release-2.0-first-pass.rst: 029-release-2.0-first-pass.rst
.. _030-release-2.0-closure.rst: 030-release-2.0-closure.rst
.. _031-release-2.1-spare-cells.rst: 031-release-2.1-spare-cells.rst
.. _032-release-2.2-extraction-correlation.rst: 032-release-2.2-extraction-correlation.rst
.. _033-release-2.3-reset-mends.rst: 033-release-2.3-reset-mends.rst
