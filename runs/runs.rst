..
   --------------------------------------------------------------------------
   runs.rst : table of the implementation runs
   --------------------------------------------------------------------------

=========
Run Table
=========

Each run that decided something is listed below, with its record. Setup
figures are at SS 0.63 V 100 C with 5% derates, 30 ps uncertainty, scan
flip-flops and clock gates, and ideal clocks before the tree. Utilization is
standard-cell area over core area less macro area, taps left out, on the
scan-inserted netlist (placed figure in parentheses). Overflow is the global
placer's final figure unless global route is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
   * - ``synth_candidates``
     - f38fcd3
     - Synthesis, 2, 4 and 6 candidates
     - -83.2 (estimate)
     - -1,995 (estimate)
     - not run
     - not run
     - not run
     - 34,590
     - 4,618.8
     - not run
     - 0%
   * - ``place_first``
     - work tree before d68f884, 4 candidates
     - Global placement, global route trial
     - +50.7
     - 0
     - not run
     - 142 tracks at global route
     - not run
     - 33,208
     - 4,842.9
     - (32.6%) on 320 x 64 um
     - 2.0%
   * - ``place_outline`` a
     - d68f884
     - Global placement, CI checks
     - not kept
     - not kept
     - not run
     - not kept
     - not run
     - 41,683
     - 5,716.8
     - 40.8% (45.0%) on 307 x 60 um
     - 3.4%
   * - ``place_outline`` b
     - beec780
     - Global placement, CI checks
     - -46.4
     - -196.3
     - not run
     - 0.099; 3 tracks at global route
     - not run
     - 41,045
     - 5,672.9
     - 43.6% (47.7%) on 300 x 58 um
     - 3.0%
   * - ``place_outline`` c
     - 7f864ce
     - Global placement, whole CI
     - +23.5
     - 0
     - not run
     - 0.097; 4 tracks at global route
     - not run
     - 38,753
     - 5,483.2
     - 43.6% (46.1%) on 300 x 58 um
     - 2.7%
   * - ``route_first``
     - work tree on the first derived outline
     - GDS, sign-off timing only
     - +19.1 (sign-off, SS)
     - 0
     - -9.8 (shift, FF)
     - 5 tracks at global route
     - 0 (3 spacing markers in an earlier run)
     - not kept
     - not kept
     - 45.0% placed, 307 x 60 um
     - not kept
   * - ``route_r8`` a
     - frozen outline, bus measures off
     - Global route with repair
     - +12.3 (flow estimate)
     - 0
     - +11.2 (flow estimate)
     - 221 tracks, 180 after repair
     - not run
     - 45,570
     - 6,091.3
     - 43.6% (51.2% at global route)
     - 4.2%
   * - ``route_r8`` b
     - frozen outline, flow as committed
     - Global route with repair, detailed route
     - +20.6 (flow estimate)
     - 0
     - +10.6 (flow estimate)
     - 3 tracks, 1 after repair
     - 0 in detailed routing
     - 44,705
     - 6,071.1
     - 43.6% (51.1% at global route)
     - 4.4%
   * - ``route``
     - work tree after 009c796
     - GDS, sign-off slack, electrical and clocks
     - +38.5 (sign-off, func SS)
     - 0
     - +7.5 (sign-off, FF)
     - 3 tracks, 1 after repair
     - 0 in detailed routing
     - 44,705
     - 6,071.1
     - 43.6% (51.1% routed) on 300 x 58 um
     - 4.4%
   * - ``signoff_first`` a
     - after 009c796, bumps as sources
     - GDS, whole sign-off: FAIL (netlist not readable, DRC)
     - +38.5 (sign-off, func SS)
     - 0
     - +7.5 (sign-off, FF)
     - 3 tracks, 1 after repair
     - 341 deck markers (M7 width, V6 spacing)
     - 44,705
     - 6,071.1
     - 43.6% (51.1% routed)
     - 4.4%
   * - ``signoff_first`` b
     - c2fa947 and renamed scan_en buffers
     - GDS, whole sign-off: FAIL (netlist not readable)
     - +42.1 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - 3 tracks after repair
     - 0
     - 45,215
     - 6,076.1
     - 43.6% (51.1% routed)
     - 5.9%
   * - ``signoff_first`` c
     - cf21e3e (R9 RTL change), 8ae54cb
     - GDS, whole sign-off: FAIL (IR 6.9%, unread inputs)
     - +31.2 (sign-off, func SS)
     - 0
     - +6.7 (sign-off, FF)
     - 3 tracks after repair
     - 0
     - 45,515
     - 6,080.6
     - 43.6% (51.1% routed)
     - 5.5%
   * - ``signoff_first`` d
     - b667417
     - GDS, whole sign-off: OPEN (sdc pending only), IR 2.5%
     - +18.9 (sign-off, func SS)
     - 0
     - +8.8 (sign-off, FF)
     - 1 track after repair
     - 0
     - 45,084
     - 6,023.4
     - 43.6% (50.6% routed)
     - 4.2%
   * - ``closure``
     - 933d4e7, fresh clone, ``make signoff``
     - GDS, whole sign-off: PASS, own checks pass but route-overflow
     - +18.9 (sign-off, func SS)
     - 0
     - +8.8 (sign-off, FF)
     - 1 track at global route
     - 0
     - 45,084
     - 6,023.4
     - 43.6% (50.6% routed)
     - 4.2%
   * - ``final_drop``
     - c3415a4, ``make final-layout``
     - GDS, whole sign-off: all pass but record (no row yet), own checks pass but route-overflow
     - +27.3 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - 763 gcells at global route
     - 0
     - 48,673
     - 6,493.5
     - 46.4% (54.6% routed)
     - 4.4%
   * - ``release`` (base)
     - f1d9927, ``--release``
     - GDS, whole sign-off with release bars: PASS
     - +18.9 (sign-off, func SS)
     - 0
     - +8.8 (sign-off, FF)
     - 1 track at global route
     - 0
     - 45,084
     - 6,023.4
     - 43.6% (50.6% routed)
     - 4.2%
   * - ``release`` (final drop)
     - f1d9927, ``--release``
     - GDS, whole sign-off with release bars: PASS
     - +27.3 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - 763 gcells at global route
     - 0
     - 48,673
     - 6,493.5
     - 46.4% (54.6% routed)
     - 4.4%
   * - ``closure`` (region trials)
     - netlists of da18419, scratch copy of the flow
     - global route, nine variants
     - +8.1 to +24.6 (tree estimate, base); -48.0 with regions kept
     - 0 (base, but for regions kept)
     - not judged
     - base 2 to 1027, final drop 153 to 2229 gcells at global route
     - not routed
     - not kept
     - not kept
     - not kept
     - not kept
   * - ``closure`` (tracks wanted and free)
     - clock-tree databases of f1d9927, ``make route-demand``, scratch copy for seven changes
     - global route of the tree's database, first route and stage
     - not judged
     - not judged
     - not judged
     - first route base 4, final drop 1076; without the broadcast trees 3 and 6; changes 1 to 17824
     - not routed
     - not kept
     - not kept
     - not kept
     - not kept
   * - ``revision_1_1`` (first attempt)
     - 20e102d and d16e09e, both revisions
     - global route
     - +30.4 base, +18.7 final drop (global route, SS)
     - 0
     - +2.1 base, +0.9 final drop (global route, FF)
     - base 4, final drop 39 gcells at global route
     - not routed
     - 48,280 and 51,288
     - not kept
     - 45.0% and 48.4%
     - not kept
   * - ``revision_1_1`` (variants)
     - d16e09e, scratch copy of the flow, four variants
     - global route
     - -17.0 to +31.2 (global route, SS)
     - not judged
     - not judged
     - base 3 to 1145, final drop 13 to 2699 gcells at global route
     - not routed
     - not kept
     - not kept
     - not kept
     - not kept
   * - ``release`` 1.0.1 (base)
     - a171233, fresh clone, ``make signoff``, then ``--release``
     - GDS, whole sign-off with release bars: PASS, own checks pass
     - +18.9 (sign-off, func SS)
     - 0
     - +8.8 (sign-off, FF)
     - 1 track at global route (reported)
     - 0
     - 45,084
     - 6,023.4
     - 43.6% (50.6% routed)
     - 4.2%
   * - ``release`` 1.0.1 (final drop)
     - a171233, fresh clone, ``make signoff``, then ``--release``
     - GDS, whole sign-off with release bars: PASS, own checks pass
     - +27.3 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - 763 gcells at global route (reported)
     - 0
     - 48,673
     - 6,493.5
     - 46.4% (54.6% routed)
     - 4.4%
   * - ``spares`` (three earlier layouts)
     - working copies before 3d429c2, final drop
     - GDS; on the third, sign-off stopped after timing, LVS and logic
     - +18.6 (sign-off, func SS, third layout)
     - 0
     - not judged
     - 772 to 965 gcells at global route
     - 0
     - not kept
     - not kept
     - not kept
     - not kept
   * - ``spares`` (release 1.2 layout)
     - 3d429c2, final drop with spares and the status hold ECO
     - GDS, whole sign-off: PASS, own checks pass
     - +38.7 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, FF)
     - 965 gcells at global route (reported)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0%)
     - 4.6%
   * - ``release`` 1.2 (base)
     - ed56824, fresh clone, ``make signoff``, then ``--release``
     - GDS, whole sign-off with release bars: PASS, own checks pass
     - +18.9 (sign-off, func SS)
     - 0
     - +8.8 (sign-off, FF)
     - 1 track at global route (reported)
     - 0
     - 45,084
     - 6,023.4
     - 43.6% (50.6% routed)
     - 4.2%
   * - ``release`` 1.2 (final drop)
     - ed56824, fresh clone, ``make signoff``, then ``--release``
     - GDS, whole sign-off with release bars: PASS, own checks pass
     - +38.7 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, FF)
     - 965 gcells at global route (reported)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0% routed)
     - 4.6%
   * - ``eco1`` run 1
     - 40a74ac, metal stage run by hand
     - Metal change routed, flow's extraction only
     - -211.3 (flow extraction, SS)
     - not run
     - +6.8 (flow extraction, FF)
     - none (incremental route of 55 nets)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0%)
     - 4.6%
   * - ``eco1`` run 2
     - 9f02545, ``make eco1-layout``
     - GDS, whole sign-off: FAIL on ``electrical`` alone (10 pins over the slew limit)
     - +13.4 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, FF)
     - none (incremental route of 56 nets)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0%)
     - 4.6%
   * - ``eco1`` (metal revision)
     - 86cdcb3, ``make eco1-layout``, sign-off ``--record``
     - GDS, whole sign-off: PASS, own checks pass
     - +15.3 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, FF)
     - none (incremental route of 81 nets)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0%)
     - 4.6%
   * - ``release`` 1.3 (base)
     - c137498, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS, whole sign-off with release bars: PASS, own checks pass
     - +18.9 (sign-off, func SS)
     - 0
     - +8.8 (sign-off, FF)
     - 1 track at global route (reported)
     - 0
     - 45,084
     - 6,023.4
     - 43.6% (50.6% routed)
     - 4.2%
   * - ``release`` 1.3 (final drop)
     - c137498, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS, whole sign-off with release bars: PASS, own checks pass
     - +38.7 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, FF)
     - 965 gcells at global route (reported)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0% routed)
     - 4.6%
   * - ``release`` 1.3 (metal revision)
     - c137498, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS, whole sign-off with release bars: PASS, own checks pass
     - +15.3 (sign-off, func SS)
     - 0
     - +8.0 (sign-off, FF)
     - none (incremental route of 81 nets)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0% routed)
     - 4.6%
   * - ``eco1`` release 1.4, run a
     - 1cb5a06 metal stage on release 1.3's patch, V1 to M4
     - Metal change routed, stopped on setup at the flow's extraction
     - -2.0 (flow extraction, SS)
     - not run
     - +6.8 (flow extraction, FF)
     - none (incremental route of 81 nets, all others held)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0% routed)
     - 4.6%
   * - ``eco1`` release 1.4, run b
     - 1cb5a06 metal stage on the new patch, V1 to M4
     - Stopped before routing: ``_08447_`` would lose its wire on M5 and M6
     - not run
     - not run
     - not run
     - not run
     - not run
     - 48,189
     - 6,660.0
     - 46.4% (56.0% routed)
     - 4.6%
   * - ``eco1`` release 1.4 (metal revision)
     - 1cb5a06, ``make eco1-layout``, sign-off ``--record``
     - GDS, whole sign-off: PASS, own checks pass
     - +38.7 (sign-off, func SS)
     - 0
     - +6.5 (sign-off, FF)
     - none (incremental route of 77 nets on V1 to M6, all others held)
     - 0
     - 48,189
     - 6,660.0
     - 46.4% (56.0% routed)
     - 4.6%
   * - ``release`` 1.4 (all three layouts)
     - 7be969a, fresh clone, ``make signoff SIGNOFF_FLAGS=--release``
     - GDS, three whole sign-offs with release bars: PASS, own checks pass
     - +18.9 / +38.7 / +38.7 (base, final drop, metal revision; sign-off, func SS)
     - 0
     - +8.8 / +8.0 / +6.5 (sign-off, FF)
     - as release 1.3; metal revision 77 nets on V1 to M6
     - 0
     - 45,084 / 48,189 / 48,189
     - 6,023.4 / 6,660.0 / 6,660.0
     - 43.6% / 46.4% / 46.4%
     - 4.2% / 4.6% / 4.6%
   * - ``signoff`` (all three layouts, four-state runs of each revision)
     - 7ecf0a0, work tree, ``make signoff``
     - GDS, three whole sign-offs: PASS, own checks pass with each revision's four-state runs
     - +18.9 / +38.7 / +38.7 (base, final drop, metal revision; sign-off, func SS)
     - 0
     - +8.8 / +8.0 / +6.5 (sign-off, FF)
     - as release 1.4
     - 0
     - 45,084 / 48,189 / 48,189
     - 6,023.4 / 6,660.0 / 6,660.0
     - not run
     - 4.2% / 4.6% / 4.6%
