p1: lane placement with three taps
==================================

``make place-lane check-floorplan equiv-lane`` at commit 88c090e: floorplan at
52.2% utilization in a 60.048 x 146.880 um outline, scan swap, power grid,
timing-driven global placement and stitching of four chains of about 1,160
flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - WNS, TNS at SS
     - +20.3 ps, 0
   * - Hold, ideal clocks
     - +19.8 ps
   * - Utilization after placement
     - 54%
   * - SLVT share
     - 9.5%
   * - Equivalence with the RTL
     - proved

The worst paths run from ``u_lms.term`` into ``u_cancel.partial_first`` at
+20 to +25 ps, then from ``err_sign`` into the LMS count and the search counts at
about +31 ps. The early sign-off of this DEF passed lock, placement, sdc,
constrained and exceptions.

Open: the lane's static IR drop was estimated at 8.2 mV (1.3%) at its worst
point against the lane's 0.5% share, with an activity of 0.1 and feeds at every
M6 pin. The workload's activity has not been applied yet.
