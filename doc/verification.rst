Verification
============

Reference model and vectors
---------------------------

The reference model in ``model/`` is a bit-exact, cycle-accurate Python model
of the cluster as :doc:`specification` and :doc:`interface` define it. It
steps one macro launch at a time and sees every cycle's valid bits, so valid
gaps, the top's common valid and the LMS update timing come out exactly. The
lane benches and the cluster bench compare the RTL against the vectors that it
writes. It uses the Python standard library only.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/xtc_model.py``
     - ``Lane``, ``Top``, ``Cluster``, ``Search`` and ``History``, with the
       ring registers of each node
   * - ``model/channel.py``
     - the stimulus: seeded PAM4 symbols, echoes, noise and valid patterns
   * - ``model/make_cases.py``
     - builds, checks and writes every case into ``tests/cases/``
   * - ``model/test_model.py``
     - the model's own tests (``python3 -m pytest model``)

Every history in the model remembers the cycle at which each word was
launched, and every read is checked against the memory's timing (written at
c + 7 and read at c + 2 in a lane, written at c + 8 and read at c + 1 in the
top). A read of a word that was not yet written, or that was already
overwritten, stops the model. This is how we check the specification's delay
ranges for every case, gaps included. Note that in the top the worst case
before word m is six empty cycles, not four, because its memories write three
edges later than the lane's. The bound of 1559 UI is the same.

The channel sends random PAM4 symbols on each lane at the levels -96, -32, +32
and +96. An echo adds a delayed copy of the victim's own symbols (a reflection)
or of another lane's symbols (crosstalk), scaled by an integer amplitude per
level, so the coefficient that cancels it is four times the amplitude. Noise
is uniform in -2 to +2 sample units, and the sum is clipped to 8 bits. Delays
count the symbols of valid words, and the line is silent before traffic
starts, so the word that a tap's fill rule excludes can hold an uncancelled
echo. Every generator is a seeded splitmix64, so the cases do not change with
the Python version.

Where the specification leaves a choice, the model takes these readings:

- A search reads at the group's base for every valid word and counts a word
  only when the previous valid word was read at the same base. The first word
  after a start, and the first word of every later group, is therefore read
  but not counted. The next valid word after a group's last counted word is
  read at the next base.
- A sweep with SEARCH_STEPS = 0, or whose first group leaves the delay range,
  ends at once with no peaks and shows done.
- A tap's memory is read on every valid word whether or not the tap is
  enabled, so the rule on the previous word's delay looks only at the delay
  register.
- In a lane case the aggressor windows come from a model of the top fed with
  ideal aggressor lanes, whose decisions are their transmitted symbols. The
  window on ``agg_data`` is 0 when ``agg_valid`` is low.
- A crosstalk echo takes the aggressor's symbols at the aggressor's own word
  count in the victim's cycle. The counts differ only after a cycle with unequal
  valid bits.

Cases
~~~~~

