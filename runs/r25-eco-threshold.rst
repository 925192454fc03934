Run r25: the lanes' reset pins and the threshold voltage of the near misses
===========================================================================

Run r25 repeated the cluster's timing ECO, its finish stage and the GDS merge
on a copy of run r22's build, at 8 threads, with two additions to
``flow/xtc_cluster.eco.tcl`` (commit ``c74730f``). The lane and the cluster's
stages up to routing are r22's. This is the third attempt at the cluster's
setup target, after r23 (a later lane clock) and r24 (a higher price of slack
in the repair).

The causes, read on r22's layouts:

- Setup. The router's own timing read r22's worst func paths at SS 12 to
  13 ps worse than sign-off did: ``u_history.aligned[13]`` into ``u_lane2``
  +5.9 ps against +19.1 ps, ``u_ring.u_node.hold_data[9]`` into
  ``u_history.g_copy[4].primed`` +10.8 against +22.9 ps. The repair on
  extracted wires stopped on them because a further step gained less than its
  price in area (the ECO log), and r24 showed that a higher price does not
  move it. Each of these paths holds one to eight RVT or LVT cells; the top's
  SLVT share was 18.2% against the 32% limit.
- Edge timing. The ``rst_n`` tree drove the four lanes' pins from one chain of
  buffers, with the pins as loads along it. With the views, each such pin
  carries the lane's whole internal wire as lumped capacitance; flat timing
  sees the wire's resistance as well, so every stage that drives a lane's pin
  read slower with the views. The gaps added up along the chain: lane 0
  1.4 ps, lane 1 1.6 ps, lane 2 2.2 ps, lane 3 (the chain's end) 5.3 ps, of
  which 4.3 ps came from the stages ahead of the last buffer (path reports of
  ``u_rst_sync_lanes.stage2`` into ``u_lane3``, views and flat, at SS).

The fixes:

- Each lane's ``rst_n`` gets a buffer of its own (BUFx8, SLVT) at the pin,
  placed and routed with the ECO's clock changes, so that the chain drives only
  the top's cells.
- After the last repair and the shared ties, the RVT and LVT cells of every
  func path at SS under 15 ps take their SLVT twins, which have the same
  footprint and pins, so no wire changes. Registers, clock gates, ties, spares
  and cells kept from optimization keep their flavour; a swap is undone where a
  hold path through the cell drops under the hold margin. The cells are
  listed in ``reports/eco_vt_swaps.txt``.

Results:

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r25
   * - sign-off setup at SS, hold at FF (cluster, ``signoff run --only slack,electrical``)
     - +19.1, +8.5 ps
     - +23.0, +8.5 ps
   * - worst sign-off setup path
     - ``u_history.aligned[13]`` to ``u_lane2``
     - ``u_history.g_copy[4].u_ram.u_ram`` to ``u_history.aligned[231]``
   * - edge timing, worst group (``make edge-timing``)
     - 5.3 ps, lane 3 ``rst_n`` (2 of 304 over 5 ps)
     - 3.1 ps, lane 3 ``rst_n`` (304 of 304 within 5 ps)
   * - cells to SLVT, undone for hold
     - none
     - 63, 0
   * - SLVT share of the top (``make slvt-share-final``)
     - 18.2%
     - 18.5%
   * - flat func setup at SS, hold at FF
     - +2.1, +10.2 ps
     - +2.1, +10.2 ps
   * - flat shift setup at SS, hold at FF
     - +219.0, +7.2 ps
     - +220.1, +7.2 ps
   * - flat capture, ``scan_en`` setup at SS, hold at FF
     - -28.7 ps (500 ps budget)
     - +171.1, +100.7 ps (300 ps budget)

Electrical checks pass. The worst flat func path is still the falling-edge
sample registers' half-cycle path into ``u_xsearch.u_core.group_quotient``,
whose cells were SLVT already. The strip's paths into the lanes are no longer
among the five worst paths of clk that sign-off reports at SS, and the worst
of the ring's paths into the primed flags moved from +22.9 to +39.9 ps. The memory reads into
``u_history.aligned`` now lead, unchanged from r22 at +23.0 ps, because the
router's timing reads them above its 25 ps aim.

The changes are kept (``c74730f``). Not run on r25: the rest of sign-off, the
lane, the equivalence, scan and four-state checks, the insertion check and the
probes. Run r26, the release run, builds this commit from a clean checkout.
