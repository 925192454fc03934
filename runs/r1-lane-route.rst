r1: lane from the clock tree to GDS
===================================

The four-tap lane (five memories, 64.368 x 157.680 um) was taken from its
placement through the clock trees, routing on M2 to M6, fill, the GDS and its
views for the cluster (``make cts-lane route-lane final-lane gds-lane
views-lane``, commit f265447), and then through the whole sign-off of the lane.

.. image:: r1-lane-routed.png
   :width: 160

Clock tree
----------

The stock tree from the clk pin reached every sink in 231 to 240 ps at SS, six
levels of RVT buffers deep. That insertion comes on top of the cluster's own
trunk, so we replaced it with a trunk of our own. A buffer at the pin drives
an H-tree from the middle of the core down to eight taps, one for each region
of about 31 x 39 um, and the router builds only the leaf trees below the taps.

The first try left the three clock gates with one tree each across the whole
lane. The search gate's 793 registers sat behind a tree four levels deep, and
the sinks spread from 176 to 312 ps. Each region now gets its own copy of a
gate, with at most 200 registers behind it, and the taps' trees are built
around the gates' trees. The taps still differed by a level, from 179 to
208 ps, so each earlier tap is slowed by its own size, or by a delay cell in
front of it, until it lies within 3 ps of the latest. The ring clock's tree is
brought to the register clock's mean the same way, because both clock ports
carry scan_clk in shift.

.. list-table:: Insertion at SS, middle of early and late arrival
   :header-rows: 1

   * - Tree
     - Sinks (ps)
     - Spread (ps)
     - ring_clk (ps)
   * - stock, RVT
     - 231 to 240
     - 9
     - 125
   * - own trunk, one gate each
     - 176 to 312
     - 137
     - 85
   * - own trunk, gates by region, balanced (routed)
     - 203 to 220
     - 17
     - 204

The falling-edge sample registers see the falling edge 8 ps after the rising
edge reaches the rest, because the buffers pass the two edges at different
speeds. Their own spread is 3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS func SS
     - Hold WNS func FF
     - Hold WNS shift FF
     - Cells
   * - placement
     - +24.5 ps
     - ideal clocks
     - ideal clocks
     - 26,019
   * - clock tree
     - +23.7 ps
     - +10.2 ps
     - +10.2 ps
     - 26,815
   * - routed
     - +29.1 ps
     - +12.2 ps
     - +12.2 ps
     - 27,597

Cells leave out taps and fillers. TNS is 0 in every scene. Global routing
left six gcell edges one track over the adjusted capacity, all within the
physical one, and the detailed route ended with no marker. The trees and
repairs added 251 clock cells, nine gate copies and 1,278 hold buffers, 440
of them on scan paths. The stages took 106, 45 and 16 s, the GDS 20 s and the
three views 45 s.

The sign-off of this layout passed placement, grid, lvs, drc (no marker
outside the stock rules), routing, macros, parasitics, electrical, slack,
corners, clocks, sdc, constrained, exceptions, equiv, rtl, power and ir::

   figures: setup_slack_ns=0.033832 hold_slack_ns=0.012026 clock_latency_ns=0.211
   clock_skew_ns=0.0236 port_skew_ns=0.0161 clock_slew_ps=24.16 ir_drop_pct=0.340
   power_mw=42.2

It failed crossings, which had no entries yet (with the entries of commit
f0df011 the check passes), gatesim and mutants, where the
resets test fails from random starts on the synthesized netlist and on the
RTL as the mutant check reads it (SEARCH_STATUS reads 1 where 2 is expected at
16,859 ns; the check was new in the bench's working copy and is not in the
commit of this run), goals,
because the lane's bench prints no lane_symbols_per_cycle, and record. None of
these rests on the layout. The shift simulation through every chain of the
final netlist passed, and the SLVT share is 10.2%.

Not checked: flat timing of the lane inside the cluster, which needs the
cluster's routed netlist.
