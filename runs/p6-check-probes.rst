Run p6: the check probes on r12's layouts
=========================================

``make probe-checks FLAT_THREADS=3 EQUIV_THREADS=3`` at commit ``e3d6dba``, in
a build folder holding a full copy of run r12's build. The whole run took
10 min 13 s, most of it in the two insertion sessions (220 s and 256 s) and
the equivalence check (79 s), at three threads or fewer.

Run p5 had written r10's objects into the probes: the sample capture register
``sample_valid[3]`` and ``u_xsearch.aggressor[0]`` under their mapped names,
the lane's AND2 ``_27612_``, and the DEF lines of ``ring_clk``, ``u_rx`` and
``u_lane3`` with r10's spacing. A rebuilt layout renames the gates and can
map a register to another cell, so the probes would have stopped on it. We
now look each object up in the layout given. ``scripts/probe_query.py`` takes
the first falling-edge register of the top whose clock pin traces back
through the tree to ``u_rx/clk_out``, checks that ``u_xsearch.aggressor[0]``
is a rising-edge register on the same tree, and swaps the AND2 before the
lowest bit of ``u_lms.coefficient`` whose D input an AND2 drives. The DEF and
netlist edits find their lines by pattern, and ``ring_clk`` must sit on the
west edge. Every query that finds nothing stops the driver with a message.

.. list-table::
   :header-rows: 1

   * - Probe
     - Object in p5 (r10)
     - Object in p6 (r12)
     - Result in p6
   * - ``clock-insertion-sample``
     - ``sample_valid[3]``, named
     - ``sample_valid[0]``, first on the tree
     - ``clk insertion 583.0 ps at the sample capture register`` (p5:
       583.1 ps), skew 197.1 ps (220 s)
   * - ``clock-insertion-limit``
     - ``u_xsearch.aggressor[0]``, named with its cell suffix
     - the same register, checked for edge and tree
     - ``clk insertion 709.0 ps ..., over 595 ps`` (p5: 709.3 ps), skew
       323.1 ps (256 s)
   * - ``equiv-lane-final``
     - AND2 ``_27612_`` before ``u_lms.coefficient[2]``
     - AND2x4 ``_27610_`` before ``u_lms.coefficient[1]``, made an OR2x4
     - exit 1, not equivalent (79 s)
   * - ``slvt-share-final``
     - any RVT cell
     - any RVT cell
     - lane 45.7%, cluster 39.9% of 138131 cells FAIL

The other seven probes failed with the same messages as in p5. The last line
of the run::

   probes: 11 failed as expected, 0 did not

Two queries were run on bad inputs before the run. A placed cluster without
``u_rx`` stopped the floorplan probe (``no placed receive macro u_rx``), and
a top netlist without falling-edge registers stopped the insertion probe
(``no falling-edge register``), both with exit 1 before their check ran.

Not checked: the unspoiled r12 inputs were not run again here, since r12's own
``make signoff`` passed every one of these checks. No rebuilt layout with new
gate names exists yet, so the queries have been run on r12's netlists alone.
The checks that run p5 left unprobed stay so.
