Run r10: the clk mux select, cluster sign-off on r9's layout
============================================================

A copy of run r9's build folder (sign-off results left out), with the
checkout at commit ``c08243c``. ``make`` rebuilt the cluster from its timing
ECO on, which now also gives the inverter on the ``clk`` mux's select the
INVx4 size, and the cluster's sign-off and the project's checks ran on it.
The lane's sign-off was not run in this folder.

The cluster gives SIGNOFF FAIL on one check, and that is the lane's missing
run::

   fail xtc_lane: no run of its own has judged this GDS; see 'signoff help levels'

Every other check passes, r9's slew miss among them. Setup +1.6 ps and hold
+13.2 ps at SS in sign-off. Flat timing passes in func (setup +4.2 ps at SS,
hold +12.2 ps at FF) and in shift (hold +12.9 ps at SS, +6.2 ps at FF), the
insertion check passes (``clk`` 386.3 to 447.8 ps, skew 61.5 ps; ``ring_clk``
373.1 to 468.1 ps, skew 95.0 ps), and the routed netlist is proved equal to
its RTL. Without the lane's own run, sign-off counted no lane power (155.7 mW
in all against r9's 324.6 mW), so r10's power and drop figures are not valid;
r9's drop (VDD 1.64%, VSS 1.77%, VDDA 0.34%) stands for this grid.

Not run: the lane's sign-off, the lane's scan shift and the hand-off views in
this folder. A whole ``make signoff`` from a clean checkout of this commit or
a later one is the next step.
