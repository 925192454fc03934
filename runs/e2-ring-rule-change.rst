e2: the ring rule made in the metal of release 1.2
==================================================

Run e2 is the first ``make signoff`` of the metal-only change stage, in a copy
of run r26's build folder as ``build/release-1.2`` (where the base make found
every stage up to date and the checksums equal r26's) and with the flow of
commit ``8df319c``. Both levels were changed, viewed and signed off from there,
8 threads.

Patch
~~~~~

``make changed-cone`` compares the synthesis of release 1.2 with that of the
new RTL. At both levels the same 17 registers of ``u_ring.u_node`` gain
``ring_in_data[7]``: ``taken`` and ``read_hold[15:0]``. In release 1.2's routed
netlists every use of ``take`` comes from one net that carries its inverse,
driven by an OR3. Each patch ORs the accepted bit into that inverse with a
spare NOR2 and inverter, ahead of the sized drivers, so no load moves.

.. list-table::
   :header-rows: 1

   * - Level
     - Cut
     - Accepted bit taken at
     - Spares
     - Nets rerouted
   * - lane
     - ``_05600_``, between OR3 ``_26041_`` and the inverter ``rebuffer1883``
     - ``net106``, after ``hold3481`` and ``input106``
     - ``spare_19_nor``, ``spare_19_inverter_0``
     - ``_05600_``, ``net106``, ``ring_rule_refuse``, ``ring_rule_take``,
       ``spare_19_low_0``
   * - top
     - ``_10145_``, the OR3 ``_20661_``'s input from OA331 ``_20658_``
     - ``net32510``, after the hold buffers, ahead of ``rebuffer24875``
     - ``spare_2_nor``, ``spare_2_inverter_0``
     - ``_10145_``, ``net32510``, ``ring_rule_refuse``, ``ring_rule_take``,
       ``spare_2_low_0``

Two first cuts were dropped before this run, on the design review's cases
(rows 39 and 41). The lane's nearest group, 18, would have left a point 26.3
um from an unused NOR2. The top's inverted ``take`` net and the bit's last
buffered net have wires on M5 and M6, which the change cannot keep, and the
change script now stops on such a net (seen on that patch:
``change: net _10148_ has wires on M5, above M4``).

The router rerouted the five nets of each patch on M2 to M4 with 0
violations. Every other net's DEF entry is the same text as in release 1.2's
final DEF. The change stage took 27 s for the lane and 35 s for the top, at 8
threads, against the full build's 74 min (run r26); the lane's three views
took about 3 min more.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r26)
     - Run e2
   * - Sign-off, lane and cluster
     - SIGNOFF PASS, 28 and 29 checks
     - SIGNOFF PASS, 30 and 31 checks (frozen and goals added)
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - not judged
     - 0, 0, 0, 0; 5 at each level
   * - Frozen layers V4 to Pad
     - not judged
     - 0 changes at both levels
   * - Sign-off setup at SS, cluster / lane
     - +23.0 / +34.7 ps
     - +23.0 / +34.7 ps
   * - Sign-off hold at FF, cluster / lane
     - +8.5 / +7.2 ps
     - +8.5 / +7.2 ps
   * - Worst path through a changed net, lane / top
     - n/a
     - +21.0 / +57.0 ps (``reports/change_paths.txt``)
   * - Flat func setup at SS, hold at FF
     - +2.1 / +10.2 ps
     - +2.1 / +10.2 ps
   * - Edge timing
     - 304 of 304 within 5 ps
     - 304 of 304 within 5 ps
   * - Spares left, lane / top
     - 1.27% / 1.62%
     - 1.26% / 1.61%, reach 22.3 / 22.5 um, NOR2 22.7 / 24.1 um
   * - Power, cluster / lane
     - 324.88 / 42.30 mW
     - 324.88 / 42.30 mW

The worst five setup paths at SS are r26's: the memory reads into
``u_history.aligned`` (+23.0, +23.6, +24.2, +26.7 ps) and lane 3 into
``u_xsearch.error_sign[18]`` (+28.1 ps) in the cluster, and
``u_align.window`` into ``u_cancel.partial_first`` (+34.7 ps) in the lane.
The lane's abstract equals release 1.1's pin for pin (``make
check-abstract``), though the pin blocks of VDD and VSS now come first, since
the change stage reads the layout from its DEF.

Run e2 is a trial. The release run builds release 1.2 again from its commit
into an empty folder.

.. image:: e2-lane-change.png

The lane's change (``make change-pictures``): the cells from the lane's west
edge to group 19, and only the wires of the five rerouted nets, on M2 to M4.

.. image:: e2-cluster-change.png

The top's change in the north strip, around the ring node's OR3 and group 2.

Every project check on the layouts passed in the same run: both floorplan
checks, scan shift and capture on both routed netlists, the four-state check
on the RTL and the netlists, flat timing in func, shift and capture at SS, TT
and FF, edge timing, clock insertion, SLVT share (lane 10.9%, top 18.5%,
cluster 12.2%), the per-bar model, the spares, the lane's abstract, the ring
rule on the RTL and on both routed netlists, the RTL change and the
equivalence of both routed netlists with the new RTL. ``make signoff`` took
48 min, beside a build from RTL at 4 threads.