Each case is checked by the model before it is written. Decisions are compared
with the transmitted symbols from the word at which the longest tap's fill rule
is first met, and runs of the same case with taps disabled show that the echoes
matter.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - What the model checks
   * - ``lane_loop144``
     - 144 UI reflection of amplitude 12, coefficient preloaded to 48 and
       adapting at the reset step, valid held high
     - decisions right from word 7, wrong without the tap
   * - ``lane_loop144_gaps``
     - the same with 425 valid cycles in 432 (seven single empty cycles)
     - as above
   * - ``lane_longest``
     - reflection taps at 1559, 1558 and 1536 UI, random gaps of 1 to 6
       cycles
     - decisions right from word 65, and at least one word reads at 1559 UI
       after four empty cycles
   * - ``lane_adapt``
     - three reflection and two crosstalk echoes, coefficients from 0, LMS
       step 6, 425 valid cycles in 432
     - every coefficient within 3 of its echo, decisions right over the second
       half
   * - ``lane_search``
     - search started at reset over 1184 to 1263 UI, dwell 64, echo at
       1237 UI
     - first counted word is 50, strongest peak 1237 UI with 1536
   * - ``cl_workload``
     - valid held high, three reflection and two crosstalk echoes a lane,
       coefficients preloaded 1 or 2 off and adapting, all four lane searches
       and the crosstalk search running
     - 24 symbols a cycle on every lane, decisions right, coefficients within 3,
       every search done
   * - ``cl_loops_gaps``
     - each lane a 144 UI reflection (amplitude 12) and a 264 UI crosstalk echo
       (amplitude 7) from the next lane, 425 valid cycles in 432
     - decisions right from word 12, wrong without reflection taps, and error
       signs of most words change without crosstalk taps
   * - ``cl_loops_full``
     - the same with valid held high
     - as above
   * - ``cl_longest``
     - reflection taps and copies at 1559 UI and near it, random gaps of 1 to
       6 cycles
     - decisions right from word 65, and a word reads at 1559 UI after six
       empty cycles
   * - ``cl_xsearch_a0`` to ``cl_xsearch_a3``
     - crosstalk search from lane a into lane (a + 1) mod 4 started at reset,
       with a second echo from lane (a + 2) mod 4 13 UI later in the same range
     - strongest peak at the first echo's delay, the second echo not in the top
       two
   * - ``cl_mismatch``
     - cycles 400, 700 and 950 with unequal valid bits, short gaps elsewhere
     - no crosstalk tap active in those cycles, STATUS.valid_mismatch reads 1

The cluster cases stay at or under 3000 cycles and the lane cases at or under
2000. The whole of ``tests/cases/`` is about 3.2 MB. A test in
``model/test_model.py`` rebuilds every case and fails if the committed files
differ from what the model writes.

File format
~~~~~~~~~~~

Every file is for ``$readmemh``, one value a line, hex digits only.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Digits
     - Contents
   * - ``meta.hex``
     - 8
     - 8
     - N input cycles, W ring writes, R register reads, output words of lanes
       0 to 3, flags (bit 0 lane case, bit 1 valid bits may differ)
   * - ``ring.hex``
     - W
     - 8
     - {hop[7:0], addr[7:0], data[15:0]}, written in order before traffic
   * - ``samples.hex``
     - N
     - 193
     - {valid[3:0], data[767:0]} launched at the n-th rising edge of
       ``clk_out`` (cluster cases)
   * - ``lane_in.hex``
     - N
     - 74
     - {4'(rx_valid), 4'(agg_valid[1:0]), agg_data[95:0], rx_data[191:0]} of
       the word launched at edge n (lane cases)
   * - ``expect_lane<L>.hex``
     - one a word
     - 18
     - {err_sign[23:0], dec_data[47:0]} of lane L's output words in order
   * - ``regs.hex``
     - R
     - 8
     - {hop[7:0], addr[7:0], data[15:0]}, the value a read must return

The hop count is 0 for the top and L + 1 for lane L in a cluster case, and 0
in a lane case. A bench asserts both resets together for at least the
specification's minimum, issues the writes of ``ring.hex`` one after another
(each repeated until it is accepted), waits 64 ``ring_clk`` cycles, and then
drives one input line a ``clk`` cycle from line 0. In a lane case the
``agg_*`` fields of line n are driven so that the lane registers them at edge
n + 3. After the last line valid stays low, and after 64 ``clk`` and 16
``ring_clk`` cycles the reads of ``regs.hex`` are issued and compared. An
output word's ``err_sign`` appears one cycle after its ``dec_data``, and the
bench pairs them by order.

Mutants
-------

