Runs t2 to t5: reconvergence credit, chains in tree order and hold repair at its cause
=====================================================================================

Run c1 found that most of release 1.0's 7,517 hold cells in the top pad the
derate spread of a clock tree that both ends of a shift hop share. These trial
runs rebuilt the cluster from the clock tree stage in a copy of r12's build
folder, with 8 threads, to see what each fix removes. None of them went on to
sign-off. Cell counts are from ``scripts/cell_breakdown.py`` on the stage
databases.

t2: credit and tree order on r12's placement
--------------------------------------------

Commit 9be03e5's flow change alone (the stages take reconvergence credit) and
8ea1317's chain order after the tree, on r12's placement. The new order left 8
scan inputs under the 10 ps hold margin after the tree (11 delay cells on SI
pins), against 2,898 hops with hold cells in r12.

==========================  ========  ========
clock tree stage            r12       t2
==========================  ========  ========
standard cells              26,376    21,142
hold cells                  6,422     1,599
of them on SI pins          ..        209
setup at func SS            -43.9     -54.9
==========================  ========  ========

r12's breakdown counts hold cells by endpoint in the final layout alone (5,354
on SI pins there). The hold cells left are on functional paths. In shift the top's ``ring_clk``
tree ends about 25 ps after its ``clk`` tree on average (540.1 against 514.5 ps
at SS), and up to 90 ps apart where a ``ring_clk`` tap carries five delay cells
for its func balance with the lanes. The D paths from ``clk`` registers into
``ring_clk`` registers (``u_ring.u_node.status_hold`` into ``status_copy``, 192
ends at shift FF) and from ``ring_in_*`` into the ring (35) need 20 to 48 ps.
Moving the whole ``clk`` tree later in shift was estimated on these ends and
left 142 of the 192 at FF, so it was not done.

t3: shared ties
---------------

Shared ties at placement (805 removed) were split again by the design repair
at the tree stage (RSZ-9912: "added 805"), so the sharing moved behind the
last ``repair_design`` (``flow/share_ties.tcl``, commit 8ea1317).

t4: the generated clock and the lane's chains
---------------------------------------------

With ``clk`` generated at ``u_rx/clk_out`` (commit 9be03e5) synthesis gave
13,177 cells for the top. The lane's chains in tree order ended on its
``ring_clk`` tree, and the lanes' ``scan_out`` paths then missed the 888 ps
crossing bound in func by up to 32.7 ps at the cluster's tree stage
(``u_lane1`` to ``scan_out[6]``). Each chain now ends on the tree of the flop
that the stitch put last (commit b512b33), which on a chain ending on ``clk``
also makes its crossing run from ``ring_clk`` into ``clk``. The run was stopped
at routing.

t5: the whole flow up to the timing ECO
---------------------------------------

The lane with its chains in tree order closed at setup +23.3 ps and hold
+12.4 ps at SS and FF with 0 router markers, and ``make scan-shift-lane-final``
passed on all four chains. The cluster's tree stage read setup -36.2 ps at
func SS (r12: -43.9) and 2,009 hold cells. Routing then added 2,866 hold
cells, 2,696 of them on SI pins of hops within one leaf, although hold repair
found no end under the margin:

::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 1477 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 2847 hold buffers.

The router pads ends that meet the margin against coupling, which no limit
asks for, and did so again on extracted wires (2,663 buffers). Hold repair now
mends only the ends under the margin, through ``repair_hold`` in
``tools/layout_hooks.tcl`` (commits b1907ad and 74beffd). t5's routed top had 25,147 cells, 4,875 of
them hold cells, setup +3.5 ps at func SS before the ECO, hold +7.7 ps in the
flow's own reading and 0 router markers. The run was stopped in the ECO, and
the release run r15 rebuilt everything from an empty folder with the fix.

What was not run
----------------

No sign-off run was made on t2 to t5. The cluster's scan shift, four-state and
equivalence checks were not run on these trials.
