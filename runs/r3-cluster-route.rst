r3: the cluster's first clock tree and route
============================================

The cluster was taken from placement through its clock tree, routing on M2 to
M7 and fill, on the routed lane's views (run r1), with the placement-stage
insertion estimate removed before the tree. These stages are work in progress:
their scripts are committed with this record, and their Makefile rules are
the ``*-cluster`` targets.

.. list-table:: Insertion from ``u_rx/clk_out`` at SS after routing (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - Min
     - Mean
     - Max
   * - top registers
     - 2,576
     - 378.8
     - 389.2
     - 401.5
   * - top memories
     - 22
     - 382.3
     - 387.4
     - 395.5
   * - lane clock pins, with the lanes' own insertion from their views
     - 8
     - 377.3
     - 392.7
     - 405.2
   * - ring clock, all
     - 367
     - 383.6
     - 393.4
     - 422.2

Every clk sink lies within 377 to 405 ps, inside the 355 to 452 ps window, with
27.9 ps of spread. The router's own timing after routing (the top alone, lanes
by their views):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +2.2
     - +44.9
   * - func FF
     - +79.7
     - +12.7
   * - shift SS
     - +48.6
     - +43.9
   * - shift FF
     - +302.8
     - +10.5

The detailed route ended with no router marker. Repair after global routing
warned of 2,318 tracks of overflow on gcell edges that its incremental
reroute could not remove; the detailed router cleared them.

Flat timing across the levels (``make flat-timing``, one sta session a mode:
the cluster's final netlist and each lane's netlist under its instance with
``read_spef -path``) fails on hold and, by a little, on setup:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Sample capture setup / hold (ps)
   * - func SS
     - -41.2
     - -41.2
     - +89.1 / +101.3
   * - func FF
     - +83.9
     - -32.4
     - +83.9 / +243.8
   * - shift SS
     - -83.6
     - -96.9
     -
   * - shift FF
     -
     - -79.5
     -

The project's insertion script on the final layouts passes: every clk pin,
inside the lanes too, lies 376.3 to 403.5 ps from ``u_rx/clk_out`` at SS
(27.3 ps of spread), ring_clk 381.3 to 422.4 ps from its port.

The whole sign-off of the cluster (57 minutes) ended SIGNOFF FAIL with 25 checks
passing, drc, lvs, routing, clocks, levels, gatesim, mutants, bench and equiv
among them. It failed:

- slack: setup -14 ps at func SS on 3 endpoints into ``u_lane0/agg_data``;
  hold -17 ps (SS), -20 ps (TT) and -26 ps (FF, 2,703 endpoints, scan hops).
  Sign-off reports no clock reconvergence pessimism credit on paths that share
  about 290 ps of tree, while the flow's own repair took it (43 ps on one
  path), so hold was repaired against a credit that sign-off never gives. The
  next run repairs hold without it and adds TT to the repair scenes.
- ir: VDD 3.64%, VSS 5.93%, VDDA 6.53% against 2%, with VSS and VDDA worst at
  the macro: the bump map and straps over the macro need rework.
- electrical: the ring_clk port has no buffer.
- crossings: 4,494 crossings have no entry in the cluster's configuration yet.
- record: no cluster row in ``signoff.csv``.

Not run on the final cluster netlist: the equivalence check and the shift
simulation.
