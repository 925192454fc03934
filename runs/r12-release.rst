Runs r12 to r14: sign-off from a clean checkout, and the release bars
=====================================================================

Run r12 is ``make signoff`` from a clean checkout of commit ``fc2cbe9`` into
an empty build folder, on 8 threads, 2 h 31 min. Against run r9 the commit
carries the sized clk mux select inverter (``c08243c``), the insertion rule at
the sample capture registers, the capture constraints for ``scan_en``, the
per-bar drop check and the new supply over the receive macro (trial t1). Run
r11, the same target on commit ``2c36744``, was stopped at the cluster's route
stage once t1 had changed the grid, and decided nothing.

Both levels pass::

   SIGNOFF PASS xtc_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xtc_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` and ``record`` are not applicable in a checkout outside the project's
own folder. Every project check that ``make signoff`` runs after the command
passes (``rc=0``): both floorplan checks, scan shift through all chains of both
routed netlists, the four-state reset check on the RTL and the netlists, flat
timing in func, shift and capture, clock insertion, SLVT share, the per-bar
drop and the equivalence of both routed netlists with their RTL.

The cluster's timing ECO ran 53 rounds (r10: 17), most of them on pins near
the slew and load limits, and ended at +4.0 ps of setup on extracted wires.
Its detailed routes closed with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r12
   * - Cluster sign-off
     - FAIL (slew at the clk mux select, 0.327 ns)
     - PASS
   * - Sign-off setup at SS, hold at FF
     - +1.5 ps, +12.9 ps
     - +0.8 ps, +13.3 ps
   * - Flat func: setup at SS, hold
     - +5.3 ps, +12.2 ps
     - +4.0 ps, +12.2 ps
   * - Flat shift: setup at SS, hold
     - +176.8 ps, +6.2 ps
     - +177.1 ps, +6.2 ps
   * - Flat capture: setup, hold; ``scan_en`` setup, hold
     - not run
     - +177.1 ps, +6.2 ps; +242.1 ps, +50.2 ps
   * - Insertion of clk at SS, spread
     - 387.0 to 453.0 ps, 66.0 ps
     - 385.9 to 447.8 ps, 61.9 ps
   * - Insertion of ring_clk at SS, spread
     - 372.4 to 468.1 ps, 95.7 ps
     - 380.3 to 468.1 ps, 87.8 ps
   * - Drop from the bumps: VDD, VSS, VDDA
     - 1.64%, 1.77%, 0.34%
     - 1.64%, 1.63%, 0.34%
   * - Per-bar drop at the macro: VDDA, VSS (macro current alone)
     - not run
     - 1.74%, 1.67%
   * - Top's standard cells, of them hold cells
     - 27,710, 7,519
     - 27,743, 7,517
   * - SLVT share: lane, top, cluster
     - 10.2%, 16.6%, not read
     - 10.2%, 16.7%, 11.5%

The sign-off's worst setup path is still the half-cycle path from a
falling-edge sample register::

   setup/func/SS  0.00077 ns (at least 0), sample_valid[2]$_DFF_N_/QN to u_xsearch.u_core.dwell_count[0]$_DFFE_PP_/D

The drop items of the cluster's sign-off, with the two new VSS bumps among the
sources::

   drop/VDD   1.6363 % (at most 2), 11.5 mV at clkbuf_leaf_14_clk_strip_0_1_1_out (114.48, 240.57)
   drop/VDDA  0.34343 % (at most 2), 2.4 mV at u_rx (145.44, 20.196)
   drop/VSS   1.6336 % (at most 2), 11.4 mV at clkbuf_leaf_0_clk_strip_0_1_0_out (83.592, 240.3)

VDDA in LVS
-----------

ASAP7 has no LVS deck, so the sign-off command traces the GDS's metal and vias
to the cells' pins and compares the connections with the netlist, which
carries VDDA as a port of its own that reaches only the receive macro
(``layout/final.pg.v`` of the cluster's sign-off folder). Lines of the
cluster's sign-off report, run r13:

::

   PASS  lvs          7 of 7 items passed, 514 s
   lvs   shorts           0 shorts
   lvs   opens            0 of 29924 nets open
   lvs   ports            0 of 264 ports lack their label on their pin
   lvs   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   grid  fed/VDDA         has a way in
   grid  connected/VDDA   0 pins and shapes are cut off
   ir    drop/VDDA        0.34343 % (at most 2), 2.4 mV at u_rx (145.44, 20.196)

and the lines of the netlist that the trace compares with, where ``u_rx`` is
the only instance on VDDA::

   module xtc_cluster (VDD,
       VDDA,
    inout VDDA;
    rx_macro u_rx (.refclk(rx_refclk),
       .VDDA(VDDA),

A short from VDDA to VDD or VSS anywhere in the GDS would stand among the
shorts, so VDDA is a net of its own in the layout.

Run r13: the release bars
-------------------------

Run r13 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` at commit
``9b60623`` in r12's build folder. Every layout stage found its inputs
unchanged and none ran again, so r13 judged r12's layouts with the release
bars and with the release commit's benches, which add the snapshot bursts of
run m1.

::

   SIGNOFF PASS xtc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` pass at both levels: the limits equal the locked ones,
and every figure agrees with r12's record in ``runs/signoff.csv``. The
cluster's mutant check (972 s) runs with the new bench.

The project's checks passed again (``rc=0``). The equivalence tool's proofs
of both routed netlists stood from r12, since the netlists, the RTL and the
script are the same, so make did not repeat them; the sign-off command's own
``equiv`` passed in r13. ``make flat-timing-tables FLAT_RUN=r12``, ``make
cell-breakdown`` and ``make handoff`` ran in the same folder. The tables in the integration
notes come from them.

Run r14: the release bars with the tool: row
--------------------------------------------

Commit ``661ca3b`` adds one row to ``signoff/pending``, a ``tool:`` row for the
drop at the receive macro's bars, which the sign-off command draws at one node
joined to the bar centres. Run r14 is ``signoff run --release`` on each level
at that commit, in r12's build folder, one after the other::

   SIGNOFF PASS xtc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks were not run again in r14, since nothing that they read
changed after r13.

Not run
-------

The clean checkout of r12 had no locked limits beside it, so ``lock`` and
``record`` were first judged by r13. The probes of run p5 were not repeated on
r12's layout.
