r34: release 1.4 signed off
===========================

Run r34 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_RECORD=`` of commit
``d26b780`` in a copy of run r33's build folder, 8 threads, 25 min with rc 0.
The commit copies the locked limits into ``signoff/xtc_cluster.limits.toml``,
whose ``scan_clk`` entry now names the modes shift and capture, and takes the
two ``period/capture`` rows out of ``signoff/pending``. Nothing else changed
that the build reads: every layout stage found its inputs unchanged, so the
final DEF, netlist and parasitics of both levels are run r32's, and the two
GDS files, streamed again from them, equal r32's but for their date stamps.

The item, before (run r33, at ``3f32c86``) and after:

.. code-block:: text

   r33  FAIL  sdc   fail period/capture: scan_clk: 5 ns (at most 0.888, [[timing.clock]] period_ns)
   r34  PASS  sdc   34 of 34 items passed; period/capture: holds at 3 corners

The verdicts:

.. code-block:: text

   SIGNOFF PASS xtc_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS xtc_cluster: 31 passed; not applicable: antenna, rebuilt, faults

Lock and record pass at both levels; the cluster's figures equal those that
run r32 recorded in ``signoff.csv``. Every own check in ``make signoff``
passed again; the two routed-netlist proofs were up to date from run r32 and
did not run again, while sign-off's ``equiv`` and ``rtl`` checks ran and
passed at both levels. The receive macro's power in sign-off's IR run is still 80.0 mW
on the one instance ``u_rx`` (``ir/VDDA.tcl``), so ``macro_bars`` stays.
``make handoff`` at the same commit: 36 files, 233.1 MB.
