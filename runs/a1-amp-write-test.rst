a1: the AMP bench on release 1.3's RTL
======================================

Run a1 ran ``tb/amp_write/xtc_lane_amp_write_tb.sv`` on the lane RTL of
commit ``636ea99`` (release 1.3) and on the RTL with ``amp`` registered beside
``amp_triple`` (commit ``813e0a8``), in the simulator and in Verilator, before
the repair was committed.

The bench holds ``rx_valid`` high with random samples and every tap off and
writes AMP 98 times, so each word's decisions and error signs follow from its
samples and A alone. On release 1.3's RTL a write from 67 to 12 gave:

.. code-block:: text

   ERROR ... word launched at cycle 182: dec 00f22b38e3d3 err 0c54d9 fits no single A.
   ... A = 12 gives dec 00f22b38e3d3 err e2c943: symbol 1 with y = -188 is decided -3
   with err_sign 0, where A = 12 decides -3, e = -44, err_sign 1.

The word was sliced with the new A (12), but its error sign for a symbol
decided -3 compared y with 4 x 3A of the old A: -188 + 804 is positive, so the
bit came out 0. The specification's example, y = 798 after a write from 12
to 67, cannot occur with every tap off, since |y| is then at most 512; the
bench sees the fault on writes down to 12 and between values up to 63.

.. list-table::
   :header-rows: 1

   * - RTL
     - Simulator
     - Verilator
   * - ``636ea99`` (release 1.3)
     - BENCH FAIL, 58 errors
     - BENCH FAIL, 60 errors
   * - ``813e0a8`` (``amp_word`` beside ``amp_triple``)
     - BENCH PASS: 98 writes, 5,680 words checked, 284 switched inside a
       write's window
     - BENCH PASS

With the repair, the lane's sign-off function checks passed with the bench as
an extra bench: bench 10 of 10, mutants 29 of 30 (control 19 of 20, the
survivors the two known ones of the verification notes, Mutants), coverage 99.8% of
lines and 98.4% of branches; the cluster's bench passed 16 of 16. The bench
also passed on the routed lane of run r30. It caught no mutant first, so it
adds no mutant figure of its own.
