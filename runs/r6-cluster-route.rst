Run r6: denser M5 grid, global route fails in the strip
=======================================================

``make signoff`` from a clean checkout of commit ``aad4b99`` into an empty
build folder, stopped by the cluster's route stage. The commit carried three
fixes for run r5's misses: the func constraints' reset input delays from the
ideal edges, M5 straps every 2.7 um in place of 5.4 um for the VSS drop, and
the timing ECO's delay cells at the capture leaves of the falling-edge
half-cycle paths.

The lane was rebuilt unchanged: its ``final.def`` is the same file as r5's
(same sha256). The cluster's synthesis, floorplan, placement and tree stages
ran. After the tree stage the top read -29.2 ps of setup at SS on global
routes (r5: -60.1 ps) and -5.5 ps of hold in shift at FF, which the route
stage repairs.

Global routing then failed::

   [WARNING GRT-1285] 1633 nets must cross the edge of the area from (193.8, 206.9)
     to (210.3, 244.0) um, but at these settings the router counts 1562 tracks across it
   [ERROR GRT-0232] Routing congestion too high.

   Layer   Resource   Demand   Usage   Overflow
   M2        547030    72054  13.17%        287
   M4        479110    99944  20.86%        344
   M6        728203   150869  20.72%       1132
   Total    4161110   589856  14.18%       1812

The area is the channel between the history's memory copies 5 and 6 in the
strip, the same channel where r5 read its VSS drop, and r5's global route was
already near its limit there (up to 180% demand near x = 177 um, routed after
the rerouting passes). Twice the M5 straps bring twice the stacked vias from M2
to M5 and twice the M5-M6 vias, whose landings take M2, M4 and M6 tracks, and
that tipped the strip over.

Fix
---

The grid keeps its r5 density, and the straps' phase moves instead. At 5.4 um
a 12 um channel holds one or two straps of each net depending on the offset.
The grid was rebuilt on r5's placement for six offsets and the drop read with
the sign-off command's own analysis and the bump sources:

.. list-table::
   :header-rows: 1

   * - M5 grid
     - VSS
     - VDD
   * - 5.4 um, offset 0.3 um (r5)
     - 2.41%
     - 1.43%
   * - 5.4 um, offset 0.9 um
     - 1.87%
     - 1.45%
   * - 5.4 um, offset 1.65 um
     - 1.85%
     - 1.56%
   * - 5.4 um, offset 2.3 um
     - 1.77%
     - 1.71%
   * - 5.4 um, offset 3.0 um
     - 1.81%
     - 1.93%
   * - 5.4 um, offset 4.4 um
     - 2.38%
     - 2.45%
   * - 2.7 um, offset 0.3 um
     - 1.77%
     - 1.42%
   * - 4.32 um, offset 0.3 um
     - 1.78%
     - 2.01%
   * - 3.6 um, offset 0.3 um
     - 1.82%
     - 1.73%

Offsets from 1.65 to 3.0 um pass both nets, and 2.3 um stands in the middle
(VSS's 1.77% is then at the receive macro, whose figure is an estimate). The
memories keep their own M5 offset of 0.3 um. These figures rest on r5's
placement, not on the next run's.

Not run on r6: everything after the route stage.
