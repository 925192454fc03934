Release 1.0
===========

Release 1.0 hands the cluster ``xtc_cluster`` to chip integration: the
receive macro's views, four placements of the hardened lane ``xtc_lane`` and
the top, signed off at both levels. It is commit ``661ca3b``.

Runs behind it
--------------

The layouts come from run r12, ``make signoff`` from a clean checkout of
commit ``fc2cbe9`` into an empty build folder, 2 h 31 min on 8 cores. Both
levels give SIGNOFF PASS (lane 27 checks, cluster 28) and every project check
on the layouts passes. Commit ``9b60623`` changes no file that a layout stage
reads. It adds the cluster bench's snapshot bursts (run m1), the probes of the
own checks (run p5), the release option of ``make signoff`` and r12's recorded
figures. Run r13 is the ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=``
of commit ``9b60623`` in r12's build folder. Every layout stage found its
inputs unchanged and was not run again, so r13 judged r12's layouts with the
release bars and the release commit's benches, and ran the project's checks
again. ``make handoff``, ``make flat-timing-tables FLAT_RUN=r12`` and ``make
cell-breakdown`` then ran in the same folder. Commit ``661ca3b`` adds a
``tool:`` row to ``signoff/pending`` (see Open items), and run r14 ran the
sign-off command with the release bars on both levels again at that commit, in
the same folder. The records are
``runs/r12-release.rst`` and ``runs/signoff.csv``.

Contents
--------

``make handoff`` builds every delivered view from the layouts into
``build/handoff/``, and ``MANIFEST`` lists them with their sizes and sha256.
The integration notes (:doc:`integration`) describe each file and how to use
it. In short:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``gds/xtc_cluster.gds``, both levels merged
   * - Netlist
     - ``netlist/xtc_cluster.v``, the routed top with the routed lane module
   * - Abstract and bump map
     - ``lef/xtc_cluster.lef``, ``lef/xtc_cluster.bumps.csv``
   * - Timing views
     - ``lib/xtc_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Parasitics
     - ``spef/xtc_cluster.spef``, ``spef/xtc_lane.spef``
   * - Constraints
     - ``sdc/xtc_cluster.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
   * - Receive macro
     - ``rx_macro/``, its LEF, Liberty at SS, TT and FF and model
   * - Flat timing
     - ``timing/``, the reports of func, shift and capture

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Sign-off, lane and cluster
     - SIGNOFF PASS at both levels
     - r12
   * - Release bars, lane and cluster
     - SIGNOFF PASS at both levels (lane 29 checks, cluster 30)
     - r13, r14
   * - Cluster setup and hold in sign-off
     - +0.8 ps at SS, +13.3 ps at FF
     - r12
   * - Flat timing, func
     - setup +4.0 ps at SS, hold +12.2 ps at FF
     - r12
   * - Flat timing, shift and capture
     - setup +177.1 ps at SS, hold +6.2 ps at FF
     - r12
   * - Sample captures behind the receive macro (estimates)
     - setup +14.4 ps, hold +71.3 ps, at SS
     - r12
   * - Insertion of ``clk`` at SS (estimate)
     - 385.9 to 447.8 ps, spread 61.9 ps
     - r12
   * - Insertion of ``ring_clk`` at SS
     - 380.3 to 468.1 ps, spread 87.8 ps
     - r12
   * - Drop fed from the bumps, VDD, VSS, VDDA
     - 1.64%, 1.63%, 0.34%
     - r12
   * - Drop at the macro's bars, VDDA and VSS (estimates)
     - 1.74%, 1.67%
     - r12
   * - Cells, top and lane, routed
     - 27,743 and 27,597 standard cells
     - r12
   * - SLVT share, cluster
     - 11.5%
     - r12
   * - Power at TT, cluster (estimate)
     - 324.6 mW
     - r12

The three conditions of the job have their evidence in the same runs. The
cluster signs off flat: ``timing/`` holds the flat reports of both levels with
extracted parasitics, and they pass in every mode and corner. The macro
interface meets setup and hold in func at SS, TT and FF (the table in the
integration notes, Macro interface); in shift and capture ``rx_refclk`` is held
low, so the macro launches nothing. VDDA is separate in LVS: the excerpt in
``runs/r12-release.rst`` shows VDDA as its own net, fed, connected and free of
shorts.

Open items
----------

One row stands in ``signoff/pending``, and its reason starts with ``tool:``.
The sign-off command draws the receive macro's current at one node joined to
the centres of its supply bars, so the current splits among the bars by their
conductance and not by slice, and its VDDA and VSS figures at the macro
understate the drop at the outer bars. ``make vdda-bars`` stands in with each
slice drawing its share along its own bars: VDDA 1.74% and VSS 1.67% from the
macro's current alone, against 2.0% (run r12, estimates on the macro's
abstract). The weaknesses that remain are listed
in the README (Open) and in the integration notes (What was not checked). The
one that matters most to the chip is the margin of the half-cycle paths from
the top's falling-edge sample registers, +0.8 ps at SS in sign-off.
