Run r7: the half-cycle paths read 50 ps worse, the ECO's bound too tight
=======================================================================

``make signoff`` from a clean checkout of commit ``d4fa7db`` into an empty
build folder (M5 straps back at 5.4 um with an offset of 2.3 um), stopped in
the cluster's timing ECO. The lane was rebuilt unchanged, and global routing
of the cluster passed after its rerouting passes (r6 had failed there).

The route stage's extracted timing read far worse than r5's at SS::

   scene       setup_wns    setup_tns   hold_wns
   func_ss         -79.4      -1422.3       51.8     (r5: -28.8, -101.6, 61.8)

Every failing path starts at the top's four falling-edge sample registers.
The new synthesis (the func constraints' reset input delays changed) placed
them at about (102, 211) um, against (152 to 168, 230) um in r5, and
``word_valid`` reaches the history and the crosstalk search across the strip
in half a cycle. The clock itself stands as in r5: the sample registers at
354.6 ps, the top's registers at 387.8 ps on average and the lanes at 407.6 ps
(route stage, SS).

The ECO's first leaf read::

   eco: clkbuf_leaf_0_u_xsearch_u_clock_gate_u_icg_copy3_clk: -79.5 ps in from the falling edge,
        85.3 ps out, latest sink 385.9 of 411.4 ps

and each leaf then took one delay cell and stopped, because the bound held
every leaf under the latest ``clk`` pin (411.4 ps), which leaves about 25 ps.
The skew limit allows more: the sample registers are the earliest ``clk`` pins,
and a capture leaf may stand up to 100 ps after them. The bound is now 90 ps
after the earliest pin and 440 ps at most, with up to six cells a leaf.

The run was stopped in the ECO. Its layout up to the route stage is the
starting point of run r8, which ran ``make signoff`` again in the same build
folder at the commit with the new bound, so every stage before the ECO was
reused with unchanged inputs.