The sign-off command's mutant check draws single-bit faults of the RTL and
runs the benches on each. A mutant that survives gets a better test, or is
shown to change nothing at any port under the specification's rules of use,
such as the minimum reset length. The design and the draw stay as they are.
Run r9 left five survivors.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Answer
   * - cluster 91
     - ``xtc_ring_node.sv:262`` in ``u_lane0``, ``snapshot_acknowledge`` stuck
       at 1 in ``capture``
     - caught by the lms run (run m1)
   * - cluster 108
     - ``xtc_ring_node.sv:251`` in ``u_lane0``, ``snapshot_done`` inverted as
       the condition of ``status_copy <= status_hold``
     - caught by the lms run (run m1)
   * - lane 12
     - ``lane_search.sv:27``, ``rst_n_clk`` stuck at 0 in the search clock
       gate's enable
     - no port can differ
   * - lane 23
     - ``xtc_search_core.sv:267``, ``!rst_n`` stuck at 0 in the reset of
       ``sums_final``
     - no port can differ after a reset of the minimum length
   * - lane 103
     - ``xtc_search_core.sv:123``, ``rst_n`` stuck at 1 in the reset of
       ``running``, ``primed`` and ``dwell_count``
     - no port can differ

Cluster 91 makes the ``clk`` side load the holding registers in every cycle in
which the synchronized request is low, which is every other snapshot, so the
ring side copies registers that can change at that very edge. Cluster 108
copies the holding registers in every ``ring_clk`` cycle except the one after
the acknowledge arrives, so it copies them while a capture loads them. On
silicon both give torn reads. In a zero-delay simulation every flop still
takes one clean value, and what the ports show instead is a read that is too
young: 4 to 8 ns between the capture and the address byte, where the
synchronizer makes it more than 12 ns. The benches used to read registers only
after traffic had stopped, when every snapshot holds the same values, so both
survived.

