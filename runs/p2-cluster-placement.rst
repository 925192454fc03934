p2: first cluster placement
===========================

The cluster was placed with planning views of the three-tap lane (written from
the placed lane), the receive macro's views and the top's 11 memories, in a
273.048 x 233.184 um die. Every one of the 772 sample pins lines up with its lane
pin. Global placement gave:

.. list-table::
   :header-rows: 1

   * - Failing paths
     - Endpoints
     - Worst (ps)
     - TNS (ps)
   * - from the macro's sample pins
     - 776
     - -149.0
     - -13,407
   * - into the lanes' ``rst_n``
     - 8
     - -284.5
     - -1,798

The sample paths fail only because the clocks are ideal: the launch includes
the macro's 375 ps, while the capture registers get none of the 355 to 455 ps
of insertion that the plan gives them. The next placement applies the window's
middle as an estimated latency in the placement stage only.

The ``rst_n`` paths were real. Synthesis mapped the reset synchronizers'
test-mode bypass to an OA222 that case analysis cannot cut, so the raw reset was
timed to every register of the lanes. The synchronizers now OR ``test_mode`` into
their output, and the raw reset reaches only their first stage (commit
675bae6).

A trial global route gave no overflow, with 28% of the wire on M6. The strip's
rows are 47.3% used.
