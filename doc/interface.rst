Ports and registers
===================

Everything here can be seen at the ports of ``xtc_lane`` and ``xtc_cluster``,
or read through the register ring. Timing is given in rising edges of ``clk``
from the edge c at which the macro launches a word, as in the stage plan of
:doc:`specification`.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - main clock (``scan_clk`` in shift)
   * - ``ring_clk``
     - in
     - 1
     - west
     - ring clock (``scan_clk`` in shift)
   * - ``rst_n``
     - in
     - 1
     - south
     - ``clk`` domain reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring domain reset, active low, asynchronous
   * - ``rx_data``
     - in
     - 192
     - south
     - samples, symbol k at bits 8k+7:8k, captured on the falling edge
   * - ``rx_valid``
     - in
     - 1
     - south
     - word valid, captured with ``rx_data``; ``rx_data`` carries no meaning
       while it is low
   * - ``dec_data``
     - out
     - 48
     - north
     - decisions of word m, from the register loaded at c + 6
   * - ``dec_valid``
     - out
     - 1
     - north
     - ``dec_data`` holds a word
   * - ``err_sign``
     - out
     - 24
     - north
     - error signs of word m, from the register loaded at c + 7
   * - ``err_valid``
     - out
     - 1
     - north
     - ``err_sign`` holds a word
   * - ``agg_data``
     - in
     - 96
     - north
     - aligned aggressor windows for crosstalk taps 0 and 1, taken at c + 3
   * - ``agg_valid``
     - in
     - 2
     - north
     - the window of tap t is valid for word m, taken at c + 3
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - west
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - east
     - ring bytes to the next node, one ``ring_clk`` later
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south, north
     - scan chains (``scan_out`` is 0 until the chains are stitched)

All outputs come straight from registers and all inputs go straight into
registers, apart from the clocks, resets and test controls.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rx_refclk``
     - in
     - 1
     - reference clock to the macro, which returns ``clk`` at ``clk_out``
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asynchronous
   * - ``pcs_data``
     - out
     - 192
     - lane L's decision word at bits 48L+47:48L, from the register loaded at c + 8
   * - ``pcs_valid``
     - out
     - 4
     - lane L's word is valid
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - ring clock and reset
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring bytes from the host, 1.8 ns after ``ring_clk``
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring bytes to the host, valid 2.0 ns before the next ``ring_clk``
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1, 1, 1
     - scan clock and controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - bits 4L+3:4L are lane L's chains, bits 19:16 the top's

Receive macro pins
------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Meaning
   * - ``refclk``
     - in
     - 1
     - reference clock
   * - ``clk_out``
     - out
     - 1
     - recovered clock, 0.888 ns, 50% duty cycle, root of the ``clk`` tree
   * - ``smp_data``
     - out
     - 768
     - lane L's samples at bits 192L+191:192L, launched 355 ps after
       ``clk_out`` rises, held 60 ps
   * - ``smp_valid``
     - out
     - 4
     - lane L's valid, timed like ``smp_data``. The four bits are equal in
       every cycle.
   * - ``VDDA``, ``VSS``
     - supply
     - 1, 1
     - analog supply and shared ground, M8 over the body

The macro's model reads its samples and valids from the package
``rx_macro_feed`` that the testbench fills. At 26.5625 GBd the valid is high
in 425 cycles of every 432.

Register map of a lane
----------------------

