r31: first clean build of release 1.4
======================================

Run r31 is ``make signoff`` of commit ``ed9d260`` from a clean clone into an
empty build folder, 8 threads, 51 min with rc 2. The lane came out equal to
run r30's, and the cluster differed from r30's from the route stage on,
where the scan_en port's net is no longer grouped. Sign-off gave SIGNOFF PASS
for the lane (28 checks) and SIGNOFF OPEN for the cluster (28 checks passed,
``sdc`` open on ``period/capture`` alone, ``record`` not applicable with
``--record``). Two of the project's own checks failed.

``make check-cluster-floorplan``:

.. code-block:: text

   FAIL  strip: 3 cells other than buffers and the clock mux with its select below the strip (_15801_, _18165_, _18212_)

The lanes end at 207.984 um, inside the row from 207.9 to 208.17 um, and the
blockages over the channels and the margins ended with them. Global
placement took that row's channel ends as free and put there the gate of the
lanes' ``rst_n`` and two inverters of the strip's logic. Fix (``175ce55``):
the blockages reach the top of that row. On r30's netlist the placement then
leaves only the clock mux and its select below the strip.

``make clock-insertion``:

.. code-block:: text

   ring_clk  func_ss   top         359    375.6    399.6    410.7     35.1
   ring_clk  func_ss   u_lane1     352    477.1    478.0    479.1      2.0
   ring_clk skew 103.5 ps across the levels, over 100 ps

The clock tree stage balances the ring's strip taps to 60 ps ahead of the
latest lane branch (474.7 ps at SS here), so that the top's ring registers do
not end far after its ``clk`` registers in test. The top's registers spread
35 ps below their taps' mean, and the taps ended about 15 ps under their
target after repair. In run r28 the same allowance gave 82.4 ps. Fix
(``b9e0d93``): 40 ps, which leaves about 84 ps with the same spread.

Every other check passed. Sign-off setup at SS and hold at FF: lane +40.2 /
+8.4 ps, cluster +40.8 / +8.2 ps in func, +206.5 / +8.2 ps in shift and
+180.5 / +8.2 ps in capture, where the worst setup path is ``scan_en`` into
its register. Flat timing: func +10.8 / +10.5 ps, shift +186.1 / +8.3 ps,
capture +157.2 / +8.3 ps, with ``scan_en`` to its register +157.2 ps at SS,
the register to the enables +931.3 ps at SS and +192.6 ps of hold at FF.
Edge timing 304 of 304 groups within 5 ps; ``clk`` insertion 358.8 to 425.9
ps at SS (67.1 ps); SLVT lane 11.0%, top 17.8%, cluster 12.2%; per-bar drop
VDDA 1.74%, VSS 1.67%; spares lane 1.26%, top 1.62%, every point within 23.1
and 19.9 um of a group; the lane's abstract equal to release 1.1's; scan
shift and capture on both routed levels, the four-state check, the ring
rule's and the AMP write's benches and both routed-netlist proofs pass.
