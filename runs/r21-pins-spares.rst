Run r21: pins from the plan and spare cells through sign-off
============================================================

Run r21 took the pin plans, the spare cells and the capture check (commits
04f4493 to 7a58b7c) through the whole ``make signoff`` at 8 threads, in a
build folder that held run r18's results, so every layout stage from the
floorplans on ran again. The lane views, the grid and the timing ECO were
still those of release 1.1. ``SIGNOFF_RECORD`` was left empty, so the record
check compared with r18's figures.

Both levels kept release 1.1's pins, order, outline and ports in sign-off's
frozen check, and every spare group survived to the final layout. The lane
gave SIGNOFF PASS (30 checks). The cluster passed 30 checks and failed
``record`` alone, on the top's cell area::

   PASS  frozen       4 of 4 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 173 s
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 3172.5, recorded as 3091.7 (within 61.8)

The 425 spare cells and ties of the top account for that area, which the
release run records anew. Every own check passed but the two equivalence
scripts on the routed netlists, which stopped before the proof on the spare
buffers' and inverters' open outputs. Commit 2f7e778 passes over such cells,
and both proofs then passed on r21's netlists (lane and cluster, the
equivalence check's exit 0). The placed lane's equivalence, which CI runs, passed with the spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r21
   * - cluster setup at SS, hold at FF (ps)
     - +31.0, +7.5
     - +38.0, +7.6
   * - lane setup at SS, hold at FF (ps)
     - +37.9, +6.0
     - +34.7, +7.2
   * - drop from the bumps, VDD and VSS
     - 1.90%, 1.91%
     - 1.48%, 1.61%
   * - top's routed standard cells, spares aside
     - 21,934
     - 22,382 (and 425 spares)
   * - top's hold cells
     - 752
     - 1,344
   * - spares: groups, share, farthest point (lane, top)
     - none
     - 24, 1.27%, 22.3 um; 25, 1.56%, 23.1 um
   * - flat func setup at SS, hold at FF (ps)
     - +10.3, +10.4
     - +17.0, +10.2
   * - flat shift hold at FF (ps)
     - +9.8
     - +4.0
   * - clk insertion at SS (ps), spread
     - 372.3 to 432.3, 60.0
     - 354.2 to 422.3, 68.1

The top's hold cells rose by 592 and took its cell count past r18's. On
global routes, hold repair found 210 ends short of the margin where r18 had
found 46, most of them the ``pcs_data`` ports. The tap that clocks the PCS
registers had been slowed at SS by a weaker driver instead of delay cells,
and at FF it clocked them 58 ps ahead of the reference register on global
routes (290.2 against 348.4 ps), so the ports' zero minimum output delay
called for about 30 ps of padding on each bit. The drop fell without a change
to the grid, because no memory clock buffer stood on a long rail end this
time, which is what run i1 found.

Not run: the release bars, the probes and the hand-off. The picture is
``r21-cluster-routed.png``.
