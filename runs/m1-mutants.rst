Run m1: the surviving mutants
=============================

Run r9's mutant check passed with five survivors. In the cluster, mutants 91
and 108 sit in the status snapshot crossing of lane 0's ring node. Mutant 91
loads the holding registers in every cycle of every other snapshot, and mutant
108 copies them on the ring side in every cycle except the one after the
acknowledge. Both would tear reads on silicon. In simulation they only make a
read younger than the synchronizer allows, and the cluster bench read
registers only after traffic had stopped, when every snapshot holds the same
values.

The fix states the age of a read in the specification (Register ring: more
than 3 and at most 9 ``ring_clk`` cycles before the node samples the address
byte) and checks it at the ports. The bench's lms run now sends bursts of 40
back-to-back reads of COEF_0 while a steady word every 47 cycles moves the
coefficient between 0 and 6, for each lane in each of the four ``ring_clk``
phases. The lane's three survivors change nothing at the ports, and the
verification notes give the argument for each under Mutants. The lane's bench
is unchanged and its check was not run again.

Both runs are at commit ``ab5503b`` with the RTL of r9, at three threads, on a
machine that other runs shared::

   signoff run signoff/xtc_cluster.toml -j 3 --only design,bench,mutants --out build/signoff/mut-cluster

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 151 s
   PASS  mutants      2 of 2 items passed, 1072 s
   SIGNOFF PARTIAL xtc_cluster (not signed off): 3 passed; ...
   wall 1075 s

   signoff run signoff/xtc_cluster.toml -j 3 --only lock,design,bench,mutants,coverage --out build/signoff/mut-ci

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 1122 s
   SIGNOFF PARTIAL xtc_cluster (not signed off): 4 passed; not applicable: lock; ...
   wall 1128 s

The second command is CI's cluster function step. It took 18.8 min here, with
the checks running side by side. The lock check had nothing to compare in this
checkout, which has no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - r9
     - m1
   * - mutants, all
     - 30 of 30
     - 30 of 30, the same draw
   * - mutants, control
     - 18 of 20 (91 and 108 survive)
     - 20 of 20 (91 and 108 fail the lms run)
   * - mutant check
     - 1,462.9 s
     - 1,072 s (1,122 s in the CI command)
   * - lms run
     - 3 us simulated, 0.08 s
     - 14 us simulated, 0.37 s
   * - coverage, lines and branches
     - 99.685% and 97.674%
     - unchanged

In the lms run of the RTL, 503 of the 640 reads fell within 36 ns of a change,
and all passed. With mutant 91 four reads of lane 0 failed, and with mutant 108
six, for example::

   ERROR at 3316.000 ns: lane 0: coefficient read 12 shows 0006, held by the register at no instant from 2842.000 to 2866.000 ns

Gate-level simulation ran on r9's synthesized and final cluster netlists,
linked into this build folder, since the RTL is r9's::

   signoff run signoff/xtc_cluster.toml -j 3 --only gatesim --out build/signoff/mut-gates

   PASS  gatesim      22 of 22 items passed, 290 s

The lms run passed on both netlists from three random starts and from all
ones. The lanes run as RTL there, because the lane macro has no model of its
own, so lane 0's ring node is the RTL's in those runs too. Not run here: the
lane's checks, and every check outside the function group.