Registers are 16 bits. The domain column says where a register lives: ring
registers are always accepted, ``clk`` registers follow the rules in
:doc:`specification`. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields (reset value)
   * - 0x00
     - ID
     - R
     - ring
     - 0x584C
   * - 0x01
     - SCRATCH
     - RW
     - ring
     - 15:0 (0)
   * - 0x04
     - AMP
     - RW
     - clk
     - 7:0 level amplitude A (32)
   * - 0x05
     - LMS_CTRL
     - RW
     - clk
     - 3:0 step (4); 7:4 freeze for reflection taps 0 to 3, bit 4 + j for tap
       j (0); 9:8 freeze for crosstalk taps 0 and 1 (0)
   * - 0x10 + j
     - TAP_CTRL_j, j = 0 to 3
     - RW
     - clk
     - 10:0 delay in UI (0); 15 enable (0)
   * - 0x14 + t
     - XTAP_CTRL_t, t = 0, 1
     - RW
     - clk
     - 15 enable (0)
   * - 0x18 + j
     - COEF_j
     - RW
     - clk
     - read: the coefficient, sign-extended from 9 bits (0); write: loads
       acc = {value[8:0], 11'b0}
   * - 0x1C + t
     - XCOEF_t
     - RW
     - clk
     - as COEF_j, for crosstalk tap t
   * - 0x20
     - SEARCH_CTRL
     - W
     - clk
     - 0 start (reads 0)
   * - 0x21
     - SEARCH_BASE
     - RW
     - clk
     - 10:3 base delay in UI, bits 2:0 read 0 (0)
   * - 0x22
     - SEARCH_STEPS
     - RW
     - clk
     - 7:0 groups (0)
   * - 0x23
     - SEARCH_DWELL
     - RW
     - clk
     - 9:0 words less one, at least 7 in effect (0)
   * - 0x24
     - SEARCH_STATUS
     - R
     - clk
     - 0 busy; 1 done (0)
   * - 0x28 + 2k
     - PEAK_DELAY_k, k = 0 to 3
     - R
     - clk
     - 10:0 delay in UI; 15 entry valid (0)
   * - 0x29 + 2k
     - PEAK_VALUE_k
     - R
     - clk
     - 15:0 signed sum (0)

The map is drawn for ``REFLECTION_TAPS`` = 4, the value the design uses. With
fewer taps the addresses and freeze bits of the missing taps are unmapped, and
the crosstalk taps keep theirs.

Register map of the top
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields (reset value)
   * - 0x00
     - ID
     - R
     - ring
     - 0x5854
   * - 0x01
     - SCRATCH
     - RW
     - ring
     - 15:0 (0)
   * - 0x02
     - STATUS
     - R, W1C
     - clk
     - 0 valid_mismatch, sticky; a write with bit 0 set clears it (0)
   * - 0x10 + c
     - COPY_CTRL_c, c = 0 to 7
     - RW
     - clk
     - 10:0 delay of copy c, which holds lane c / 2 (0); 15 enable (0)
   * - 0x18 + v
     - XBAR_SEL_v, v = 0 to 7
     - RW
     - clk
     - 2:0 copy that feeds lane v / 2, crosstalk tap v mod 2 (0)
   * - 0x20
     - XS_CTRL
     - RW
     - clk
     - 0 start (reads 0); 3:2 victim lane (0); 5:4 aggressor lane (0). A start
       uses the lanes written with it.
   * - 0x21 to 0x24
     - XS_BASE, XS_STEPS, XS_DWELL, XS_STATUS
     - as the lane's
     - clk
     - as the lane's search registers
   * - 0x28 to 0x2F
     - XS_PEAK_DELAY_k, XS_PEAK_VALUE_k
     - R
     - clk
     - as the lane's peaks

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write to COEF_j while tap j adapts
     - The accumulator takes the written value in the cycle the write crosses.
       An update in that cycle is dropped. Later updates start from the new
       value.
   * - Delay change while a tap runs
     - The new delay applies from the first word read after the write crosses.
       Words already read finish with the old delay. The first word at the new
       delay neither contributes nor adapts.
   * - Search start while a search runs
     - The sweep restarts at group 0 with the settings as they stand. The peaks
       are cleared and in-flight words of the old sweep are discarded.
   * - Search settings written while a search runs
     - They take effect at the next start. The running sweep keeps its own
       copies.
   * - Write to AMP, LMS_CTRL, an enable or XBAR_SEL while words flow
     - Which word in flight first uses the new value is free, but each word
       uses one value. Its decisions and error signs use one AMP, and its LMS
       update one step and one freeze.
   * - Frame for a ``clk`` register while that domain is in reset
     - Not accepted. ID and SCRATCH are still accepted.
   * - Frame for a ``clk`` register while the node's write crossing is busy
     - Not accepted, for reads and writes alike.
   * - Frame whose accepted bit arrives set at the node it addresses
     - Passed on as a frame for another node: hop count less one, the bit
       still set, the data unchanged. No write is applied and no read is
       made, whatever the address (release 1.3 on).
   * - Two frames back to back
     - Both are handled. After a ``clk``-domain write, every frame for a
       ``clk``-domain register is refused until the write has crossed and a
       later snapshot has completed, about 8 to 10 ``ring_clk`` cycles after
       the node samples the write's byte 3, and about twice that in test mode,
       and must be sent again. A read that is taken always shows the write.
   * - Read of a ``clk`` register while the datapath changes it (a coefficient
       while its tap adapts, search status and peaks)
     - Every bit comes from one capture of the ``clk`` side, taken 12 to 36 ns
       before the node samples the address byte at the nominal clocks, as
       :doc:`specification` gives under Register ring.
   * - Unequal ``smp_valid`` bits
     - The sticky bit is set. The top writes no copy and sends no window for
       that cycle. A lane with its own valid high still decides the word with
       its reflection taps.
   * - STATUS clear while the mismatch recurs
     - The set wins.
   * - Read of an address being written in the same cycle
     - Never issued by the design, because delays stay within the ranges of
       :doc:`specification`. A delay outside its range makes the tap or copy
       inactive.
