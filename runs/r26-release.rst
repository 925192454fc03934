Run r26: release 1.2
====================

Run r26 is ``make signoff`` at 8 threads from a clean checkout of commit
``c74730f`` into an empty build folder: run r22's inputs with the timing ECO's
two additions of run r25 (a buffer at each lane's ``rst_n`` pin, SLVT twins on
the func paths under 15 ps at SS) and the 300 ps capture program. It took
74 min 28 s: the lane, the cluster's layout, both sign-off runs and the own
checks. The lane's layout and the cluster's stages up to routing are equal to
r22's file for file (``final.def`` of the lane, ``synth.v``, ``placed.def``
and the tree stage's slack report compared), and the cluster's ``final.def``
equals r25's.

Both levels give SIGNOFF PASS, the lane with 28 checks and the cluster with
29 (lock and record do not apply to a run outside the project's folder), and
every own check passes: flat timing in func, shift and capture, edge timing,
clock insertion, scan shift and capture on the routed netlists of both
levels, the four-state check, SLVT share, the per-bar drop at the receive
macro, the spare cells, both floorplan checks, and the equivalence of both
routed netlists with their RTL.

::

   SIGNOFF PASS xtc_lane: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_cluster: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   EDGE PASS: 304 groups within 5 ps
   INFO  23223 flops on 20 chains: 23223 controllable, 23223 observable, 8849 changed by the capture
   VDDA BARS PASS: VDDA 1.74% at slice 0, VSS 1.67% at slice 0 (limit 2.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1)
     - r26
     - Target of release 1.2
   * - pins that differ from release 1.1's abstracts
     - 209 moved since 1.0
     - 0: frozen pins, pin order, outline and ports pass at both levels; the
       cluster and lane abstracts equal release 1.1's but for their first
       line, and the bump map is equal
     - 0
   * - spares: groups, share, farthest point, lane
     - none
     - 24, 1.27%, 22.3 um
     - within 25 um, at least 1%
   * - spares: groups, share, farthest point, top
     - none
     - 25, 1.62%, 22.5 um
     - within 25 um, at least 1%
   * - registers not controllable and observable
     - not checked (4 and 17 on r18, run r20)
     - 0 of 5,071 (lane), 0 of 23,223 (cluster)
     - 0
   * - drop from the bumps, VDD, VSS
     - 1.90%, 1.91%
     - 1.42%, 1.61%
     - at most 1.91%
   * - top's own timing against flat at the lane's edge
     - 28.5 ps on scan inputs (34.5 ps, run v1)
     - 304 of 304 groups within 5 ps, worst 3.1 ps (lane 3's ``rst_n``)
     - within 5 ps
   * - sign-off setup at SS, cluster, lane
     - +31.0, +37.9 ps
     - +23.0, +34.7 ps
     - at least +20 ps
   * - sign-off hold at FF, cluster, lane
     - +7.5, +6.0 ps
     - +8.5, +7.2 ps
     - positive
   * - top's routed standard cells, spares aside
     - 21,934
     - 21,586 (hold 678, repair 6,698)
     - at most 21,934

The five worst setup paths at SS in the cluster's sign-off:

==============  ==================================================================
slack (ps)      path
==============  ==================================================================
+23.0           ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[231]``
+23.6           ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[219]``
+24.2           ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[223]``
+26.7           ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[213]``
+28.1           ``u_lane3`` to ``u_xsearch.error_sign[18]``
==============  ==================================================================

and in the lane: +34.7 ps ``u_align.window[37]`` to
``u_cancel.partial_first[18][11]``, +38.8, +39.6, +41.3 and +41.3 ps, as in
r22. The memory reads rest on the memory's typical-only view, so they are
estimates, and the router's own timing reads them above its 25 ps aim, so
neither the repair nor the threshold step works on them. The ECO gave 63
cells their SLVT twins (the most, 11 LVT BUFx2, 10 LVT BUFx3, 9 RVT BUFx2 and
8 RVT OA332x1) and undid none for hold; ``reports/eco_vt_swaps.txt`` lists
them.

Other figures: flat func setup +2.1 ps at SS and hold +10.2 ps at FF, shift
+220.1 and +7.2 ps, capture with ``scan_en`` 300 ps after the falling edge
+171.1 ps of setup at SS and +100.7 ps of hold at FF, sample captures +122.5
and +63.7 ps at SS. ``clk`` reaches its sinks at 374.5 to 434.0 ps at SS
(spread 59.5 ps), ``ring_clk`` at 393.3 to 475.7 ps (82.3 ps). VDDA reads
0.34%; sign-off's VSS figure is the receive macro's node (11.3 mV at
``u_rx``) and its VDD figure a memory at copy 3 (9.97 mV). The lane drops
0.32% on VDD and 0.37% on VSS. SLVT shares are 10.9% (lane), 18.5% (top) and
12.2% (cluster). Power is 324.88 mW for the cluster and 42.30 mW for the
lane. Scan shift passes on all chains of both levels, with 24 and 121 spare
flops left off the chains, and the four-state check passes. ``make handoff``
wrote 31 files, 185.4 MB, and ``make cell-breakdown`` the counts above (after
commit ``2dbaf4d`` taught it the lanes' reset pin buffers; at ``c74730f`` it
stopped on them as instances of no rule). ``make flat-timing-tables
FLAT_RUN=r26`` wrote the macro interface and port budget tables of the
integration notes. ``make probe-checks`` ran on r26's build: 13 probes failed
as expected and none did not.

The picture is ``runs/r26-cluster-routed.png``.

Run r27: the release bars
-------------------------

Run r27 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` of commit
``83281d4``, the release commit, which records r26's figures in
``runs/signoff.csv`` and changes no layout input, in a copy of r26's build
folder. No layout stage ran again. It took 39 min and ended with rc=0:

::

   SIGNOFF PASS xtc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_cluster: 31 passed; not applicable: antenna, rebuilt, faults

The lock and record checks pass at both levels. The own checks ran again and
passed, but for the two routed-netlist equivalence proofs, whose inputs were
unchanged, so make kept r26's passes and did not run them again; sign-off's
own equivalence check passed at both levels.
