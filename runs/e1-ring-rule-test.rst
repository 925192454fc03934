e1: the ring rule's test on release 1.2
=======================================

Release 1.3 defines what a node does with a frame whose accepted bit arrives
set: it passes the frame on as a frame for another node and neither writes
nor reads (specification, Register ring). The test was written first, in
benches of its own (``tb/ring_rule/``), and run on release 1.2's RTL and on
run r26's routed netlists before any RTL change.

For each node, the lane's own and the top and all four lanes at the cluster,
the bench writes a known value where the register is writable, sends a read
frame and a write frame addressed to the node with the bit set, checks that
each comes back with the hop count less the number of nodes, the bit set and
the data unchanged, and then reads the register normally. ID, SCRATCH, an
unmapped address (0x7F) and a ``clk``-domain register (the lane's AMP, 0x04,
and the top's COPY_CTRL_0, 0x10) are covered at each node.

.. list-table::
   :header-rows: 1

   * - Design
     - Command
     - Result
   * - release 1.2's RTL (commit ``bbc0fc9``), lane
     - ``make ring-rule``
     - BENCH FAIL, 6 errors
   * - release 1.2's RTL, cluster
     - ``make ring-rule``
     - BENCH FAIL, 40 errors
   * - r26's routed lane
     - ``make ring-rule-final`` with ``LANE_FINAL_V`` and ``CLUSTER_FINAL_V``
       naming r26's netlists
     - BENCH FAIL, 6 errors
   * - r26's routed cluster with the routed lane in its four places
     - as above
     - BENCH FAIL, 40 errors

The first lines of the lane's and the cluster's logs, the same on RTL and
netlists::

  ERROR at 97.300 ns: lane ID (0x00): read frame a7b38000 with the accepted bit set came back as 584c80e0, expected a7b380e0
  ERROR at 217.300 ns: lane SCRATCH (0x01): read frame c5ae8100 with the accepted bit set came back as 3a5181e0, expected c5ae81e0
  ERROR at 265.300 ns: lane SCRATCH (0x01) reads c5ae after the frames with the bit set, expected 3a51
  ERROR at 128.300 ns: top ID (0x00): read frame a7ab8000 with the accepted bit set came back as 58548060, expected a7ab8060

Release 1.2 reads the register into a frame that arrives with the bit set, and
applies its write, which is what the new rule forbids. This failing test and
the specification's new rule are the reasons for the change to
``rtl/common/xtc_ring_node.sv`` after RTL freeze. The same benches pass on a
copy of the RTL with the new term in ``take``, in the simulator and in
Verilator, and fail with the term inverted or removed (see the verification
notes, Ring rule).
