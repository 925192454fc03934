r28: release 1.3 from a clean checkout
======================================

Run r28 is ``make signoff`` of commit ``38e53c9`` from a clean clone into an
empty build folder, 8 threads, 94 min 48 s with rc 0, beside the sign-off of
run f1 for part of the time. It extracted release 1.2's commit ``83281d4``
into ``build/release-1.2``, built its lane and cluster there in 47 min, and
found their final DEF, netlist and parasitics equal to run r26's checksums
(``views/release-1.2/layout.sha256``). The change stage then took 27 s for the
lane and 34 s for the top at 8 threads, against the full build's 74 min of
r26, and the lane's three views about 3 min. Every final file of both levels
equals run e2's.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Cluster
   * - Sign-off
     - SIGNOFF PASS, 28 checks (lock and record not applicable in a clone
       with ``--record``)
     - SIGNOFF PASS, 29 checks
   * - Frozen against release 1.2's final layout
     - base layers, pins, pin order, outline, ports and V4 to Pad: 0
       changes; 0 cells added, removed, resized or moved; 5 nets rerouted
     - the same
   * - Equivalence with the new RTL: sign-off ``equiv`` and ``rtl``, and
       ``make equiv-*-final``
     - pass
     - pass
   * - Ring rule on the routed netlists (``make ring-rule-final``)
     - BENCH PASS
     - BENCH PASS, top and four lanes
   * - Setup at SS, hold at FF (sign-off)
     - +34.7, +7.2 ps
     - +23.0, +8.5 ps
   * - Power
     - 42.30 mW
     - 324.88 mW
   * - Drop from the bumps
     - VDD 0.32%, VSS 0.37%
     - VDD 1.42%, VSS 1.61%, VDDA 0.34%; per-bar VDDA 1.74%, VSS 1.67%

The five worst setup paths at SS, as sign-off reports them:

.. list-table::
   :header-rows: 1

   * - Level
     - Slack
     - Path
   * - cluster
     - +23.0 ps
     - ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[231]``
   * - cluster
     - +23.6 ps
     - ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[219]``
   * - cluster
     - +24.2 ps
     - ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[223]``
   * - cluster
     - +26.7 ps
     - ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[213]``
   * - cluster
     - +28.1 ps
     - ``u_lane3`` to ``u_xsearch.error_sign[18]``
   * - lane
     - +34.7 ps
     - ``u_align.window[37]`` to ``u_cancel.partial_first[18][11]``
   * - lane
     - +38.8 ps
     - ``u_align.active[0]`` to ``u_cancel.partial_first[8][11]``
   * - lane
     - +39.6 ps
     - ``u_align.window[25]`` to ``u_cancel.partial_first[12][11]``
   * - lane
     - +41.4 ps
     - ``u_ring.tap_delay[29]`` to ``u_history.quotient[2][5]``
   * - lane
     - +41.5 ps
     - ``u_align.window[1]`` to ``u_cancel.partial_first[0][11]``

These are release 1.2's paths with release 1.2's slacks: no changed net lies
on them. The worst paths through the changed nets have +21.0 ps (lane) and
+57.0 ps (top) over all modes and corners (``reports/change_paths.txt``).

Every own check passed: both floorplan checks (on release 1.2's placement),
scan shift and capture on both routed netlists (5,071 and 23,223 registers,
all controllable and observable), the four-state check on the RTL and the
netlists, flat timing (func +2.1 / +10.2 ps, shift +220.1 / +7.2 ps, capture
``scan_en`` +171.1 / +100.7 ps at SS / FF), edge timing (304 of 304 groups
within 5 ps), clock insertion (clk 374.5 to 434.0 ps, 59.5 ps skew, at SS),
SLVT share (lane 10.9%, top 18.5%, cluster 12.2%), the per-bar model, the
spares (lane 334 spare gates and 72 ties left, 1.26%, every point within
22.3 um of a group and 22.8 um of each type; top 348 and 75, 1.61%, 22.5 and
24.1 um), the lane's abstract, the ring rule on the RTL and both netlists,
and the RTL change. Flat func setup is +2.1 ps as in r26, on the same
falling-edge sample paths, which the change does not touch.

``make change-masks`` is not in this commit's ``make signoff``. It ran on run
e2's identical files and found both levels changed on V1, M2, V2, M3, V3 and
M4 alone.

Run r29 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` of the
release commit ``17cd70b`` in a copy of r28's build folder, where every
layout stage and release 1.2's build found their inputs unchanged: SIGNOFF
PASS with the release bars, lane 30 checks and cluster 31 (lock and record
included), and every own check passes again, ``make change-masks`` among
them (``GDS DIFF PASS: xtc_lane differs on M2, V1, V2, M3, V3, M4``, and the
same for ``xtc_cluster``), rc 0 in 54 min. ``make handoff`` then wrote 36
files, 234.3 MB: the cluster's abstract equals release 1.1's pin for pin,
the bump map equals release 1.2's byte for byte, and the lane's GDS,
abstract and views are new in ``lane/``. ``make cell-breakdown`` finds the
same cells as release 1.2 at both levels (top 21,586 beside 425 spares, two
of them now logic; lane 26,554 beside 408), and ``make probe-checks`` 18
probes failed as expected, 0 did not.