The lms run of the cluster bench now reads a coefficient while it moves. Each
lane's first reflection tap runs at 144 UI on steady samples (every sample +32
with AMP 32), so each valid word moves COEF_0 between 0 and 6 at step 9 (the
model's test ``test_steady_words_toggle_coefficient``), and the register takes
the new value at edge c + 10 of that word. One word goes in
every 47 cycles (41.7 ns, longer than the oldest age a read may have), while 40
reads of one lane's COEF_0 run back to back, one every 4 ``ring_clk`` cycles.
The burst is repeated for each lane in each of the four ``ring_clk`` phases,
640 reads in all. Every read must show a value that the register held at some
instant 12 to 36 ns before its node sampled the address byte (the
specification, Register ring). In run m1 the RTL passed with 503 of the 640
reads near a change. Mutant 91 failed with 4 reads and mutant 108 with 6, all
in lane 0 and each showing a value that the register took less than 12 ns
before the address byte.

Lane 12 keeps the search's clock gate open while the search is idle. An idle
search has ``busy``, ``running`` and every valid flag of its pipeline at 0
(``read_tag``, ``read_counted``, ``tag_counted``, ``count_counted``,
``sums_last``, ``offer_left`` and ``candidate_valid``), because ``running``
never outlasts ``busy`` and a reset clears them all. The extra edges then load
those flags with 0 again and move only data registers (the window and its
tags, ``count``, the candidate's value and delay), which reach neither the
peak list nor a port without a flag. ``running``, ``busy``, ``done`` and the
peaks change only on a start, a reset or a valid candidate. A start clears the
flags and reloads the group state, and ``sums`` and ``previous`` are written by
a group's first word before they are read. The memory's read enable,
``word_valid`` and ``running``, is the same in every cycle.

Lane 23 takes away the reset of ``sums_final``. The search's clock gate ORs the
reset into its enable, so during a reset ``count_counted`` is cleared at the
first edge and ``sums_final`` loads 0 from it at the second. The specification's
minimum reset is 27 ``clk`` cycles, so every reset ends with ``sums_final`` at
0, as in the design. Its only reader, ``offer_final``, loads it only with
``sums_last``, which the reset clears at the first edge.

Lane 103 leaves ``running``, ``primed`` and ``dwell_count`` as they were
through a reset, so a reset in mid-sweep ends with ``running`` at 1. The reset
clears ``busy``, and the core takes no edge after the one at which the reset
ends (``word_valid`` is still 0 at that edge) until a start, which reloads all
three. Until then ``running`` only raises the search memory's read enable
with each valid word. Those reads can be at any address, the one being written
included, and their data go nowhere, since ``read_tag`` stays 0. The same
holds after power-up, where the mutant never clears the random start value.

Ring rule
---------

Release 1.3 makes a node pass on, untouched, a frame whose accepted bit
arrives set (specification, Register ring). No locked bench sends such a frame
to the node it addresses: the cluster bench's one frame with the bit set goes
to hop 6, which no node sees at 0. The rule has benches of its own,
``tb/ring_rule/xtc_lane_ring_rule_tb.sv`` for the lane's node and
``tb/ring_rule/xtc_cluster_ring_rule_tb.sv`` for the top's and every lane's.
For each node they write a known value where the register is writable, send
a read frame and a write frame addressed to the node with the bit set and
data that differ from the register's value, and check that each comes back
with the hop count less the number of nodes, the bit still set and the data
unchanged. A normal read must then show the value kept. Each node is tried
on ID, SCRATCH, the unmapped address 0x7F (bit 6 set, so that a node testing
the wrong bit of byte 1 refuses it) and one ``clk``-domain register (the
lane's AMP, the top's COPY_CTRL_0).

``make ring-rule`` runs both benches on the RTL in the simulator and is a CI
step. ``make ring-rule-final`` runs them on the routed lane alone and on the
routed cluster with the routed lane in its four places, with the kit's cell
models, and ``make signoff`` runs it. Both sign-off configurations list the
benches as extra benches, which the command counts in coverage and mutants
but runs in neither its bench nor its gatesim check, so the netlist runs are
the project's own.

The benches failed on release 1.2's RTL and on run r26's netlists, with 6
errors at the lane and 40 at the cluster (run e1), and pass on release 1.3's
RTL. Four mutants of the ring node, each on a copy of release 1.3's RTL, three
of them of the new term, were caught by both benches in the simulator and in
Verilator:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First error
   * - ``ring_in_data[7]`` for ``!ring_in_data[7]`` in ``take``
     - a normal read of hop 0, address 0x00, never accepted
   * - the term removed (release 1.2's ``take``)
     - the read frame to ID with the bit set comes back with ID in it
   * - the bit of byte 1 tested as ``ring_in_data[6]``
     - as above
   * - ``take`` alone into byte 1's bit 7 on the output, ``ring_in_data[7] ||``
       dropped (the outgoing accepted bit, not the new term)
     - the frame with the bit set comes back with it cleared (lane), a normal
       read never accepted (cluster)

AMP write
---------

A word in flight when AMP is written must be sliced, and its error signs
formed, with one AMP (specification, Symbols and arithmetic, and the
interface's Where requests meet). The locked benches write AMP only before
traffic. ``tb/amp_write/xtc_lane_amp_write_tb.sv`` holds ``rx_valid`` high
with random samples and every tap off, and writes AMP 98 times over the ring:
12 and 67 both ways, 0, 1, 128 and 255, then 80 random values, half of them as
close together as the node accepts them and half after random pauses. With
every tap off y = 4x, so each word's decisions and error signs follow from
its samples and A alone. The bench checks every bit of ``dec_data`` and
``err_sign`` of every word against the arithmetic with one A, the old value
for words decided before a write's window, the new one after it, and either
within it (8 ``clk`` edges from the ring edge that samples byte 3), but never
back to the old one. It also reads AMP back at the end.

``make amp-write`` runs it on the RTL and is a CI step, ``make
amp-write-final`` on the routed lane with the kit's cell models, in ``make
signoff``, and the lane's sign-off configuration lists it as an extra bench.
On the RTL of 636ea99, where ``amp_triple`` followed ``amp`` one edge late, it
failed with 58 errors in the simulator and 60 in Verilator, the first a write
from 67 to 12 in which a symbol with y = -188, decided -3, took its error sign
from 3 x 67. With ``amp`` registered beside its triple it passes, and the
lane's mutants (29 of 30, control 19 of 20) and coverage (99.8% of lines,
98.4% of branches) hold with it.

Checks on the layout
--------------------

The sign-off command checks the benches on RTL and netlists, coverage,
mutants, equivalence, crossings, timing at each level and the layout. The
project's own scripts cover what it does not, and ``make signoff`` runs them
after the command on both levels.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Fails on
   * - ``scan-shift-lane-final``, ``scan-shift-cluster-final``
     - a pattern shifted through every chain of the routed netlists, the
       lane's four chains and the cluster's 20 (the routed lane netlist stands
       in each lane's place), against the chain order that the clock tree
       stage wrote (``reports/scan_chains_ordered.txt``); in the cluster one
       first cycle loads the scan enable register, which stays off the count
     - any mismatch, a flop on no chain, a chain that differs from that order,
       a cluster without exactly one plain flop taking ``scan_en``
   * - ``scan-capture-lane-final``, ``scan-capture-cluster-final``
     - a random pattern loaded through every chain of the routed netlists,
       one capture pulse with ``scan_en`` low in the test program's edge
       order (``CAPTURE_PROGRAM``, rising then falling), ``scan_en`` changed
       after falling edges at the lane and after rising edges at the cluster,
       and the unload, on
       the whole netlists with the macros' outputs and the functional inputs
       at random constants (see below)
     - a register whose loaded bit is not its own or not the pattern's, a
       captured bit that is unknown, lost in the unload or wrong at
       ``scan_out``, and everything the shift check fails on
   * - ``xcheck``, ``xcheck-final``
     - both resets asserted for their minimum from an all-X start, then
       traffic, on the RTL and on the routed netlists with the kit's cell
       models; ``pcs_valid``, ``ring_out_valid`` and ``ring_out_data`` while
       valid are never unknown after the resets end
     - any unknown, or ``pcs_valid`` known during reset (the run did not
       start from X)
   * - ``flat-timing``
     - both levels' routed netlists and parasitics as one design, func, shift
       and capture (shift with ``scan_en`` switching, see the specification,
       Scan test) at SS, TT and FF, sample capture paths reported apart, and
       in capture the paths from ``scan_en`` to its register, from the
       register to every enable and from it to the falling-edge registers,
       with the port budgets counted from the registers that a load with the
       lanes' views picks
     - negative setup slack at SS or hold slack at any corner, no sample
       capture path in func, ``scan_en`` reaching other than one register, a
       missing path of the three in capture, a reference register that the
       design does not have
   * - ``edge-timing``
     - the routed cluster in func at SS and FF, once with the lanes' timing
       views and once flat, both on the same reference registers, with the
       worst setup and hold slack of each lane, port (a bus counts as one)
       and pair of launch and capture clocks side by side
     - a difference over 5 ps, a group with paths on one side only, a lane
       without a path in a scene, loads on different reference registers
   * - ``flat-timing-tables``
     - the same sessions, with every ``smp_data`` and ``smp_valid`` capture's
       worst setup and hold per mode and corner, and each lane's port budgets
       from the flat paths set against the lane's own in func, shift and
       capture, a budget after the falling edge (the lanes' ``scan_en``)
       counted half a period after the rising edge
     - a missing capture group in func, an unparsed budget
   * - ``clock-insertion``
     - in func, insertion from ``u_rx/clk_out`` (``clk``) and from the port
       (``ring_clk``) to every register and memory clock pin, inside the lanes
       too, against 595 ps and 100 ps of skew, and ``clk`` at the falling-edge
       sample capture registers against 452 ps; in shift, each lane's two pins and the top's two
       register means at SS and FF, reported (the flat timing in shift is the
       check on them)
     - a pin over 595 ps, a sample capture register over 452 ps, skew over
       100 ps, a clock that reaches no pin or no capture register, an
       unparsed arrival
   * - ``equiv-lane-final``, ``equiv-cluster-final``
     - the routed netlists of both levels proved equal to their RTL by the
       equivalence tool, with ``scan_en`` at 0, and in the cluster, whose scan
       enables come from a register, ``test_mode`` at 0 too; the tree builder's clock gate
       copies are checked by structure and folded into their original first
     - any answer but equivalent, a gate copy whose clock or enables differ
       from its original's
   * - ``slvt-share-final``
     - SLVT cells among all standard cells, per level and for the cluster
     - a share over 32%
   * - ``vdda-bars``
     - static drop at the receive macro's VDDA and VSS bars on the routed
       cluster, each slice drawing 20 mW evenly along its own five bars, VDDA
       fed at its four bumps and the macro's VSS wires at the VSS bumps of
       the macro row, with the digital current on VSS left out, and the
       drop with the whole current at one node joined to the bar centres, for
       comparison with sign-off's ir figure
     - a drop over 2.0% on either net, a missing file, a net with no wires,
       a bar with no path to a fed strap, a bump on no strap of its net, a
       network that does not solve
   * - ``check-floorplan``, ``check-cluster-floorplan``
     - utilization, outline, keep-outs, pin sides, macro orientation, chains
       and routing layers against the settings
     - any difference
   * - ``check-spares``
     - each level's spare groups in its final DEF against ``reports/spares.txt``
       and the settings: every group complete, every spare input on one of
       its group's ties and every spare flop's clock pin on a net of the
       design, the distance along x plus y from each point of the placement
       area (every 0.5 um along the rows, above the lanes in the top) to the
       nearest group centre and to the nearest spare of each cell type, and
       the spares' share of the other standard cells, the spares that a
       change used counted as logic (see the specification, Spare cells)
     - a point more than 25 um from a group or from a spare of some type, a
       share under 1%, a list that differs from the layout, a used spare not
       in the layout, an unreadable input or no spare cell at all
   * - ``ring-rule-final``
     - the ring rule's benches on the routed lane and on the routed cluster
       with the routed lane in its four places (see Ring rule)
     - ``BENCH FAIL``, or a run that does not end with ``BENCH PASS``
   * - ``check-abstract``
     - the lane's abstract against release 1.1's, pin block by pin block,
       whatever their order
     - a pin gone, new or changed, or another size, class or obstruction
   * - ``amp-write-final``
     - the AMP bench on the routed lane (see AMP write)
     - ``BENCH FAIL``, or a run that does not end with ``BENCH PASS``

The capture check runs the test program of the specification (Scan test) on
the whole routed netlists. Every functional input and every output of the
memories and the receive macro is held at a random constant, both resets are
held high and ``test_mode`` is 1, so every captured bit is known. Each shift
cycle drives ``scan_in`` and ``scan_en``, then gives the two edges in the
program's order, and ``scan_out`` is sampled at the start of the next cycle.
The cluster's run begins with one cycle that loads the scan enable register
and drives ``scan_en`` for each cycle after the rising edge of the cycle
before, which the register passes on at the falling edge.
From the traced chain, with the edge and inversion of every flop and buffer,
the check works out which ``scan_in`` bit each flop holds after the load and
in which unload cycle each captured bit reaches ``scan_out``. Flops that hold
one bit lose it to the one nearest ``scan_out``, and a flop whose captured bit
is overwritten before the next flop takes it has no unload cycle. The bench
prints every flop's output after the load and right after the capture, and
the check compares the first with the pattern and the second with what comes
out at ``scan_out``. It names every flop that fails, chain by chain.

.. list-table:: Capture check on r18's routed netlists (run r20)
   :header-rows: 1

   * - Level
     - Flops
     - Rising then falling (1.2)
     - Falling then rising (1.1)
     - Changed by the capture (1.2)
   * - lane
     - 5,071 on 4 chains
     - all controllable and observable (10 s)
     - 4 fail both, one a chain
     - 1,854
   * - cluster
     - 23,223 on 20 chains
     - all controllable and observable (37 s)
     - 17 fail both, in every lane chain and in chain 18 of the top
     - 9,204

With release 1.1's program each failing flop is the last falling-edge flop of
its chain, for example ``u_input.capture_data[48]`` in the lane's chain 0,
which loads the same bit as ``u_ring.u_node.status_copy[20]`` and whose
captured bit is overwritten from ``u_input.capture_data[28]`` at the first
falling edge of the unload. In the top it is ``sample_valid[2]`` of chain 18.
The top's chains 16, 17 and 19 start on a ``clk`` flop and pass with either
program.

Each check has been seen to fail on a bad input. The shift checks failed on a
chain with one flop bypassed and the four-state check on a control register
whose D input was forced unknown. Flat timing failed on the routed layouts of
runs r4 and r5 (setup -0.3 ps in func and -130.8 ps in shift on r4), and in
capture with a 2.0 ns budget on ``scan_en`` (setup -1258.0 ps at SS on r10's
layout). ``edge-timing`` failed on r18's layouts with release 1.1's lane
views (176 of 304 groups over 5 ps, the reset paths +204.6 ps, run v1), and
flat timing stopped with an error in the constraints' copy on a reference
file that named a register the top does not have. The view
session's merge (``flow/lane_view_resets.py``) failed when given the same
model twice (``no check of rst_n, ring_rst_n differs``) and when given
release 1.1's view as the second model (612 groups other than the reset
checks differ), and it stopped on ``scan_en``'s checks, which the view
without latency at the reset synchronizers' first stages changes too, until
they were kept as written (run r30). ``vdda-bars`` failed on r10's own layout (the macro's VSS bars at
6.49%, trial t1) and on a copy of the bump map with three of the four VDDA
bumps taken out, which left slices 1 to 3 with no fed strap. The capture
check failed with release 1.1's program (run r20, and its probe below), and
the cluster's shift check failed on every chain without the scan enable
register's first cycle, with ``FAIL  1 flops or latches are on no chain, such
as scan_en_held$_DFF_N_`` (run r30). The AMP bench failed on release 1.3's RTL
(run a1). The
rest were probed in run p5 on copies of run r10's routed build, and again in
run p6 on copies of run r12's. ``make probe-checks``
(``scripts/probe_checks.sh``) writes each bad input under ``build/probes/``,
runs the check's own command on it and fails unless the check exits non-zero
with the message below. It needs a routed build, so it runs neither in CI nor
in ``make signoff``.

Each probe finds the object that it spoils in the layout it is given, so it
runs on any routed build. In the netlists ``scripts/probe_query.py`` traces
a register's clock pin back through the tree to its root, and finds the gate
that drives a register's D input. The DEF probes find their pin or macro by
name. When a query finds nothing, the driver stops with a message before any
check runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Message, in run p6 unless another run is named
   * - ``clock-insertion``
     - the top's netlist with two HB4xp67 delay cells before the clock pin
       of the first falling-edge sample capture register on the tree of
       ``u_rx/clk_out`` (``sample_valid[0]``)
     - ``clk insertion 583.0 ps at the sample capture register
       sample_valid[0]$_DFF_N_/CLK, over the 452 ps that its hold allows``
       and ``clk skew 197.1 ps across the levels, over 100 ps``
   * - ``clock-insertion``
     - four delay cells before the clock pin of
       ``u_xsearch.aggressor[0]``, which must be a rising-edge register on
       the same tree
     - ``clk insertion 709.0 ps at u_xsearch.aggressor[0]$_DFFE_PP_/CLK, over
       595 ps`` and ``clk skew 323.1 ps across the levels, over 100 ps``
   * - ``flat-timing``
     - the top's netlist with ``u_lane3/rx_valid`` tied low
     - ``FLAT FAIL: no smp_valid capture in u_lane3 in func_ss``, and the
       same at TT and FF
   * - ``flat-timing-tables``
     - the func dump without lane 2's ``smp_valid`` captures at TT
     - ``FLAT TABLES FAIL: no capture in [('func_tt', 'u_lane2',
       'smp_valid')]``
   * - ``flat-timing-tables``
     - the lane's func constraints with one budget written as
       ``[expr {5 + 5}]``
     - ``FLAT TABLES FAIL: ...xtc_lane.func.sdc:40: unparsed budget ...``
   * - ``slvt-share-final``
     - the lane's final DEF with every other RVT cell renamed to its SLVT twin
     - ``FAIL  xtc_lane: SLVT 45.7% of 27597 cells, limit 32%`` and ``FAIL
       cluster: SLVT 39.9% of 138131 cells, limit 32%``
   * - ``check-floorplan``
     - the placed lane with ``ring_clk`` moved from the west edge to the east
     - ``FAIL  pin sides: 397 pins, ring_clk on east M4``
   * - ``check-cluster-floorplan``
     - the placed cluster with the receive macro flipped (FS for N)
     - ``FAIL  receive macro: at (25.44, 0.0), +0.084 um from the die's
       centre line``
   * - ``equiv-lane-final``
     - the routed lane with an AND2 swapped for an OR2, the one before the
       lowest bit of ``u_lms.coefficient`` whose D input an AND2 drives
       (``u_lms.coefficient[1]``)
     - ``equivalence check of the routed xtc_lane: exit 1, no proof``, the
       tool's answer being not equivalent
   * - ``check-views``
     - the macro's LEF with ``smp_data[5]`` moved 10 nm east
     - ``FAIL: LEF pin smp_data[5] is off the M5 tracks``
   * - ``cell-breakdown``
     - the final lane's dump with a hold buffer renamed ``eco_patch_1``
     - ``cell breakdown: final: 1 instances match no rule``
   * - ``check-spares``
     - the lane's layout and spare list without the three northmost groups
     - ``FAIL  xtc_lane: reach: farthest point of the placement area (62.8,
       156.5) um is 41.3 um from a group centre along x plus y, limit 25.0
       um`` (run sp1, on the tree stage's layout in place of a final one)
   * - ``check-abstract``
     - the lane's abstract with the first shape of its VDD pin 1 nm shorter
     - ``FAIL  PIN VDD differs`` (run r32's build)
   * - ``scan-capture-lane-final``
     - the routed lane captured by release 1.1's program, falling edge then
       rising edge
     - ``FAIL  chain 0 u_input.capture_data[48]$_DFF_N_: not controllable,
       loads the same bit as u_ring.u_node.status_copy[20]$_DFFE_PP_`` and
       ``... not observable, its captured bit is overwritten ...`` (run r20,
       on r18's lane)
   * - ``scan-capture-cluster-final``
     - the routed cluster captured with ``scan_en`` driven at the start of
       each cycle, as for a design without the scan enable register, which
       then passes every change one cycle late
     - ``FAIL  chain 0: 1269 flops (35 on the falling edge), 0 not
       controllable, 630 not observable`` (run r32's build)

``make probe-checks`` on run r32's build (release 1.4's layouts) gave
15 probes failed as expected and 0 that did not.

In run p5, on r10's layout, the insertion tables of both probes were r10's
apart from the delayed pin, and the flat slacks moved by 0.1 ps at most
(setup +4.2 ps at SS, hold +12.2 ps at FF), so each message comes from the
bad input alone. In both runs the 595 ps rule stayed quiet in the first
probe, and the 452 ps rule in the second, because it bounds the sample
capture registers alone. ``equiv-cluster-final`` runs the same script as the
lane's target and was not probed by itself.
