Run r22: release 1.2 candidate
==============================

Run r22 is ``make signoff`` at 8 threads from a clean checkout of commit
``3906d0e`` into an empty build folder: the pin plans, the spare cells, the
capture check and the new capture program, the lane views that keep their
derates, flat timing on the top's reference registers, the grid with its rail
ends fed, and the register clock taps sized at SS and FF together. It took
114 min beside a CI run: 5 min for the lane to GDS, 56 for the cluster's
layout, 34 for the two sign-off runs and 17 for the own checks.

Both levels give SIGNOFF PASS, the lane with 28 checks and the cluster with
29 (lock and record do not apply to a run with ``--record`` outside the
project's folder). Sign-off's frozen check finds release 1.1's pins, their
order, the outline and the ports at both levels, and ``make handoff`` wrote a
cluster abstract and a lane abstract equal to release 1.1's except their
first line, and the same bump map. Every own check passed but two:

::

   FLAT FAIL: setup -28.7 ps in capture_ss
   EDGE FAIL: 2 of 304 groups differ by more than 5 ps; worst u_lane3 rst_n
     setup clk>ring_clk in func_ss -5.3 ps; u_lane3 rst_n setup clk>clk in func_ss -5.3 ps

r22 is therefore no release run. The capture miss is ``scan_en`` into the
rising-edge registers, which the new program gives half a period. The flow
holds ``scan_en`` constant, so its tree is repaired for slew alone, and in
r22 it ran 1.8 ns at SS through a chain of slew buffers along the strip, to
``u_history.aligned[183]``. Against the 500 ps budget after the falling edge
that misses by 28.7 ps, where r18's tree had left +158.5 ps (run r20). The
edge miss is the view reading the reset into lane 3 5.3 ps more pessimistic
than flat timing, 0.3 ps past the bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.1)
     - r22
     - Target of release 1.2
   * - pins that differ from release 1.1's abstracts
     - 209 moved since 1.0
     - 0 (frozen check, abstracts equal)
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
     - 302 of 304 groups within 5 ps, worst 5.3 ps
     - within 5 ps
   * - sign-off setup at SS, cluster, lane
     - +31.0, +37.9 ps
     - +19.1, +34.7 ps
     - at least +20 ps
   * - sign-off hold at FF, cluster, lane
     - +7.5, +6.0 ps
     - +8.5, +7.2 ps
     - positive
   * - top's routed standard cells, spares aside
     - 21,934
     - 21,582 (hold 678, repair 6,694)
     - at most 21,934

The five worst setup paths at SS in the cluster's sign-off, all from the
strip into the lanes but the fifth:

==============  ==================================================================
slack (ps)      path
==============  ==================================================================
+19.1           ``u_history.aligned[13]`` to ``u_lane2``
+19.6           ``u_history.aligned[47]`` to ``u_lane0``
+22.0           ``u_history.aligned[39]`` to ``u_lane0``
+22.0           ``u_ring.crossbar_select[6]`` to ``u_lane1``
+22.9           ``u_ring.u_node.hold_data[9]`` to ``u_history.g_copy[4].primed``
==============  ==================================================================

and in the lane: +34.7 ps ``u_align.window[37]`` to
``u_cancel.partial_first[18][11]``, +38.8, +39.6, +41.3 and +41.3 ps, the same
paths as in r21. The views now carry the lane's derates in their input checks,
which costs the paths into the lanes 8 to 16 ps against release 1.1's views,
and the lanes' clk pins stood 15 ps behind the strip's taps.

Other figures: flat func setup +2.1 ps at SS and hold +10.2 ps at FF, shift
+219.0 and +7.2 ps, sample captures +122.5 and +65.0 ps. ``clk`` reaches its
sinks at 374.4 to 432.8 ps at SS (spread 58.3 ps), ``ring_clk`` at 393.3 to
475.7 ps (82.3 ps), and the sample capture registers at 394.4 ps. VDDA reads
0.34%, and ``make vdda-bars`` 1.74% on VDDA and 1.67% on VSS. SLVT shares are
10.9% (lane), 18.2% (top) and 12.2% (cluster). Power is 324.88 mW (r18:
324.29), the spare flops adding clock power. Scan shift and capture pass on
all chains of both levels, with 24 and 121 spare flops left off the chains,
the four-state check passes, and both routed netlists are equivalent to their
RTL. ``make handoff`` wrote 31 files, 185.4 MB. ``make cell-breakdown`` gave
the counts above. ``make probe-checks`` then ran on r22's build: 13 probes
failed as expected and none did not, among them ``scan-capture-lane-final``
(release 1.1's capture program on the routed lane names
``u_input.capture_data[48]`` in chain 0) and ``check-spares``. The lane
floorplan probe first stopped on the pins, which the pin plan places fixed
where the probe looked for placed ones; commit ``08f6dcc`` mends the probe,
and it and the six probes after it ran again.

The hold cells came back to r18's level with the taps sized at SS and FF
together: 678 in the top against 1,344 in r21 and 752 in r18. Sign-off's drop
on VSS is the receive macro's node (11.3 mV at u_rx), which the grid change
does not reach, and on VDD a memory at copy 3.

Not run: the release bars, since two own checks failed. The picture is
``r22-cluster-routed.png``.
