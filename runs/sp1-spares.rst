Run sp1: spare cells on r18's floorplans
========================================

The spare cell stage (commits ``f101f84`` to ``1d4f32f``) was tried on copies
of run r18's build, at four threads. For the lane, ``make place-lane`` and
``make cts-lane LAYOUT_THREADS=4`` ran the floorplan again from r18's
synthesized netlist (about 2 s, since the settings had changed), then the
placement (14 s) and the clock tree stage (1 min 39 s). For the top, the
placement script ran alone on r18's own ``floorplan.odb`` and the r18 lane
views (33 s). The cluster's clock tree, routing, the ECO and the finish
stages were not run, so no final DEF or ``reports/spares.txt`` of a finished
run exists yet, and ``make check-spares`` ran on the placed DEFs and on a DEF
written from the lane's ``cts.odb``.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Groups
     - Spare cells and ties
     - Share
     - Farthest point
   * - lane, placed
     - 3 x 8 cells of 20.7 x 19.4 um
     - 24
     - 336 and 72
     - 1.29% of 26,034
     - 22.3 um
   * - lane, tree stage
     - the same
     - 24
     - 336 and 72
     - 1.27% of 26,508
     - 22.3 um
   * - top, placed
     - 14 x 2 cells of 20.6 x 17.0 um
     - 25
     - 350 and 75
     - 1.81% of 19,301
     - 21.3 um

The top's share is taken against its placed cells. The clock tree and the
ECO add about 2,600 more (21,934 in r18's final top), which would leave about
1.6%.

Every spare cell was still there after repair, detailed placement and the
clock tree stage, with the same cell. Repair left the 72 tie cells alone
(``RSZ-9918 72 constant output(s), such as spare_0_tie_0/L ... were left
so``), and all 384 held cells and 72 tie nets were still dont_touch in
``cts.odb``. Detailed placement in the tree stage moved 64 of the lane's
spares by up to 2.1 um. The 24 spare flops were sinks of the lane's ``clk``
tree (4,753 sinks against r18's 4,729), each driven by a leaf buffer, and the
scan checks counted 5,071 flops on the chains as before.

.. list-table:: Lane beside run r18
   :header-rows: 1

   * - Figure
     - r18
     - sp1
   * - placed setup WNS at SS (ps)
     - +24.5
     - +19.3
   * - tree stage setup WNS, func SS (ps)
     - +25.1
     - +27.2
   * - tree stage hold WNS, func FF (ps)
     - +10.0
     - +10.4
   * - ``clk`` mean insertion, func SS (ps)
     - 207.7
     - 216.2
   * - ``clk`` spread, func SS (ps)
     - 13.5
     - 14.6
   * - tree buffers created by the tree builder
     - 232
     - 316

The top's placed setup WNS went from +61.6 to +57.3 ps, and the strip's
utilization from 43.7% to 44.7%.

The tree builder made 84 more buffers in the lane. To separate the spare
flops from the changed placement, the lane's placement and tree stage ran
once more in a scratch copy with the flop taken out of the groups: the
builder then made 253 buffers. The 24 spare flops, each alone in its group
and away from the registers, cost about 63 tree buffers, and the other spares
about 21 through the placement. A first scratch run tied the flop's clock pin
low instead, and the placement stage stopped there, because its constraint
check found the flop unclocked. The lane's own insertion rose by 8.5 ps, which the top's
tree takes from the lane's timing views, so the cluster's tree must be built
again on the new views once the lane is routed.
