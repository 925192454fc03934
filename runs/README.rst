Runs
====

One row a run that decided something. Slack figures are at SS (0.63 V, 100 C)
with 5% derates and the specification's uncertainty, ideal clocks unless the
row says otherwise. Area is standard-cell area without memories. The sign-off
command's own figures are kept in ``signoff.csv``, written by its ``--record``
option.

RTL freeze is declared at commit ``ce73e95``. Runs from p3 on use that RTL,
and coverage is part of CI from this point. The RTL changes after it are
release 1.3's ring rule (``77fd515``, from run e2 on) and
release 1.4's two repairs (``813e0a8`` and ``59cf858``, from run r30 on).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area, cells
     - Record
   * - s1
     - 88c090e
     - lane, cluster
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane 20,490 cells (3 taps), cluster 12,542
     - :doc:`s1-first-synthesis`
   * - p1
     - 88c090e
     - lane (3 taps)
     - global placement
     - +20.3
     - 0
     - +19.8
     - not run
     - not run
     - 54% utilization
     - :doc:`p1-lane-placement`
   * - p2
     - f72b7cd (RTL), 675bae6 (flow)
     - cluster
     - global placement
     - -284.5
     - -14,462
     - +20.2
     - none (trial global route)
     - not run
     - strip 47.3%
     - :doc:`p2-cluster-placement`
   * - p3
     - 58692f7 (flow), RTL with four taps
     - lane (4 taps)
     - global placement
     - +32.7
     - 0
     - +19.7
     - not run
     - not run
     - 26,105 cells, 54.3% utilization
     - :doc:`p3-lane-placement`
   * - p4
     - 58692f7 (flow), RTL with four taps
     - cluster
     - global placement
     - +55.3
     - 0
     - +35.2
     - not run
     - not run
     - top 19,216 cells, strip 43.8%
     - :doc:`p4-cluster-placement`
   * - r1
     - f265447
     - lane (4 taps)
     - routed, GDS, whole sign-off
     - +33.8
     - 0
     - +12.0
     - 0 (6 edges over adjusted capacity)
     - 0
     - 27,597 cells
     - :doc:`r1-lane-route`
   * - r2
     - f265447 (layout), later benches
     - lane (4 taps)
     - whole sign-off, SIGNOFF PASS
     - +33.8
     - 0
     - +12.0
     - 0
     - 0
     - 27,597 cells
     - :doc:`r2-lane-signoff`
   * - r3
     - this record's commit
     - cluster
     - GDS, whole sign-off, SIGNOFF FAIL
     - -14 (sign-off), -41.2 (flat)
     - 
     - -26 (sign-off), -96.9 (flat, shift)
     - 0 after detailed route
     - 0 router markers, drc pass
     - 25,913 cells
     - :doc:`r3-cluster-route`
   * - r4
     - 1a57385
     - cluster
     - GDS after a timing ECO, whole sign-off of both levels: SIGNOFF PASS
     - +15.7 (sign-off), -0.3 (flat func), -130.8 (flat shift)
     - 0 (sign-off)
     - +15.1 (sign-off), -32.3 (flat, shift)
     - 0 after detailed route
     - 0 router markers, drc pass
     - 29,154 cells, 3,725.8 um2
     - :doc:`r4-cluster-signoff`
   * - r5
     - e5aa79e
     - lane, cluster
     - ``make signoff`` from a clean checkout: lane SIGNOFF PASS, cluster SIGNOFF FAIL (slack, ir)
     - -27.8 (sign-off), -90.9 (flat func), +171.4 (flat shift)
     - -70.4 (sign-off, 12 endpoints)
     - +14.1 (sign-off), +11.6 (flat shift, SS), +5.7 (flat shift, FF)
     - 0 after detailed route
     - 0 router markers, drc pass
     - 31,463 cells, 3,785.6 um2
     - :doc:`r5-closure`
   * - r6
     - aad4b99
     - lane, cluster
     - ``make signoff`` from a clean checkout: lane rebuilt unchanged, cluster global route failed (GRT-0232) in the strip
     - -29.2 (tree stage, global routes)
     - -347.3 (tree stage)
     - -5.5 (tree stage, shift FF)
     - 1812 (M6 1132, M4 344, M2 287)
     - not reached
     - not reached
     - :doc:`r6-cluster-route`
   * - r7
     - d4fa7db
     - lane, cluster
     - ``make signoff`` from a clean checkout, stopped in the cluster's timing ECO
     - -79.4 (route stage, extracted)
     - -1422.3 (route stage)
     - +51.8 (route stage)
     - 0 after the rerouting passes
     - 0 router markers at the route stage
     - not reached
     - :doc:`r7-cluster-eco`
   * - r8
     - b256a88
     - lane, cluster
     - ``make signoff`` in r7's build folder from the timing ECO on: lane SIGNOFF PASS, cluster SIGNOFF FAIL (slack, electrical, clocks)
     - -38.7 (sign-off), -45.8 (flat func), +117.6 (flat shift)
     - -312.8 (sign-off, 20 endpoints)
     - +18.7 (sign-off), +12.8 (flat shift, SS), +6.1 (flat shift, FF)
     - 0 after detailed route
     - 0 router markers, drc pass
     - 29,604 cells in the SLVT count, 3,794.9 um2
     - :doc:`r8-cluster-signoff`
   * - r9
     - b9f4dc6, ECO on from 3e10e55
     - lane, cluster
     - ``make signoff`` from a clean checkout: lane SIGNOFF PASS, cluster SIGNOFF FAIL (electrical: slew at the clk mux select)
     - +1.5 (sign-off), +5.3 (flat func), +176.8 (flat shift)
     - 0 (sign-off)
     - +12.9 (sign-off), +12.9 (flat shift, SS), +6.2 (flat shift, FF)
     - 0 after detailed route
     - 0 router markers, drc pass
     - 27,710 cells, 3,559.1 um2
     - :doc:`r9-closure`
   * - r10
     - c08243c, r9's build from the ECO on
     - cluster
     - cluster sign-off alone: every check passes but levels (no lane run in that folder)
     - +1.6 (sign-off), +4.2 (flat func), +177.0 (flat shift)
     - 0 (sign-off)
     - +13.2 (sign-off), +12.9 (flat shift, SS), +6.2 (flat shift, FF)
     - 0 after detailed route
     - drc pass
     - 3,558.4 um2
     - :doc:`r10-cluster-signoff`
   * - p5
     - 2c36744, on r10's build
     - lane, cluster
     - every own check not yet seen failing run once on a bad copy of the routed build: 11 probes, each failing with its own message
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`p5-check-probes`
   * - t1
     - fc2cbe9 (flow), r9's synthesis
     - cluster
     - floorplan stage alone with a VSS strap at the macro's west edge and two more VSS bumps; the per-bar check read on its DEF: VSS at the macro's bars 1.67% (r10: 6.49%), VDDA 1.74%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`t1-macro-supply`
   * - m1
     - b018abf (bench), r9's netlists for gatesim
     - cluster
     - function checks with the lms run's snapshot bursts: the mutant check catches all 50 of the draw, gatesim passes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`m1-mutants`
   * - r12
     - fc2cbe9
     - lane, cluster
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at both levels, every own check passes
     - +0.8 (sign-off), +4.0 (flat func), +177.1 (flat shift and capture)
     - 0 (sign-off)
     - +13.3 (sign-off), +12.2 (flat func, FF), +6.2 (flat shift, FF)
     - 0 after detailed route
     - 0 router markers, drc pass
     - 27,743 cells, 3,562.0 um2
     - :doc:`r12-release`
   * - r13
     - 9b60623, in r12's build
     - lane, cluster
     - ``make signoff`` with the release bars on r12's layouts, no layout stage rerun: SIGNOFF PASS at both levels
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - :doc:`r12-release`
   * - r14
     - 661ca3b, in r12's build
     - lane, cluster
     - the sign-off command's release bars with the ``tool:`` row in ``signoff/pending``: SIGNOFF PASS at both levels
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - as r12
     - :doc:`r12-release`
   * - p6
     - e3d6dba, on r12's build
     - lane, cluster
     - the probes of p5 with their objects found by query on the layout given: 11 probes, each failing with its own message
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`p6-check-probes`
   * - c1
     - 9be03e5, on r12's build
     - cluster
     - cause tables of r12's hold, repair and tie cells; sign-off's timing checks on r12's layout with ``clk`` generated at the macro's ``clk_out``: setup +23.2 ps, hold +16.9 ps
     - +23.2
     - 0
     - +16.9
     - n/a
     - n/a
     - top 27,743 cells (r12)
     - :doc:`c1-causes`
   * - t2
     - 8ea1317, on r12's placement
     - cluster
     - clock tree stage with credit and the chains in tree order: 21,142 cells, 1,599 hold cells
     - -54.9
     - n/a
     - n/a
     - n/a
     - n/a
     - top 21,142 cells
     - :doc:`t5-scan-order`
   * - t3
     - 8ea1317
     - cluster
     - clock tree stage; ties shared at placement split again by the tree stage's design repair
     - -33.5
     - -180.1
     - +18.1
     - n/a
     - n/a
     - top 21,390 cells
     - :doc:`t5-scan-order`
   * - t4
     - 0d03b4b
     - lane, cluster
     - lane routed; cluster to the tree stage, where the lanes' ``scan_out`` paths ending on ``ring_clk`` missed the crossing bound by 32.7 ps; stopped
     - -60.1
     - -498.1
     - +19.7
     - n/a
     - n/a
     - top 21,592 cells at the tree stage
     - :doc:`t5-scan-order`
   * - t5
     - b512b33
     - lane, cluster
     - lane routed (+23.3 / +12.4 ps, scan shift passes); cluster routed, then stopped in the ECO after the router padded ends that met hold with 5,510 buffers
     - +3.5
     - 0
     - +7.7
     - 0
     - 0
     - top 25,147 cells routed, 4,875 hold
     - :doc:`t5-scan-order`
   * - r15
     - 74beffd, clean checkout, empty build folder
     - lane, cluster
     - ``make signoff``: lane SIGNOFF PASS (27 checks); cluster SIGNOFF FAIL on one unlisted crossing (chain 16 ending on ``ring_clk`` into ``scan_out[16]``), flat func setup -28.6 ps on four ``scan_in`` paths
     - +7.3
     - 0
     - +7.6
     - 0
     - 0
     - top 22,277 cells routed, 721 hold, 832 ties
     - :doc:`r18-release`
   * - r18
     - 3338db5, clean checkout, empty build folder
     - lane, cluster
     - ``make signoff`` in 88 min: SIGNOFF PASS at both levels (lane 27 checks, cluster 28) and every own check; ``make handoff cell-breakdown`` (29 files, 182.3 MB)
     - +31.0
     - 0
     - +7.5
     - 0
     - 0
     - top 21,934 cells routed, 752 hold, 52 ties; lane 26,465
     - :doc:`r18-release`
   * - r19
     - 86f1341, in r18's build
     - lane, cluster
     - ``make signoff`` with the release bars on r18's layouts, no layout stage rebuilt: SIGNOFF PASS with the release bars, lane 29 checks and cluster 30 (lock and record included)
     - as r18
     - as r18
     - as r18
     - as r18
     - as r18
     - as r18
     - :doc:`r18-release`
   * - sp1
     - f101f84 to 1d4f32f, on copies of r18's floorplans
     - lane, cluster
     - spare cells: lane clock tree, cluster placement
     - lane +27.2 after the tree, cluster +57.3 placed
     - 0
     - lane +10.1 after the tree
     - not run
     - not run
     - lane 26,508 cells and 408 spares, cluster 425 spares placed
     - :doc:`sp1-spares`
   * - r20
     - 91ace43, on copies of r18's routed netlists
     - lane, cluster
     - scan capture check and flat timing in capture: every register controllable and observable with ``scan_en`` after the falling edge (4 and 17 fail with release 1.1's program), flat capture passes
     - +158.5 (capture)
     - 0
     - +9.8 (capture, FF)
     - n/a
     - n/a
     - as r18
     - :doc:`r20-scan-capture`
   * - i1
     - 3338db5, on r12's and r18's builds
     - cluster
     - drop from the bumps of r12 and r18 compared (same grid, feeds and load; worst nodes at memory clock buffers on rail ends), and r18's grid rebuilt with the rail ends fed: VDD 1.90 to 1.42%, VSS 1.91 to 1.61% in sign-off's ir check
     - as r18
     - as r18
     - as r18
     - n/a
     - not run
     - as r18
     - :doc:`i1-drop`
   * - v1
     - 5f1353b to 54c9e56, in a copy of r18's build
     - lane views, cluster timing
     - new lane views and flat timing on the top's reference registers, ``make edge-timing`` and ``make flat-timing`` on r18's layouts, no layout stage rebuilt: every path across a lane's edge within 1.2 ps of flat timing (1.1's views: 176 of 304 groups over 5 ps)
     - +10.3 (flat)
     - 0
     - +10.4 (flat, FF)
     - as r18
     - as r18
     - as r18
     - :doc:`v1-lane-views`
   * - r21
     - 04f4493 to 7a58b7c
     - lane, cluster
     - sign-off: lane PASS, cluster FAIL on ``record`` alone (the spares' area)
     - lane +34.7, cluster +38.0
     - 0
     - lane +7.2, cluster +7.6 (FF)
     - 0
     - clean
     - top 22,382 cells and 425 spares
     - :doc:`r21-pins-spares`
   * - r22
     - 3906d0e, clean checkout, empty build folder
     - lane, cluster
     - sign-off: SIGNOFF PASS at both levels (28 and 29 checks); own checks pass but flat capture (-28.7 ps on ``scan_en``) and edge timing (5.3 ps on lane 3's ``rst_n``)
     - lane +34.7, cluster +19.1
     - 0
     - lane +7.2, cluster +8.5 (FF)
     - 0
     - clean
     - top 21,582 cells and 425 spares, hold 678
     - :doc:`r22-release-candidate`
   * - r23
     - 3906d0e with the 300 ps capture budget and ``lane_clock_delay`` 23, on r22's build
     - cluster
     - sign-off slack only, flat timing: capture passes, func fails
     - cluster +18.4 (sign-off), -15.2 (flat)
     - n/a
     - cluster +7.1 (FF)
     - 0
     - not run
     - as r22
     - :doc:`r23-lane-clock`
   * - r24
     - 3906d0e with a higher area price in the timing ECO, on r22's build
     - cluster
     - timing ECO and finish, sign-off slack only
     - cluster +19.1 (sign-off), as r22
     - n/a
     - cluster +8.5 (FF)
     - n/a
     - not run
     - as r22
     - :doc:`r23-lane-clock`
   * - r25
     - c74730f (lane reset buffers, SLVT twins on near misses), on r22's build
     - cluster
     - timing ECO and finish, sign-off slack and electrical, edge and flat timing
     - cluster +23.0 (sign-off), +2.1 (flat)
     - n/a
     - cluster +8.5 (FF)
     - n/a
     - not run
     - top 21,586 cells and 425 spares
     - :doc:`r25-eco-threshold`
   * - r26
     - c74730f, clean checkout, empty build folder
     - lane, cluster
     - sign-off: SIGNOFF PASS at both levels (28 and 29 checks); every own check passes; release 1.2's layouts
     - lane +34.7, cluster +23.0
     - 0
     - lane +7.2, cluster +8.5 (FF)
     - 0
     - clean
     - top 21,586 cells and 425 spares, hold 678
     - :doc:`r26-release`
   * - r27
     - 83281d4 (release 1.2), on a copy of r26's build
     - lane, cluster
     - release bars: SIGNOFF PASS at both levels (30 and 31 checks, lock and record included); own checks pass again; no layout stage rebuilt
     - as r26
     - 0
     - as r26
     - 0
     - clean
     - as r26
     - :doc:`r26-release`
   * - e1
     - RTL of bbc0fc9 (release 1.2), bench of the next commit
     - lane, cluster
     - the ring rule's test on release 1.2's RTL and on r26's routed netlists: fails at both levels, as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`e1-ring-rule-test`
   * - e2
     - 8df319c, on a copy of r26's build as the base
     - lane, cluster
     - metal-only change and sign-off: SIGNOFF PASS at both levels (30 and 31 checks); every own check passes; frozen: 0 cells added, removed, resized or moved, 5 nets rerouted, V4 and up unchanged
     - lane +34.7, cluster +23.0
     - 0
     - lane +7.2, cluster +8.5 (FF)
     - 0
     - clean
     - as r26; spares 1.26% and 1.61% left
     - :doc:`e2-ring-rule-change`
   * - f1
     - 8df319c, clean build folder build/from-rtl, layout at 4 threads
     - lane, cluster
     - make signoff-from-rtl: the new RTL through every layout stage with release 1.1's pins; lane SIGNOFF PASS, cluster SIGNOFF FAIL on record alone (figures of a new layout against the release's); every own check passes
     - lane +28.5, cluster +30.5 (flat +20.0)
     - 0
     - lane +8.1, cluster +8.7 (FF)
     - 0
     - clean
     - top 22,118 cells with spares
     - :doc:`f1-from-rtl`
   * - r28
     - 38e53c9, clean checkout, empty build folder
     - lane, cluster
     - sign-off of release 1.3: release 1.2 rebuilt from 83281d4 equal to r26, metal-only change, SIGNOFF PASS at both levels (28 and 29 checks); every own check passes
     - lane +34.7, cluster +23.0
     - 0
     - lane +7.2, cluster +8.5 (FF)
     - 0
     - clean
     - as r26; spares 1.26% and 1.61% left
     - :doc:`r28-release`
   * - r29
     - 17cd70b (release 1.3), on a copy of r28's build
     - lane, cluster
     - release bars: SIGNOFF PASS at both levels (30 and 31 checks, lock and record included); own checks pass again, change-masks among them; no layout stage rebuilt
     - as r28
     - 0
     - as r28
     - 0
     - clean
     - as r28
     - :doc:`r28-release`
   * - a1
     - RTL of 636ea99 (release 1.3) and of 813e0a8, bench of b2d13dd
     - lane
     - AMP bench on the RTL: fails on release 1.3 (58 errors in the simulator, 60 in Verilator), passes with amp registered beside its triple
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`a1-amp-write-test`
   * - r30
     - 636ea99 with the changes of 813e0a8 to 59cf858, in a clone
     - lane, cluster
     - trial build from the RTL and sign-off: lane SIGNOFF PASS; cluster FAIL on record (a new layout) with sdc open on period/capture; three faults of the checks and views mended
     - lane +40.2, cluster +40.8 (flat +13.1)
     - 0
     - lane +8.4, cluster +7.7 (FF)
     - 0
     - clean
     - top 13,275 cells at synthesis
     - :doc:`r30-scan-enable-trial`
   * - r31
     - ed9d260, clean checkout, empty build folder
     - lane, cluster
     - make signoff: lane SIGNOFF PASS, cluster SIGNOFF OPEN (sdc period/capture); own checks fail on the strip (3 logic cells in the lanes' last row) and on ring_clk skew (103.5 ps)
     - lane +40.2, cluster +40.8 (flat +10.8)
     - 0
     - lane +8.4, cluster +8.2 (FF)
     - 0
     - clean
     - top 21,619 cells beside 425 spares
     - :doc:`r31-release-candidate`
   * - r32
     - b9e0d93, clean checkout, empty build folder
     - lane, cluster
     - make signoff of release 1.4: lane SIGNOFF PASS (28 checks), cluster SIGNOFF OPEN (28 checks pass, sdc open on period/capture); every own check passes
     - lane +40.2, cluster +38.8 (flat +14.9)
     - 0
     - lane +8.4, cluster +9.8 (FF)
     - 0
     - clean
     - top 21,822 cells beside 425 spares
     - :doc:`r32-release`
   * - r33
     - 3f32c86, on a copy of r32's build
     - lane, cluster
     - release bars: lane SIGNOFF PASS (30 checks, lock and record included); cluster SIGNOFF FAIL on sdc period/capture alone (30 checks passed); own checks pass again; no layout stage rebuilt
     - as r32
     - 0
     - as r32
     - 0
     - clean
     - as r32
     - :doc:`r32-release`
   * - r34
     - d26b780 (release 1.4), on a copy of r33's build
     - lane, cluster
     - release bars with the locked limits that give scan_clk 5.0 ns in capture: SIGNOFF PASS lane (30 checks) and cluster (31 checks, sdc period/capture passes); own checks pass again; no layout stage rebuilt
     - as r32
     - 0
     - as r32
     - 0
     - clean
     - as r32
     - :doc:`r34-release-signoff`
