f1: both levels from release 1.3's RTL through every stage
==========================================================

Run f1 is ``make signoff-from-rtl`` of commit ``8df319c``: both levels built
from the new RTL through synthesis, floorplan, placement, the trees, routing,
the timing ECO and finish, with release 1.1's pins from the committed pin
plans, in ``build/from-rtl``, and judged by configurations that
``scripts/from_rtl_config.py`` writes from the release's, with release 1.1's
frozen table and without the change's goals. The layout stages ran at 4
threads beside run e2 (52 min), the sign-off and the own checks at their
defaults beside run r28 (46 min).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run f1
     - Release 1.3 (metal-only change of r26)
   * - Lane sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS
   * - Cluster sign-off
     - SIGNOFF FAIL on ``record`` alone, 30 other checks pass
     - SIGNOFF PASS
   * - Sign-off setup at SS, cluster / lane
     - +30.5 / +28.5 ps
     - +23.0 / +34.7 ps
   * - Sign-off hold at FF, cluster / lane
     - +8.7 / +8.1 ps
     - +8.5 / +7.2 ps
   * - Flat func setup at SS, hold at FF
     - +20.0 / +10.6 ps
     - +2.1 / +10.2 ps
   * - Top's placed cells, spares included
     - 22,118
     - 22,011
   * - SLVT share, lane / top
     - 12.1% / 21.1%
     - 10.9% / 18.5%
   * - Power, cluster
     - 325.24 mW
     - 324.88 mW
   * - Frozen pins, pin order, outline and ports against release 1.1
     - pass at both levels
     - pass (through release 1.2)

Every project check on the layouts passed: both floorplan checks, scan shift
and capture, the four-state check, flat timing in func, shift and capture at
SS, TT and FF, edge timing (304 groups within 5 ps), clock insertion, SLVT
share, the per-bar model, the spares, the lane's abstract, the ring rule on
the RTL and both routed netlists, the RTL change and both routed-netlist
equivalences.

The cluster's ``record`` check compares the run's main figures with the
release's in ``runs/signoff.csv``, and a new layout differs by more than 2%
in two of them::

  fail excepted_endpoints: 1438, recorded as 1440 (within 0.02)
  fail wire_length_um: 3.0219e+05, recorded as 2.882e+05 (within 5.76e+03)

The build from RTL is not the released layout, and its figures are not
recorded, so the check fails by design of the comparison rather than of the
layout. It stays listed: the next build on all layers records its own figures
(``--record``) when it becomes a release. Synthesis of the new RTL gave 23,488
lane cells against release 1.2's 23,573, which moved the whole placement, so
the worst paths differ from release 1.2's: the crossbar selects into the
lanes lead in the cluster (+30.5 ps) and the falling-edge sample paths, the
thinnest in release 1.2, have +20.0 ps in flat func timing.
