Run r9: sample registers at the middle of their endpoints
=========================================================

``make signoff`` from a clean checkout of commit ``b9f4dc6`` into an empty
build folder. The timing ECO's three fixes from run r8 (gate enable buffers,
port registers kept, port registers traced through logic) were committed
while the cluster was being routed, and the checkout was brought to commit
``3e10e55`` before the ECO stage started, so that stage and every later one
ran at ``3e10e55``. Nothing else differs between the two commits.

The lane gives SIGNOFF PASS, its layout the same as r5's. The cluster gives
SIGNOFF FAIL on one check out of 28::

   fail slew/func/SS: 2 pins over; worst _15714_/A1 0.3267 ns (at most 0.32), _15713_/Y 0.3215 ns (at most 0.32)

``_15714_`` is the func/shift mux of ``clk`` at the receive macro and
``_15713_`` the INVx1 on its select, which the placer put at the strip's
south edge, about 140 um away, since the channels are closed to it during
global placement. ``test_mode`` is a constant, so repair never sees the net.
r5 and r8 had the same two cells in the same places and stayed just under the
limit. The ECO now gives such an inverter the INVx4 size (run r10).

.. list-table::
   :header-rows: 1

   * - Figure
     - r7 / r8
     - r9
   * - Sample registers placed at
     - (102, 211) um
     - (141.2, 221.5) um, held
   * - Setup at SS, route stage (flow)
     - -79.4 ps
     - -29.3 ps
   * - Setup at SS after the ECO (flow)
     - -35.1 ps
     - +5.3 ps
   * - Clock delay cells, gate enable buffers
     - 58, none
     - 11, 7
   * - Sign-off setup, hold
     - -38.7 ps, +18.7 ps
     - +1.5 ps, +12.9 ps
   * - Drop fed from the bumps: VDD, VSS, VDDA
     - 1.96%, 1.77%, 0.34%
     - 1.64%, 1.77%, 0.34%
   * - Cell area of the top
     - 3,794.9 um2
     - 3,559.1 um2
   * - Flat timing, func SS setup
     - -45.8 ps
     - +5.3 ps

Sign-off's worst setup paths still start at the sample registers
(``sample_valid[2]`` to ``u_xsearch.u_core.dwell_count[0]`` at +1.5 ps,
``sample_valid[3]`` to a history memory's ``ren_in`` at +2.1 ps), so the
half-cycle paths remain the design's tightest, with no margin to spare.
