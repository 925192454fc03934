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

Flat timing across the levels (``make flat-timing``: the cluster's final
netlist, each lane's netlist under its instance with ``read_spef -path``)
fails:

::

   scene       setup_wns    setup_tns   hold_wns     hold_tns  capture_setup   capture_hold
   func_ss        -286.8     -51601.0       32.8          0.0         -286.8          562.9
   func_ff        -166.7     -28524.0       11.9          0.0         -166.7          537.2
   shift_ss        250.1          0.0       32.8          0.0           none           none
   shift_ff        356.0          0.0       11.9          0.0           none           none
   FLAT FAIL: negative slack or no sample capture path in 2 scenes (ps)

The worst path shown runs from the top's ring node (``hold_data``, ring_clk)
through a chain of repair buffers to a copy's ``primed`` register (clk), a
crossing bounded by ``set_max_delay``; the sample-capture column reads the
same worst figure. The cause has not been read out yet. The router's own
report, with the lanes as views, shows no such path, so the flat script's
constraints or the views' arcs differ from the run that built the layout.
This is the first thing to settle in the next run. The cluster's whole
sign-off was started on this layout and had not finished when this record was
written.
