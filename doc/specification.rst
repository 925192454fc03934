Vasteras-XTC specification
==========================

Vasteras-XTC cancels reflections and crosstalk on four PAM4 receive lanes of a
12.8 Tb/s switch. The receive macro delivers each lane 24 equalized 8-bit soft
samples per cycle of a 1.125 GHz clock. Each lane subtracts scaled, delayed
copies of earlier decisions (four reflection taps on its own decisions, two
crosstalk taps on a neighbor's decisions), slices the result into 24 two-bit
decisions and sends the 48-bit word to the PCS. Sign-sign LMS adapts every
coefficient. A correlation search in each lane, and one across lanes in the
top, finds the echo delays that software then programs.

This document is the design's specification. Ports and registers are tabled in
:doc:`interface`, and the review of the plan is kept in :doc:`design_review`.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Cluster top
     - ``xtc_cluster``
     - one
   * - Lane partition, hardened
     - ``xtc_lane``
     - ``u_lane0`` to ``u_lane3``, one outline
   * - Receive macro, black box
     - ``rx_macro``
     - ``u_rx``
   * - Decision memory
     - ``fakeregfile_64x64`` behind ``xtc_history_ram``
     - 5 a lane, 11 in the top, 31 in all

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk``
     - ``u_rx/clk_out``, from port ``rx_refclk``
     - 0.888 ns
     - func
   * - ``ring_clk``
     - port ``ring_clk``, asynchronous to ``clk``
     - 4.0 ns
     - func
   * - ``scan_clk``
     - port ``scan_clk``, through both clock muxes
     - 5.0 ns
     - shift, capture

The modes are ``func`` (``test_mode`` = 0) and ``shift`` (``test_mode`` = 1,
``scan_en`` = 1), and ``capture``, which is shift with ``scan_en`` switching
(see Scan test). Both clock muxes in the top select ``scan_clk`` whenever
``test_mode`` is 1, whatever ``scan_en`` is, and the reset synchronizers then
hold their outputs released.

Symbols and arithmetic
----------------------

A cycle's word holds 24 symbols. Symbol k (0 to 23) of cycle word m is unit
interval t = 24m + k, so symbol 0 is the earliest. Samples are signed 8-bit
numbers at ``rx_data[8k+7:8k]``. A decision is a 2-bit code at
``dec_data[2k+1:2k]``:

.. list-table::
   :header-rows: 1

   * - Code
     - Level
     - Sign bit (code[1])
   * - 00
     - -3
     - 0
   * - 01
     - -1
     - 0
   * - 10
     - +1
     - 1
   * - 11
     - +3
     - 1

Words are counted on valid only. Word m of a lane is the m-th word with
``rx_valid`` high since the lane's ``clk`` domain left reset, starting at 0.
All delays are in UI of valid words.

For each symbol the lane forms a 14-bit signed sum in quarter sample units::

   y = 4*x - sum over active taps j of c_j * level(d_j)

where c_j is the tap's 9-bit signed coefficient and d_j the decision that the
tap reads at its delay. A tap that is not active for the word adds nothing. The
slicer compares y against the thresholds -8A, 0 and +8A, where A is the AMP
register (default 32, so the PAM4 levels sit at -96, -32, +32 and +96 sample
units)::

   d = -3 if y < -8A,  -1 if y < 0,  +1 if y < 8A,  else +3

The error is e = y - 4A * level(d), and ``err_sign`` bit k is 1 when e < 0.
We take sign(e) as +1 when e >= 0 and -1 otherwise, and sign(d) from the sign
bit.

Taps and history
----------------

The number of reflection taps is the parameter ``REFLECTION_TAPS``, which
the requirements accept from 2 to 4. The first synthesis gave 18,019, 20,490
and 23,077 cells a lane for 2, 3 and 4 taps, so the design uses 4, the count
nearest the planned 24,000 (23,578 cells once reads were served from the
snapshot). A lane then holds five memories and the cluster 31.

Each lane writes every decision word to its memories, one for each reflection
tap and one for the search, 64 words of 48 bits each (1,536 UI). Word m sits at address m mod 64. A tap with delay D reads
q = floor(D/24) words back and offsets by r = D mod 24. For word m it reads word
m - q and keeps the word it read for the previous valid word (m - q - 1). Symbol
k then takes::

   d(t - D) = cur[k - r]        if k >= r
            = prev[24 + k - r]  otherwise

A reflection tap j is active for word m when all of these hold:

- its enable bit is set,
- its delay lies in 144 to 1559 UI,
- m >= q + 1, so both words it reads were written since reset (the fill rule),
- the previous valid word was read with the same delay register value.

The last rule means that after a delay change the first word read at the new
delay contributes nothing and does not adapt. A tap's memory is read on every
valid word whose delay lies in range, whether the tap is enabled or not, so
enabling a tap with an unchanged delay makes it active at once.

Crosstalk tap t (0 or 1) of a lane is active for a word when its enable bit is
set and the top asserts ``agg_valid[t]`` with that word's window on
``agg_data[48t+47:48t]``. The top keeps the aggressor delay, the aligner and the
fill count for it. ``agg_data`` carries no meaning while ``agg_valid`` is low.

Loop budgets
------------

The stage plan below counts rising edges of ``clk`` from the edge c at which
the macro launches word m. Both loops are fixed by these stages, not by the
tools.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Edge
     - Lane stage
     - Top stage
   * - c + 0.5 (falling)
     - capture ``rx_data``, ``rx_valid``
     - capture ``smp_valid``, form the common valid
   * - c + 1
     - retime to the rising edge (e0)
     - read copies and search memories
   * - c + 2
     - read the tap and search memories (e1)
     - align the copies
   * - c + 3
     - align the taps, register ``agg_data`` (e2)
     -
   * - c + 4
     - products and partial sums (e3)
     -
   * - c + 5
     - final sum y (e4)
     -
   * - c + 6
     - decision register, ``dec_data`` (e5)
     -
   * - c + 7
     - write the lane memories, ``err_sign`` (e6)
     - register ``dec_data`` from the lanes
   * - c + 8
     - LMS count
     - write the copies and search memories, register ``err_sign``
   * - c + 9
     - LMS accumulator
     -
   * - c + 10
     - coefficient registers
     -

A memory read at the edge after a write of the same address returns the new
word.

In-lane loop. Word m - q is written at c_{m-q} + 7 and word m reads it at
c_m + 2, so q >= 6 and the shortest reflection delay is 6 x 24 = 144 UI. The
decision-to-decision loop is 6 cycles (decision, memory write, memory read,
align, product and partial sum, final sum, then slice), which is the
specification's limit.

Cross-lane loop. Word m - q is written into a copy at c_{m-q} + 8 and word m
reads it at c_m + 1, so q >= 8 with valid held high. The decision-to-decision
loop is 8 cycles (decision, top input register, copy write, copy read, align,
lane input register, product, final sum, slice), 3 cycles inside the limit of
11. The crosstalk delays still start at the specification's 264 UI, so the 3
spare cycles are left for wire stages.

Longest delay
~~~~~~~~~~~~~

With a gap of four or more empty cycles ahead of word m, every word up to m - 1
is written before word m's read, and word m - 1 can be written at the very edge
of that read. Word m reads address (m - q) mod 64, which is overwritten by word
m - q + 64. That word is written before or at the read exactly when
m - q + 64 <= m - 1, that is q >= 65. So q <= 64 is safe with any valid pattern
and q = 65 is not. The previous word m - q - 1 was read one valid word earlier,
when it was still intact. The longest delay is therefore 64 x 24 + 23 = 1559 UI
for the lane taps, the top's copies and both searches. The same bound holds in
the top, where the copies are written at c + 8 and read at c + 1. There the
worst case needs six or more empty cycles ahead of word m, and the bound is
again q <= 64.

.. list-table:: Delay ranges
   :header-rows: 1

   * - User
     - Shortest
     - Longest
   * - Reflection tap
     - 144 UI
     - 1559 UI
   * - Crosstalk copy
     - 264 UI
     - 1559 UI
   * - Lane search group (base to base + 7)
     - 144 UI
     - 1559 UI
   * - Crosstalk search group
     - 264 UI
     - 1559 UI

LMS
---

Each tap has a 20-bit signed accumulator. Its coefficient is the top 9 bits
(acc[19:11]). For every valid word in which the tap is active and not frozen,
the lane counts the symbols whose error sign agrees with the tap's decision
sign::

   n = sum over k of sign(e_k) * sign(d_j(t_k - D))      (-24 to +24)
   acc = saturate20(acc + n * 2**step)

step is LMS_CTRL[3:0], and values above 11 act as 11. The stages are the LMS
count at c + 8, the accumulator at c + 9 and the coefficient and its triple at
c + 10. Products at c + 4 use the coefficient registers as they stand before
that edge, so word m's products include word w's update when c_w <= c_m - 7
(word m - 7 with valid held high). A ring write to COEF_j loads acc with
{value[8:0], 11'b0}. If that load meets an update in the same cycle, the load
wins and the update is dropped.

Correlation search
------------------

The lane's last memory serves the search. A search sweeps groups of eight
candidate delays B_g to B_g + 7, with B_g = SEARCH_BASE + 8g (the base's low
three bits are taken as 0) and g from 0 to SEARCH_STEPS - 1. A group whose
candidates leave the delay range ends the sweep. Within a group the search reads
word m - q at B_g and keeps the previous read, as a tap does, so candidate i
takes d(t - B_g - i) from the same 48-symbol window. Because B_g mod 24 is 0, 8
or 16, every candidate stays within the two words.

A group counts DWELL words, where DWELL is SEARCH_DWELL[9:0] + 1 with a
minimum of 8. A valid word counts toward the group when it meets the fill rule
for B_g + 7 (m >= q + 1 with q = floor(B_g / 24), and the previous word read at
B_g). Words that fail it are skipped, so a search started at reset waits until
its history is full. In particular the first valid word after a start and the
first word after each change of group are read but not counted, because the
word before them was read at another base. For each candidate i the group sums::

   s_i = sum over counted words and symbols of sign(e) * sign(d(t - B_g - i))

which stays within -24,576 to +24,576. At the end of a group the eight sums are
offered in order of i to a list of four peaks kept in order of magnitude. A
candidate enters above the first entry that is empty or has a strictly smaller
magnitude, so of equal peaks the one found first stays ahead. The lowest entry
drops out. The candidates of a group enter the list one a cycle, so a read
during a group's end can show the list part way through. Done is set at the
edge at which the last candidate enters. When the last group is in,
SEARCH_STATUS shows done. A sweep with
SEARCH_STEPS = 0, or whose group 0 lies outside the range, ends at once with
done set and no peaks.

Writing SEARCH_CTRL.start starts a sweep. A start clears done and every peak
entry, and a cleared entry reads 0. A start while a sweep runs restarts
it: the peaks are cleared, words of the old sweep still in the pipeline are
discarded, and group 0 begins with the first valid word read after the start.

The top's crosstalk search works the same way on its three memories. Its row
holds all four lanes' decision words (the bit map is below). It correlates the
chosen victim lane's ``err_sign`` with the chosen aggressor lane's decisions,
counts words on the common valid, and uses the crosstalk delay range.

.. list-table:: Crosstalk search row
   :header-rows: 1

   * - Row bits
     - Memory and bits
     - Contents
   * - 47:0
     - 0, 47:0
     - lane 0 decisions
   * - 95:48
     - 0, 63:48 and 1, 31:0
     - lane 1 decisions
   * - 143:96
     - 1, 63:32 and 2, 15:0
     - lane 2 decisions
   * - 191:144
     - 2, 63:16
     - lane 3 decisions

The top
-------

The top keeps two copies of each lane's decisions (copy c holds lane c / 2).
Each copy has its own delay, enable, aligner and fill count, and works like a
reflection tap. The crossbar gives victim input v (lane v / 2, crosstalk tap
v mod 2) the aligned window of the copy that XBAR_SEL_v names. One copy may feed
several victims. ``agg_valid`` of an input is high for a word when the named
copy is active for it and the word is on the common valid.

The four bits of ``smp_valid`` are equal in every cycle. The top forms the
common valid as their AND, writes its copies and search row on it, and counts
its words on it. A cycle in which the bits differ sets the sticky bit
STATUS.valid_mismatch, and no lane gets a crosstalk window for that cycle.
Crosstalk alignment is then not guaranteed until ``rst_n`` has been applied,
because the lanes and the top have counted different words.

``top_pcs`` registers each lane's decision word to ``pcs_data[48L+47:48L]`` and
``pcs_valid[L]``, two cycles after the lane's decision register.

Register ring
-------------

The ring runs on ``ring_clk`` and passes through the top node and then lanes 0
to 3, one register stage a node, so a byte leaves a node one ``ring_clk``
cycle after it enters and a frame crosses the cluster in five cycles. A frame is
four bytes with ``ring_in_valid`` high in consecutive cycles. A cycle with
valid low ends any frame. A frame cut short that way is passed on and applies
no write. Its accepted bit and data bytes then carry no meaning.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:5
     - hop count, 0 addresses the node that receives it
   * - 0
     - 4
     - 1 write, 0 read
   * - 0
     - 3:0
     - 0. Nodes ignore them and pass them unchanged.
   * - 1
     - 7
     - accepted, set by the addressed node
   * - 1
     - 6:0
     - register address
   * - 2
     - 7:0
     - data bits 7:0
   * - 3
     - 7:0
     - data bits 15:8

The accepted bit travels with the address, so a node decides on a frame while
the address byte passes, with one register stage. Every node passes the frame
on with the hop count less one (modulo 8), so the host addresses the top with 0
and lane L with L + 1. The addressed node sets the accepted bit when it takes
the frame. A write is applied after byte 3. A read puts the register's value
into bytes 2 and 3. A frame that nobody takes leaves with the bit clear and
with its data bytes unchanged, and the host sends it again. An addressed frame
to an unmapped address is accepted, reads 0 and writes nothing. A write to a
read-only register (ID, SEARCH_STATUS, PEAK_*, XS_STATUS, XS_PEAK_*) is taken
and changes nothing. After one to a ``clk``-domain register the node refuses
``clk``-domain frames as after any write. A node never clears an accepted bit that arrives
set.

A node takes a frame only when its accepted bit arrives clear. A frame whose
bit arrives set passes the node it addresses exactly as it passes any other
node, with the hop count less one, the bit still set and the data bytes
unchanged, and no write is applied and no read is made. This holds for ID,
SCRATCH, unmapped addresses and ``clk``-domain registers alike. The host sends
its accesses with the bit clear. A frame sent with the bit set touches no
register, so the host can use it to check that the ring is unbroken or to
measure its latency, and a frame that one node has taken is never taken again
further on. Releases up to 1.2 acted on such a frame; release 1.3 defines the
rule and makes it in the metal layers of release 1.2's layouts.

Registers of the ``clk`` domain are written through a crossing. The ring side
holds the address and data, toggles a request, and the ``clk`` side applies the
write and toggles an acknowledge. Reads of ``clk``-domain registers,
configuration and status alike, are served from a snapshot. The ring side
requests snapshots one after another, the ``clk`` side captures every readable
register into holding registers and acknowledges, and the ring side copies the
holding registers. ``ring_clk`` runs at 250 MHz or slower. A snapshot
completes every 4 to 6 ``ring_clk`` cycles whenever the ``ring_clk`` period is
more than three ``clk`` periods, as at the nominal clocks. In test mode, with
one clock on both sides, it completes every 7. Because
a read always shows what the ``clk`` side holds, a reset of either domain
cannot leave a stale copy behind.

The holding registers load only at the ``clk`` edge at which the acknowledge
toggles, and the ring side copies them only at the third ``ring_clk`` edge
after that, once the acknowledge has passed both synchronizer stages. They are
therefore stable while they are copied, and every bit of a read comes from the
same capture. Seen from the ring, a read shows the ``clk`` registers as they
stood at one instant more than 3 and at most 3 plus one snapshot interval
``ring_clk`` cycles (12 to 36 ns at the nominal clocks) before the edge at which
the addressed node samples the address byte. Node n (0 for the top, L + 1 for
lane L) samples byte 1 of a frame n + 1 edges after the top samples byte 0. For
example, a read of lane 0 whose byte 0 the top samples at edge 100 is decided
at edge 102 and shows the ``clk`` side as it stood between edges 93 and 99.

A node leaves the accepted bit clear on a frame for a ``clk``-domain register
while the ``clk`` domain is in reset, while its write crossing is busy, and
until a snapshot that started after the last applied write, and after the end
of either reset, has completed. Registers of the ring domain (ID and SCRATCH)
are always taken, and so are frames to unmapped addresses, during a reset of
the ``clk`` domain too.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Every lane and the top synchronize each reset into its own domain and
into the other one, with two flip-flops, and assert their registers'
synchronous reset from the result. Each clock gate ORs its domain's
synchronized reset into its enable, so gated registers see edges during reset.
In test mode each synchronizer's output is held released, so scan shift and
capture never see a reset, and in functional mode the raw reset reaches nothing
but the first synchronizer stage.

In the cluster the lanes take ``rst_n`` from the top's synchronizer, not from
the port. All four lanes therefore leave reset in the same cycle, and the top's
own ``clk`` logic passes its reset through two more stages so that it leaves
reset together with them. The top and the lanes then count their words from the
same valid word, which the crosstalk alignment needs.

.. list-table:: What each reset does
   :header-rows: 1

   * - Reset
     - ``clk`` domain
     - Ring domain
   * - ``rst_n`` alone
     - Everything is reset: pipeline valids, word and fill counts, LMS
       accumulators and coefficients (0), configuration (reset values), search
       state and peaks, the top's copies and the sticky bit. ``dec_valid``,
       ``err_valid``, ``agg_valid`` and ``pcs_valid`` are low.
     - The snapshot and both halves of the crossings are reset. The node keeps
       passing frames and refuses ``clk``-domain registers.
   * - ``ring_rst_n`` alone
     - Only the ``clk`` halves of the crossings are reset. The datapath,
       coefficients and configuration keep running. A write whose request was
       not yet applied is dropped.
     - The node, SCRATCH, the snapshot and the crossings are reset.
       ``ring_out_valid`` is low, and frames arriving during the reset are
       lost. Reads of ``clk``-domain registers wait for the first snapshot
       after the reset.

A reset ends when the synchronizers release it. In a lane alone the first word
taken is the one launched at the second rising edge of ``clk`` after ``rst_n``
rises. In the cluster the lanes' reset passes the top's synchronizer first, so
the first word taken is the one launched at the fourth rising edge. The first
frame taken is the one whose byte 0 is sampled at the third rising edge of
``ring_clk`` after ``ring_rst_n`` rises. A frame must not straddle the end of a
ring reset, so ``ring_in_valid`` must be low at the second rising edge of
``ring_clk`` after ``ring_rst_n`` rises. On assertion, ``pcs_valid`` may still
show words at the first four rising edges after ``rst_n`` falls, and shows none
from the fifth on. In a lane alone, ``dec_valid`` and ``err_valid`` may still
show words loaded at the first two rising edges of ``clk`` after ``rst_n``
falls, and none from the third on. ``ring_out_valid`` is loaded low from the
third rising edge of ``ring_clk`` after ``ring_rst_n`` falls.

Each reset must be held low for at least 24 ns, that is 6 ``ring_clk`` cycles
or 27 ``clk`` cycles. The longest path to clear is the other domain's
synchronizer (2 ``ring_clk`` cycles), its reset of the crossing (1 cycle) and
the release of a busy handshake (3 cycles). No port takes a transfer while the
logic behind it is in reset. The first valid word in the cycle after a reset
ends is taken, and so is the first frame if it is for ID, SCRATCH or an unmapped
address. A frame for a ``clk``-domain register waits for the first snapshot
after the reset, about five ``ring_clk`` cycles after the node leaves reset, so
the first one taken has its address byte at about the eighth rising edge of
``ring_clk`` after the reset rises.

Macro interface
---------------

The macro launches samples 355 ps after the rising edge at ``clk_out`` and
holds them for 60 ps. ``clk_out`` has a 50% duty cycle. The lanes and the top
capture on the falling edge and retime to the rising edge half a cycle later.

Let L be the insertion from ``u_rx/clk_out`` to a capture register at SS. With
sign-off's 5% derates, hold at the falling edge needs::

   444 + 1.05 L + 8 + 20 <= 888 + 0.95 x 60 + 0.95 x 10    so L <= 455 ps

where 8 ps is the hold uncertainty, 20 ps the falling flop's hold time and
10 ps the pin-to-flop wire. Setup needs 355 + 0.95 x 10 + 27 + setup below
444 + 0.95 L, which holds for L above about -40 ps. The capture registers
therefore bound ``clk`` from above at 455 ps at SS, and the specification's
100 ps skew limit bounds it from below at the latest pin less 100 ps; the
595 ps insertion limit lies beyond both. The hold bound applies to the
falling-edge registers that capture the samples, and other ``clk`` pins may lie
later within the skew limit.

The timer drops any arc that starts at an output pin, so the macro's timing
views launch the samples from ``refclk``: 375 ps for a rising and 80 ps for a
falling output, which is the 20 ps ``refclk`` to ``clk_out`` arc plus the
specification's 355 and 60 ps. The timer takes the rising delay as the late
arrival and the falling one as the early one. The arc through ``clk_out`` then
lies on the capture side only. The three views hold the same numbers, so the
constraints derate the macro by 10% as a typical-only view. The early launch
then drops to 72 ps and the capture arc grows to 22 ps, and hold needs
L <= 452 ps, about 3 ps tighter than the figure above. For the same reason a
clock (``rx_refclk``) is created on the port, and ``clk`` is generated from it
at ``u_rx/clk_out``, so that the sample launches keep a clock. Created on the
port and traced through the macro's arc, ``clk`` got no clock reconvergence
credit in sign-off, and every ``clk`` path paid the derates on the whole shared
tree, about 48 ps at FF between two registers on one leaf (run c1). As a
generated clock it gets the credit.

In scan test ``rx_refclk`` is held low (see Scan test), so ``clk_out`` stands
still and ``smp_data`` and ``smp_valid`` keep the values they had. The capture
registers then load static values at each capture pulse of ``scan_clk``. No
transfer across the interface is timed in shift, and sign-off finds no launch
from the macro there.

The ``pcs_*`` budget of 400 ps counts from the mean clock arrival at the output
registers, as the port budgets do in sign-off. The output register's insertion
therefore cancels, and clock-to-output, the output buffer and the wire must fit
in 888 - 400 - 27 = 461 ps.

Clock trees
-----------

Only ``clk`` takes samples from the macro, so the 452 ps bound binds ``clk``
alone. The falling-edge sample registers in the top launch half-cycle paths
into the crosstalk search and the history, so they sit one level up the tree,
as early as the skew limit allows against the lanes, whose ``clk`` pins stand
15 ps after the strip for the crossbar's paths into them. Where a half-cycle
path still misses on the extracted wires, the timing ECO delays the leaf buffer
of its capture register, as long as that leaf's own paths keep their margin
and its registers stay within the latest ``clk`` pin, so the skew does not
grow. ``ring_clk`` takes no samples. Its tree must meet the
specification's limits at every flop and memory of the ring, in the top and in
the lanes: at most 595 ps from the ``ring_clk`` port at SS, and at most 100 ps
of skew. The ring ports' budgets count from the mean arrival at the ring's
registers, so the ring's insertion cancels in them and sets no tighter bound.

In shift both trees carry ``scan_clk``, and the chains pass between ``clk`` and
``ring_clk`` registers in every lane and in the top. Each lane was closed with
``scan_clk`` on both clock pins at the same time, and the means of its own
two trees end within 3 ps of each other. If the top's two trees parted at the
``scan_clk`` buffer, they would run about 250 ps apart to the lane pins, and
sign-off's 5% derates would take about 23 ps of the lane's 27.5 ps of hold on
its worst path between the trees (run r4). In shift each lane's ``ring_clk``
pin therefore takes ``scan_clk`` from the lane's own ``clk`` driver, through a
mux selected by ``test_mode`` beside the pin, and the ``clk`` pin gets a buffer
that matches the mux. The pin's function is unchanged: ``scan_clk`` in shift,
the ring tree in func. The divergent part is then the mux against the buffer,
a few tens of ps. The insertion script reports each lane's two pins in shift
at SS and at FF. The check on them is the flat timing in shift, which times
every path between the two trees across both levels with their extracted
wires at SS, TT and FF: the pins' spread is a means to that hold, and a fixed
bound on it read up to 9 ps while every such path met hold (run r5). The top's own paths between its two trees are
whole in the flow's timing, so hold repair covers them. The ring's strip taps
are kept within 60 ps of the lanes' ring branches in func, not padded to them,
so that the top's ring registers do not end far after its ``clk`` registers in
shift, where hold repair would fill the top's crossings past their 888 ps
bound in func. In func the two clocks are
asynchronous and these figures bind nothing.

Timing across the levels
------------------------

The top is laid out and signed off with each lane as its timing view, one
Liberty file a corner written from the routed lane, while flat timing reads
both routed netlists and their parasitics. The two must read every path
across a lane's edge alike, within 5 ps at SS and FF, or the top's ECO
repairs against one figure and flat timing judges another. The views are
written so that they do:

- The lane's 5% derates stay in the view session. The model puts them into
  the setup and hold checks at the lane's inputs, which the top cannot
  derate, and writes the arcs to the outputs and the clock tree paths plain,
  which the top derates as it does every cell.
- The clock ports have no driving cell in the view session. The data inputs'
  driving cell and the outputs' load stay in the lane's constraints for the
  lane's own sign-off, since the model counts neither.
- The top bounds ``ring_rst_n``, and ``rst_n`` into the ``ring_clk`` domain,
  by one ``clk`` period with the clock latency ignored. A check at a lane's
  input counts from the lane's clock pin, so the lane's own insertion (about
  190 ps at SS) would come off that bound. The checks of the two reset pins
  are therefore taken from a second model with no latency at the three
  synchronizer first stages that those bounds reach.
- A view puts the whole capacitance of the lane's wire behind an input at
  the pin, where flat timing also sees that wire's resistance, so a stage
  that drives a lane's pin reads slower with the views. Each lane's
  ``rst_n`` therefore takes a buffer of its own at the pin, and the top's
  reset chain drives only the top's cells. Hung along one chain, the four
  pins read lane 3's reset 5.3 ps apart from flat timing (run r22).

The top's port budgets count from the register nearest the mean clock
arrival, and with the lanes as blocks that mean covers the top's registers
alone. Counted over the lanes' registers too, it falls 23 ps later for
``clk`` at SS, so flat timing takes the reference registers that the top's
own timing takes. The scan inputs' 100 ps budget then means the same launch
time in the constraints, the ECO and flat timing, and the ECO repairs
against it with no allowance. On run r18's layouts every path across a
lane's edge agrees within 1.2 ps (run v1), and on run r25's within 3.1 ps.

The views charge the strip's paths into the lanes with the lane's derates, so
those paths and the memory reads into the history are the top's tightest in
func at SS. After its last repair the timing ECO gives the RVT and LVT cells
of every func path at SS under 15 ps their SLVT twins, which have the same
footprint and pins and need no new wire, and undoes a swap that takes a hold
path under the margin. Registers, clock cells, ties and spares keep their
flavour, and the SLVT share stays within its 32% (run r25: 63 cells, the top
at 18.5%).

Floorplan
---------

A lane of about 24,000 cells at 0.15 um2, a fifth of them scan flops at
0.36 um2, is about 3,600 um2 of cells. Its five memories add 5 x 8.36 x 28 =
1,170 um2. At 52% utilization the outline is about 9,200 um2, which is about
61 x 152 um at 1:2.5. With the synthesized four-tap lane the flow gives
64.368 x 157.680 um (1:2.45). The flow sizes the outline from the synthesized cells at
52% and keeps it until RTL freeze, when it is fixed.

The cluster runs south to north: the macro (240 x 45 um) on the south edge with
a 5 um halo, the four lanes side by side on the halo line with 9.024 um channels,
and a strip of about 32 um on the north edge for the top's logic and its 11
memories. The lane pitch of 73.392 um (a whole number of M5 tracks) lines every
lane's sample pins up with the macro's, and the die is 290.712 x 243.984 um. The copies, the crossbar and the
search memories sit at the strip's center, so 336 wires a side cross between
the center and the lanes (96 decision, 48 error sign and 192 window bits). The
lanes leave a third of their M6 tracks free over their whole height, about 770
tracks a lane, for these buses and the clock.

Within a lane the memories sit flush with the west and east core edges,
mirrored so that their pins face the datapath. Samples enter on the south edge,
decisions, error signs and windows use the north edge, and the ring enters west
and leaves east.

Since release 1.2 the pins of both levels no longer follow the placement. Release
1.1's abstracts (``views/release-1.1``) are the contract with chip integration,
and ``scripts/pin_plan.py`` turns each into a pin plan (``flow/xtc_lane.pins.def``
and ``flow/xtc_cluster.pins.def``) that holds every signal pin's edge, layer,
rectangle and place. The floorplan stage creates the pins from the plan alone, and
no later stage moves one. The top's own chains therefore start and end at fixed
north-edge ports, where release 1.1's chain heads and tails stood. Sign-off's
frozen check compares pins, their order along each edge, the outline and the
ports with release 1.1's floorplan (``views/release-1.1/*.floorplan.def``,
outline, rows, macros and signal pins of run r18's layouts).

Power
-----

VDD and VSS come from bumps on M9, with an M8 and M9 mesh and M7 straps down to
the lanes' M6 pins. The bumps are 16 um pads in columns 30 um apart, centred on
the receive macro (x = 145.44 um). The row over the macro alternates VSS and
VDDA, so VDDA has its four bumps at 30 um and 90 um either side of the macro's
centre line, one over the middle of each slice, and the macro's return current
leaves through the five VSS bumps at the slices' ends. Seven rows above, 30 um
apart, carry VDD and VSS in a checkerboard, 65 bumps in all. The map is ``bumps`` in
``flow/xtc_cluster.settings.tcl``. M8 and M9 carry power alone, in VDD and VSS
pairs of 2 um straps (the widest the rules allow) 6 um apart, with a pair
centred on each bump column. Every M9 strap is a pin along its whole length, so
that the chip's bump layer can land on any of them.

With a 60 um bump pitch and 1.6 um straps at a 10 um pitch, sign-off read 8.2%
of drop on VDD and 8.6% on VSS at the memories of the strip (run r4, fed from the
bumps). M9 has 0.4 ohm a square in sign-off, as much as M7, so the drop spreads
out from each bump. Bump rows 30 um apart and about twice the M8 and M9 metal
per micron brought the trial placements to VDD 1.07%, VSS 1.76% and VDDA 0.33%
(estimates on r4's instance powers, run r5 record). The bump layer must land
only on the straps of its bump's own net: every 16 um pad also covers two
straps of the other net. The pair centres stand at 31.44 + 6k um, with the
power strap 1.5 um west of the centre and VSS 1.5 um east.

Sign-off feeds each net at its bumps alone. A bump feeds the straps of its own
net under its pad, at points about 3.5 um apart along each, which
``scripts/bump_sources.py`` writes from the floorplan into the ``[power]``
sources of ``signoff/xtc_cluster.toml`` (``make bump-sources``). The VDD and VSS drop limit of 2.5% is
split into 2.0% in the top and 0.5% in a lane, because the two drops add. VDDA
is held to 2.0%. The memories are taken at the power that their Liberty view
gives (about 6 mW each at 1.125 GHz), above the specification's 4 mW.

The receive macro holds one slice for each lane, 60 um wide, side by side
across its 240 um, with the lane's AFE and ADC. Each slice draws a quarter of
the 80 mW, and each has its own VDDA and VSS bars on M8, five of each, between
1 um insets at the slice's edges. The drop analysis joins the centres of a
macro's supply bars to one node and draws the macro's whole current there, so
the current splits among the bars by their conductance, not by slice. With the
bars split by slice, that node reaches the grid at 30 um, 90 um, 150 um and
210 um from the macro's west edge, right under the VDDA bumps, in place of the
macro's centre alone. The bars under a pad then carry most of a slice's
current, which understates the drop of the outer bars, so sign-off's VDDA and
VSS figures at the macro are estimates. Each memory draws its current at one
point, so it gets M5 straps every 1.08 um and denser M6 and M7 straps over it
to carry the current up to M8.

Our own check, ``scripts/vdda_bars.py`` (``make vdda-bars``), bounds the drop
with each bar drawing its own share. It reads the routed cluster's VDDA wires
and vias on M7 to M9, the macro's bars from its LEF as the layout places them,
and the bump map, and solves a resistor network of the straps, the via arrays
and the bars. Each slice draws 28.6 mA (20 mW at 0.7 V), spread evenly along
its five bars, and every VDDA bump holds the straps under its pad at 0.7 V. M8
and M9 are taken at 0.401 ohm a square, the platform's value for M7, as sign-off
takes M9 (the platform's extraction rules give them 0.338 and 0.356 ohm a
square), and a V8 cut at 6.3 ohm. The macro's VSS bars are solved the same way
over the VSS wires above the macro, with the macro's return current alone and
the VSS bumps of the macro row as the feeds. That figure leaves out the
digital current on VSS, which sign-off's ir figure for VSS covers, and the
mesh north of the macro, which only lowers it. The check fails above 2.0% on
either net. Its results are estimates, because the bars and the spread of the
current come from the macro's abstract.

The first bump map had three VSS bumps in the macro row, between the slices,
and the macro's straps began with VDDA at its west edge. On run r10's layout
the check then read 6.49% on VSS at slice 3 and 5.95% at slice 0, against
1.67% in slices 1 and 2, because an outer slice's bars reached a fed strap only
at their inner end, 54.5 and 57.5 um from their far ends. The macro's straps
therefore start with a VSS strap at its west edge (x = 26.94 um), and the macro
row has two more VSS bumps, at x = 25.44 um and 265.44 um, so that every slice
has a VSS bump at either end and the row reads VSS, VDDA, VSS and so on across
the macro. The extra strap changes nothing below M9.

.. list-table:: Drop at the receive macro's bars
   :header-rows: 1

   * - Net
     - Bump map
     - Each bar drawing its share
     - Worst point
     - Whole current at the joined bar centres
   * - VDDA
     - both
     - 1.74% (12.2 mV)
     - west end of bar 0, the southmost, in every slice
     - 0.42% (2.9 mV)
   * - VSS, macro current alone
     - three VSS bumps (run r10)
     - 6.49% (45.5 mV)
     - east end of bar 4, the northmost, in slice 3
     - 4.13% (28.9 mV)
   * - VSS, macro current alone
     - five VSS bumps (floorplan trial t1)
     - 1.67% (11.7 mV)
     - bar 4 in every slice
     - 3.10% (21.7 mV)

Each VDDA bump feeds only its own slice, because a slice's straps and bars stop
at its edges, and the worst point lies 12 um south of the pad and 27.5 um west
of the nearest fed strap. With the VSS wires 40 um north of the macro and the
bumps whose pads land on them also in the network (``--vss-reach 40``), the
macro's VSS bars read 1.04% on the five-bump map.

Each bar drawing its share gives 4.2 times the joined node's drop on VDDA. The
joined VDDA figure of 0.42% compares with sign-off's 0.34% (2.40 mV on run r9,
whose grid r10 keeps). Almost all of our joined figure (2.7 of 2.9 mV) falls in
the 1.5 um of bar between the bar centres and the nearest via arrays, where the
whole 114 mA gathers, so it rests on how those few microns are modelled. Our
network puts each via array at one point on its strap's centre line, though the
array reaches to within 0.5 um of the bar centre, and sign-off meshes the grid
in its own way. The per-bar figure has no such crowding, since each slice's
current enters along the whole bar.

Scan and clock gating
---------------------

Full scan uses ``SDFHx*`` and ``SDFLx*`` flops, swapped in after the floorplan
and stitched by location after the first global placement, which fixes each
chain's flops, ports and length. A lane has 4 chains and the top 20 ports, 16
of them passed to the lanes and 4 for its own chains. Falling-edge registers
head their chains, so every shift cycle and every capture pulse of the test
program is a rising edge followed by a falling edge (see Scan test). At each
rising edge the first rising-edge flop of a chain takes the bit that the last
falling-edge flop has held since the previous falling edge, before that flop
takes the next one.

Once the clock trees are built, each chain is ordered again along them
(``flow/scan_order.tcl``). Each tree is walked depth first with the nearest
branch next. A chain starts and ends on the ``clk`` tree, on which ``scan_in``
and ``scan_out`` are timed in func: its falling-edge flops first, or else one
``clk`` flop, then its ``ring_clk`` flops, then the rest of its ``clk`` flops.
A shift hop then runs between flops of one leaf or of neighbouring leaves,
whose common tree earns the reconvergence credit, and a chain changes tree
twice at most. Its crossing back runs from the ``ring_clk`` tree into the
``clk`` tree, which is the earlier one in shift. No lockup latch is used: a crossing costs a delay cell or
two, a latch on the last hop would break the ``scan_out`` budget in func, and
the scan shift check does not model latches. Hold repair on a shift hop puts its
delay cells in front of the SI pin alone, after the flop's output forks to its
functional loads. The order used is written to
``reports/scan_chains_ordered.txt`` of each level. Clock gates (``ICGx1`` behind ``xtc_clock_gate``) take ``scan_en`` as
test enable. They gate the LMS accumulators, the search units and the
configuration banks. The scan enable changes while ``scan_clk`` is low, when the
gate's latch is open, so the rising edge of a capture pulse is gated by the
functional enable and the first rising edge of the unload passes again.

Scan test
---------

The test program sets ``test_mode`` to 1 before the first shift and keeps it
there until after the last capture. ``scan_en`` is 1 while the chains shift and
0 for each capture pulse, and ``scan_clk`` is the only clock that runs. Through
the whole test ``rst_n`` and ``ring_rst_n`` are held high, and ``rx_refclk``
and ``ring_clk`` are held low. A reset applied after the test, with
``test_mode`` low again, brings the cluster back to its functional state.

Each mode's constraints follow from this:

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, one ``clk`` period (888 ps) to the synchronizers' first
       stages, no hold check
     - held high
   * - ``scan_in*``
     - 100 ps input budget on ``clk``
     - 2.0 ns input budget on ``scan_clk``
   * - ``scan_out*``
     - 444 ps output budget on ``clk``
     - 2.0 ns output budget on ``scan_clk``
   * - ``test_mode``
     - held low
     - held high
   * - ``scan_en``
     - held low
     - high while shifting and low for each capture pulse, changing at most
       2.0 ns after a rising edge of ``scan_clk``
   * - ``rx_refclk``, ``ring_clk``
     - clocks
     - held low

In shift the resets never change, so the synchronizers' first stages load a
constant 1 at each capture, and their outputs are held released by
``test_mode``. Both reset ports are therefore constants in the shift
constraints and carry no path there.

The top takes ``scan_en`` into one register on the falling edge of its
``clk``, which is ``scan_clk`` in test, and drives every scan enable from that
register ANDed with ``test_mode``: its own flops' and clock gates' and the four
lanes' ``scan_en`` pins. This register is the one flop of the design that no
chain passes through, spares aside. The test program changes ``scan_en`` at most
2.0 ns after a rising edge of ``scan_clk``, counted like the other scan
budgets from the mean clock arrival. The register takes the change at the
falling edge that follows, the rising-edge registers and the clock gates take
it at the next rising edge, half a period later, and the falling-edge registers
at the falling edge after that. A capture pulse is therefore a rising edge
followed by a falling edge, and so is every load and unload cycle.
The register holds what it last took, 0 after functional operation, so after
``test_mode`` rises the program gives one ``scan_clk`` cycle with ``scan_en``
high before the first load cycle. That cycle's rising edge captures, and the
load that follows replaces what it took.

Take a lane chain that starts with the sample capture registers F1 to F34 and
goes on with R1 to R1233 on the rising edge. In every load cycle R1 takes F34's
bit at the rising edge and F34 takes F33's at the falling edge, so after 1267
cycles each flop holds a bit of its own. The program lowers ``scan_en`` after
the rising edge of the last load cycle. At the capture pulse the rising-edge
registers load their D inputs from the loaded state, and then the falling-edge
registers load theirs. The program raises ``scan_en`` after the capture
pulse's rising edge, and in the first unload cycle R1 takes F34's captured bit
before the falling edge loads F34 again. Every register is therefore both
controllable and observable.

The capture constraints (``constraints/xtc_cluster.capture.sdc``) are the
shift constraints with ``scan_en`` free and budgeted at 0 to 2.0 ns after the
rising edge, so every path into a scan enable, a clock gate's test enable and
a functional D input is timed at the 5.0 ns ``scan_clk``, beside every shift
path. The layout of both levels is timed in func and capture, and sign-off
times the cluster in func, shift and capture. A lane's ``scan_en`` pin gets 0
to 1.0 ns after the falling edge in its own capture constraints, the top's
share of the half period, and the lane's timing views keep the checks of
``scan_en``, so the top's timing follows the enable into each lane. In func
``test_mode`` holds every scan enable low whatever ``scan_en`` does.

In func ``scan_en`` is low and no flop takes its scan input. We still time the
scan ports like the other ``clk`` ports, so that no path of the cluster is left
untimed in func. The chains start at the falling-edge sample registers, so a
scan input has half a period less the uncertainty and the budget, 444 - 27 -
100 = 317 ps, from the port to the register's clock pin, counted from the mean
clock arrival as every port budget is, and the register's setup comes out of
that. These budgets do not add up across clusters: a ``scan_out`` of one
cluster joined to the ``scan_in`` of another needs about 640 ps of half-cycle
path, so the chip must time joined chains in its shift mode and not in func
(see the integration notes).

Spare cells
-----------

Both levels carry spare cells, so that a late logic fix can be made in the
metal layers alone, by joining gates that already stand in the layout. They
are added by ``flow/spares.tcl`` in the placement stage of each level, right
after the timing-driven global placement and before repair and detailed
placement. Every spare cell is named ``spare_<group>_<type>``, for example
``spare_7_nand``, and its tie cells and their nets
``spare_<group>_tie_<n>`` and ``spare_<group>_low_<n>``, so that later stages
and checks find them by name.

A group holds the types that the logic uses most, in the size and threshold
voltage most used, counted in the final netlists of both levels of run r18.
ASAP7 has no mux cell, so the group has an AO22, which makes a 2:1 mux with
one of its inverters, and an AO32, the logic's most used gate after the
inverter. All cells are RVT, which most of the logic is, so the
spares do not add to the SLVT share.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - In a group
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 1
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
   * - AOI, OAI
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``
     - 1 each
   * - XOR
     - ``XOR2x2``
     - 1
   * - mux
     - ``AO22x1``, ``AO32x1``
     - 1 each
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - clock gate
     - ``ICGx1_ASAP7_75t_R``
     - 1
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 3

Groups stand on a grid over each level's placement area. In a lane that is
its rows, which the floorplan has already cut around the memories and their
halos. In the top it is the rows of the strip above the lanes, where global
placement puts the top's logic, less the memories and their halos. The
channels between the lanes and the side margins take only buffers and get
no group. The grid divides the area into cells of at most 22 um on a side,
and each group is placed as near the middle of its cell as the rows allow.
A point of a cell then lies at most 22 um from the middle along x plus y,
which leaves 3 um of the 25 um reach for moving a group off a halo. A group
keeps 2 um from the core's edges and from the strip's lower edge.

To place a group, the script looks for free rows around its grid point: every
position on the rows within a growing reach where all its cells fit inside
the area, and among those nearest the point, the one that overlaps the
globally placed cells least. Detailed placement then legalizes the group
with the rest. Where a grid point falls on a memory pair in the top, its
group moves into the gap between pairs or to the rows below the memories, and
grid points that end within 11 um of another group are dropped. Any point of
the area that is then still out of reach gets a group of its own. On r18's
floorplans the lane has 3 by 8 grid cells of 20.7 x 19.4 um and 24 groups,
and the top's strip 14 by 2 cells of 20.6 x 17.0 um and 25 groups, three of
them under the memories and ten in the gaps between them (run sp1).

Every input of a spare cell is tied low, to one of the group's three tie
cells, each driving at most 16 pins. The spare gates, the clock gate, the
ties and their nets are set dont_touch, so that repair, buffering and the
sharing of tie cells in the cluster's timing ECO leave them alone. The spare
flop is left free, because the clock tree stage must move its clock pin
like any other register's.

The spare flop's ``CLK`` pin is on the level's ``clk`` net from the start: the
lane's ``clk`` port, and in the top the output of the clock mux behind
``u_rx/clk_out``. The clock tree stage therefore takes it as a sink, moves it
to the leaf of its region and balances it with the other registers. Its
``D``, ``SE`` and ``SI`` are tied low and ``QN`` is left open, and the scan
stitch and the floorplan checks pass over spare flops, so they are on no
chain. The spare clock gate has ``CLK``, ``ENA`` and ``SE`` tied low and
``GCLK`` open, and the clock tree stage leaves it out of its gate copies. A
fix that uses it joins its ``CLK`` to a ``clk`` leaf net, its ``SE`` to
the other gates' test enable, its ``ENA`` to the enable together with the domain's reset term
as at every other gate, and its ``GCLK`` to the registers it gates.

The finish stage of each level writes ``reports/spares.txt``, one line a
cell with its name, cell, centre in um, group and the change that used it
(``-`` while unused), from the final layout, and ``make handoff`` delivers
both lists. ``make check-spares`` holds the final layout of each level to
these rules. A spare that a change has used counts as logic there, so the
reach and the share are those of the spares still unused. The reach is held
for the groups' centres and for each cell type on its own, because a change
takes a type out of one group and can leave a point out of that type's reach
where the groups are sparse, at the edges.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A late logic fix is made on a released layout without moving a cell. Release
1.3's change is made this way, by ``eco/release-1.3.mk``, which the present
build leaves out and which runs at commit ``17cd70b``. There make
rebuilds the release from its own commit in ``build/release-1.2`` and stops
unless its routed files equal those listed in
``views/release-1.2/layout.sha256``. The release is extracted from the clone's
history, so a clone without commit ``83281d4`` cannot build it, and since
every hashed file begins with the version line of the tool that wrote it, a
tool update also stops the build. Each level then takes its patch files
from ``eco/``, one change a file, in order. A patch names the spare cells it
uses and, for every pin it moves, the net the pin leaves and the net it
joins, so that a patch written for another layout stops at its first pin.

``flow/change_route.tcl`` makes the connections, removes the wires of every
net that gains or loses a pin, and holds all other nets by copying their
wires as special wires, which the router neither moves nor rips up. It then
routes the changed nets on M2 to M4 alone, so V4 and every layer above stay
as they are, and gives the held nets their own wires back. No cell is added,
removed, moved or resized, fill included. No antenna diode could be added
either, but ASAP7 sets no antenna rule, so none is needed. A patch must cut
the logic where the nets it changes lie below V4, because a changed net loses
all its wires, and the script stops on a changed net with wires from V4 up.
Loads stay on their sized drivers: a patch puts the spare gates ahead of the
driver of a wide net rather than making a spare drive it.
``flow/xtc_lane.change.tcl`` and ``flow/xtc_cluster.change.tcl`` then check
the placement, the grid and the router's rules, and write the netlist, the
parasitics, the spare list and the slack and path reports, as the finish
stages do. The lane's GDS and timing views are rebuilt from that layout, and
the cluster's change runs on the new lane views.

Sign-off holds a change to this: its ``[frozen]`` table starts from the
release's final layout and keeps the cells in place (``base_layers``), the
pins, their order, the outline and the ports, and every wire and via from V4
up. ``files.synth`` is the new RTL's synthesis, so ``equiv`` and ``rtl``
compare the changed layout with the new RTL. A change that adds registers,
such as release 1.4's, needs a build from the RTL through every stage, which
keeps release 1.1's pins, their order, the outline and the ports.
