Run r23: a later lane clock and the 300 ps capture program
==========================================================

Run r23 started from run r22's build folder with two changes of commit
``3906d0e``: the capture constraints give ``scan_en`` 300 ps after the falling
edge instead of 500 ps, and the cluster's settings put the lanes' clk pins
23 ps behind the strip's taps instead of 15 ps (``lane_clock_delay``), to give
the strip's paths into the lanes back what the lane views' derates take. The
cluster was laid out again from its floorplan at 8 threads (22 min), and then
only ``signoff run --only slack,electrical`` of the cluster and ``make
flat-timing`` ran on it. The lane is r22's.

The capture program holds: flat timing in capture passes with ``scan_en`` at
+222.2 ps of setup at SS and +97.3 ps of hold at FF, against -28.7 ps on
r22's layout with 500 ps. The flat timing in shift passes too.

The later lane clock does not. The paths into the lanes gained, but the tree
built around the new target moved the memory reads and the half-cycle sample
paths:

::

   sign-off, func SS    +18.4 ps  u_history.g_copy[4].u_ram.u_ram to u_history.aligned[220]
                        +20.7 ps  u_ring.crossbar_select[7] to u_lane1
   flat timing, func    FLAT FAIL: setup -15.2 ps in func_ss
                        (sample_valid[2] to u_xsearch.u_core.group_quotient[0])

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - sign-off setup at SS, hold at FF (cluster)
     - +19.1, +8.5 ps
     - +18.4, +7.1 ps
   * - flat func setup at SS
     - +2.1 ps
     - -15.2 ps
   * - flat capture, ``scan_en`` setup at SS
     - -28.7 ps (500 ps)
     - +222.2 ps (300 ps)

The capture change is kept (commit ``3c77f33``) and the lane clock change is
not. Not run on r23: the rest of sign-off, the lane, the edge timing, the
other own checks and the probes.

Run r24: a higher price of slack in the timing ECO
--------------------------------------------------

Run r24 repeated only the timing ECO and the finish stage on a copy of r22's
build, with the ECO's repair allowed to spend more area for slack: through a hook, the router
valued 1% of the period at 7.2% of area instead of 2.7%. The ECO's
repair stopped at the same place, +1.7 ps in the flow's own reading on the
sample paths into ``u_xsearch.u_core.group_quotient``, and the final layout
kept r22's 22,007 cells. Sign-off's slack check read the same +19.1 ps at SS
(``u_history.aligned[13]`` to ``u_lane2``) and +8.5 ps of hold at FF. The
change was not kept. Nothing else ran on r24.
