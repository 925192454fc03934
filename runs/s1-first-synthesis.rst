s1: first synthesis and the tap count
=====================================

Both levels were synthesized at SS with RVT, LVT and SLVT cells and the
memory's view last (``make synth-lane synth-cluster`` at commit 88c090e). The
lane was also synthesized with ``REFLECTION_TAPS`` at 2 and 4.

.. list-table::
   :header-rows: 1

   * - Level
     - Reflection taps
     - Cells
     - Registers
     - SLVT share
   * - lane
     - 2
     - 18,019
     -
     -
   * - lane
     - 3
     - 20,490
     - 4,638
     - 6.0%
   * - lane
     - 4
     - 23,077
     -
     -
   * - cluster, own logic
     - n/a
     - 12,542
     - 2,786
     - 1.2%

The plan expects about 24,000 cells a lane and accepts 2 to 4 taps. Four taps
come nearest, so the design uses ``REFLECTION_TAPS`` = 4. A lane then holds five
memories and the cluster 31. The lane outline and the memory count in the
specification follow.
