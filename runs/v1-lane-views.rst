Run v1: lane views that agree with flat timing
==============================================

The top's own timing (the flow's ECO and sign-off at the cluster) reads the
lanes as their timing views, and flat timing reads both routed netlists. On
run r18's layouts the two read the lanes' scan inputs about 34 ps apart at SS,
and the ECO repaired those inputs against a 160 ps budget to cover it. This
run found the causes, fixed the views and the reference of flat timing's port
budgets, and added ``make edge-timing``, which sets the two side by side on
every path across a lane's edge. Everything ran in a copy of r18's build
folder. No layout stage was rebuilt, and the cluster was not rebuilt on the new
views.

Causes
------

The driving cells were not the cause. Views written from the lane's constraints
without ``set_driving_cell`` on the data inputs, and without ``set_load`` on
the outputs, came out byte for byte equal to release 1.1's, so the model
counts neither. The constraints keep both, which sign-off at the lane needs.

The derates were. The view session took the lane's 5% derates off, since the
cluster derates every cell. But the model writes the arcs to the outputs and
the clock tree paths plain and puts the derates into the checks at the inputs
alone, and the cluster's derates reach cell delays and wires, not a macro's
checks. A view written with the derates in place differs from 1.1's in its
setup, hold, period and pulse width groups only, and the inputs then agree
with flat timing within 0.5 ps. Without them every input read 8 to 16 ps
better than flat, and the ring inputs, whose paths inside the lane are long,
up to 43 ps.

The resets were the largest. The cluster bounds ``ring_rst_n``, and ``rst_n``
into the ``ring_clk`` domain, by one ``clk`` period with
``-ignore_clock_latency``. A check at a lane input counts from the lane's clock
pin, so the bound lost the lane's own insertion and the top read these paths
up to 205 ps better than flat. The view session now writes the model a second
time with no latency at those three synchronizer first stages, and
``flow/lane_view_resets.py`` takes the checks of ``rst_n`` and ``ring_rst_n``
from it. It fails if any other group than those checks and the clock tree
paths differs between the two models, and keeps the tree paths as written.

The port budgets' reference was the third. The constraints count a port budget
from the register nearest the mean clock arrival. With the lanes as blocks
that mean covers the top's registers alone, and flat it covers the lanes'
registers too, which put the ``clk`` mean 23.1 ps later at SS (497.1 against
473.9 ps) and the reference register in lane 0. The scan inputs therefore
launched 23 ps later in flat timing, and the lanes' scan and ring outputs were
held to other registers with other reconvergence credit (lane 3's
``ring_out_data`` 96.2 ps apart). Flat timing now takes the reference
registers that a load with the lanes' views picks
(``scripts/flat_references.tcl``), the same that an ECO session on the routed
database picks (``u_ring.u_node.status_hold[151]`` for ``clk`` and
``u_ring.u_node.read_hold[11]`` for ``ring_clk``).

Results
-------

The views were written by ``make -o build/xtc_lane/final.def
build/xtc_lane/views/xtc_lane.lef`` from r18's routed lane, and 1.1's views
were kept in ``build/views-r18``. ``make edge-timing`` then ran on r18's
layouts with each (``EDGE_VIEWS=build/views-r18`` for the old ones), at three
threads. The first column is the state of release 1.1, each load on its own
reference register, from ``scripts/edge_timing.tcl`` run without
``FLAT_REFERENCES`` and ``scripts/edge_compare.py``. A difference is the
views' slack less the flat slack, the largest of any lane, SS and FF, setup
and hold, and clock pair.

.. list-table:: Largest difference on r18's layouts (ps)
   :header-rows: 1

   * - Lane ports
     - 1.1, own references
     - 1.1 views
     - New views
   * - ``scan_in``
     - +34.5
     - +12.7
     - -0.1
   * - ``scan_out``
     - -48.2
     - -0.3
     - -0.3
   * - ``agg_data``, ``agg_valid``
     - +16.1
     - +16.1
     - +0.1
   * - ``rx_data``, ``rx_valid``
     - +13.4
     - +13.4
     - +0.1
   * - ``ring_in_data``, ``ring_in_valid``
     - +42.7
     - +42.7
     - -0.3
   * - ``ring_out_data``, ``ring_out_valid``
     - -96.2
     - +42.7
     - -0.3
   * - ``rst_n``
     - +198.1
     - +198.1
     - -1.2
   * - ``ring_rst_n``
     - +204.6
     - +204.6
     - 0.0
   * - ``dec_data``, ``dec_valid``, ``err_sign``
     - -1.0
     - -1.0
     - -1.0

The check's last lines::

   EDGE FAIL: 176 of 304 groups differ by more than 5 ps; worst u_lane0 ring_rst_n setup ring_clk>clk in func_ss +204.6 ps; ...
   EDGE PASS: 304 groups within 5 ps

With the new views the worst scan input reads +60.4 ps at SS in both loads
(``u_lane2``), where 1.1's views read +72.2 ps and flat timing +38.5 ps. The
top's own chain heads read +142.5 ps in both, where flat timing read
+120.6 ps. The ECO's 160 ps target for the scan inputs is therefore dropped.

``make -o build/xtc_cluster/final.def -o build/xtc_lane/final.def -o
build/xtc_lane/views/xtc_lane.lef flat-timing`` with the new references,
against r18's own run:

.. list-table::
   :header-rows: 1

   * - Mode, at SS
     - r18
     - v1
   * - func setup, hold (FF)
     - +10.3, +10.4
     - +10.3, +10.4
   * - shift setup, hold (FF)
     - +202.2, +9.8
     - +216.7, +9.8
   * - capture ``scan_en`` setup, hold
     - +826.1, +133.1
     - +840.6, +112.9

All three modes pass. The worst func setup path at SS, before and after, runs
from ``u_ring.crossbar_select[3]`` into ``u_lane0``'s ``agg_data``, not from a
scan input.

Not checked
-----------

- The cluster was not rebuilt on the new views, so no ECO or sign-off has run
  on them, and the layouts of release 1.1 rest on 1.1's views and the 160 ps
  target.
- Sign-off times each corner in a session of its own and picks another
  reference register at each. A sign-off run of the cluster on these views
  was stopped after its timing check, so it gave no verdict. Its reports name
  ``u_history.g_copy[*]`` registers for ``clk`` and ``u_ring.u_node.status_copy[*]``
  registers for ``ring_clk``, each nearest the top's mean at its corner, and
  its worst func slack equals r18's (setup +37.5 ps at SS, hold +7.5 ps at
  FF, both on paths inside the top). Its slack on the paths across the lanes'
  edges was not set against the edge tables.
- ``make edge-timing`` covers func. Shift reads the lanes through the same
  func views and was not compared.
- ``make flat-timing-tables FLAT_RUN=r18`` was run again with the new
  references, and its port budget table replaces r18's in the integration
  notes. The scan and ring ports' rows moved by up to 94 ps, and the macro
  interface table did not change. The hand-off's ``timing/`` reports were not
  made again.
- TT was not compared.
