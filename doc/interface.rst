Interface
=========

This page gives what is seen at the ports and registers of ``eq_top`` and
``eq_channel``. The arithmetic behind the soft symbols is in the data path
page. Times are in cycles of the named clock.

Clocks and resets
-----------------

=============  ==========  ===================================================
Clock          Frequency   Use
=============  ==========  ===================================================
``clk_tx``     1.5 GHz     top transmit side, history, FIFO write sides
``clk_cfg``    750 MHz     ``clk_tx`` divided by 2 in the top, AXI4-Lite
``clk_rxN``    1.5 GHz     channel N, from its ADC, asynchronous to the rest
``scan_clk``   200 MHz     scan shift only
=============  ==========  ===================================================

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` followed by one more flop on the domain clock, so the reset that
the logic sees rises and falls on its own clock edge. A reset must be held for
at least 4 cycles of its clock with the clock running. Every clock gate is held
open while its domain is in reset, so synchronously reset flops behind it see
edges. A channel's clk_tx gate is also opened for two clk_tx cycles when
``rst_rxN_n`` falls, which takes the partition's FIFO write side into reset
(see ``rst_rxN_n`` below).

During a joint reset (``rst_tx_n`` and ``rst_cfg_n`` both asserted) the
divider stops clk_cfg, and the clk_cfg domain's ``reset_sync`` may have had no
edge since ``rst_cfg_n`` fell. The divider therefore holds that domain in
reset from the stop through the first clk_cfg edge after the restart, with two
clk_tx flops that change only at clk_tx edges between clk_cfg edges. The
domain starts from its reset state whatever its flops held, and no bridge
raises ``reg_req`` before an AXI4-Lite transfer asks for it.

=============  ===========================================================================
Reset          What a reset of this domain alone does
=============  ===========================================================================
``rst_rxN_n``  Partition N's clk_rx logic returns to its reset state: taps to the start
               values, update count to 0, partition registers to reset values,
               ``reg_ready`` low, ``soft_valid`` low, the FIFO read side in reset. The
               FIFO write side is held in reset too (it sees the read side's reset
               through a ``reset_sync``) and discards window symbols. With
               ``CHAN_EN[N]`` at 0 the write side takes the reset in the two cycles
               that the gate opens for it and keeps it until the gate opens again, so
               the reader stays idle after the release, with no error, and the FIFO
               starts as after any reset once ``CHAN_EN[N]`` is set. Other channels,
               the history and the AXI4-Lite slave keep running. ``softN_valid`` is low
               from the third rising edge of clk_rxN after ``rst_rxN_n`` falls. An
               access to the channel's registers ends with SLVERR while the bridge
               sees ``reg_ready`` low, and the first access that completes after the
               release finds the reset values.
``rst_tx_n``   The history pointers, the window readers, the ``txsN`` port registers and
               every partition's FIFO write side are reset. Every FIFO read side is then
               held in reset as well, so each canceller holds zero until its FIFO
               restarts. ``STATUS.started`` of every partition reads 0 meanwhile, and the
               reset sets no FIFO error. ``txw_valid`` is low until each enabled
               channel's history holds its window again. No ``txsN_valid`` is taken
               before port cycle 0, so a low cycle during the reset sets no gap bit.
               ``clock_div2`` is not reset (it is reset only while ``rst_tx_n`` and
               ``rst_cfg_n`` are both low), so clk_cfg and the AXI4-Lite slave keep
               running.
``rst_cfg_n``  The AXI4-Lite slave, the top registers and the register bridges are
               reset. ``CHAN_EN`` returns to 0, which closes every channel gate, so the
               channels' histories stop and their windows become invalid. Every
               partition then sees its FIFO writer stop and sets ``STATUS.fifo_error``.
               The gap bits return to 0. Partition registers keep their values.
=============  ===========================================================================

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite
ready outputs, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the second
clk_cfg edge after ``rst_cfg_n`` falls until the slave leaves reset at the third
clk_cfg edge after ``rst_cfg_n`` rises. A transfer that waits at the release
has its ready outputs raised at the fourth clk_cfg edge, so its handshake is at
the fifth. After a joint reset they are low from the first clk_cfg edge after
the restart. A partition never raises ``reg_ack`` while its clk_rx domain is in
reset.

The first transmit symbol taken after a clk_tx reset is the one on
``txsN_sym`` at the fourth rising edge of clk_tx after ``rst_tx_n`` rises. It
is port cycle 0 in the window rules below.

``cfg_phase`` is high in the clk_tx cycle that begins with a rising edge of
clk_cfg and low in the other one, so a master on clk_tx that samples
``cfg_phase`` high knows that its next clk_tx edge is a rising edge of clk_cfg.

Ports of ``eq_top``
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 6 10 8 36

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk_rx0`` .. ``clk_rx3``
     - in
     -
     - south
     - ADC clocks
   * - ``rst_rx0_n`` .. ``rst_rx3_n``
     - in
     -
     - south
     - channel resets, active low
   * - ``adcN_x_i``, ``adcN_x_q``, ``adcN_y_i``, ``adcN_y_q`` [11:0]
     - in
     - clk_rxN
     - south
     - two 6-bit samples, earlier in [5:0]
   * - ``softN_x_i``, ``softN_x_q``, ``softN_y_i``, ``softN_y_q`` [5:0]
     - out
     - clk_rxN
     - north
     - soft symbols, 6-bit two's complement
   * - ``softN_valid``
     - out
     - clk_rxN
     - north
     - soft symbols valid
   * - ``clk_tx``
     - in
     -
     - east
     - transmit clock
   * - ``rst_tx_n``, ``rst_cfg_n``
     - in
     -
     - east
     - resets, active low
   * - ``txsN_sym`` [7:0], ``txsN_valid``
     - in
     - clk_tx
     - east
     - transmit symbols of channel N
   * - ``s_axi_awaddr`` [15:0], ``s_axi_awvalid``
     - in
     - clk_cfg
     - east
     - AXI4-Lite write address
   * - ``s_axi_awready``
     - out
     - clk_cfg
     - east
     -
   * - ``s_axi_wdata`` [31:0], ``s_axi_wstrb`` [3:0], ``s_axi_wvalid``
     - in
     - clk_cfg
     - east
     - AXI4-Lite write data
   * - ``s_axi_wready``
     - out
     - clk_cfg
     - east
     -
   * - ``s_axi_bresp`` [1:0], ``s_axi_bvalid``
     - out
     - clk_cfg
     - east
     - AXI4-Lite write response
   * - ``s_axi_bready``
     - in
     - clk_cfg
     - east
     -
   * - ``s_axi_araddr`` [15:0], ``s_axi_arvalid``
     - in
     - clk_cfg
     - east
     - AXI4-Lite read address
   * - ``s_axi_arready``
     - out
     - clk_cfg
     - east
     -
   * - ``s_axi_rdata`` [31:0], ``s_axi_rresp`` [1:0], ``s_axi_rvalid``
     - out
     - clk_cfg
     - east
     - AXI4-Lite read data
   * - ``s_axi_rready``
     - in
     - clk_cfg
     - east
     -
   * - ``cfg_phase``
     - out
     - clk_tx
     - east
     - clk_cfg phase, see Clocks and resets
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     -
     - west
     - scan control
   * - ``scan_in`` [35:0]
     - in
     - scan_clk
     - west
     - chains 0-7 channel 0, 8-15 channel 1, 16-23 channel 2, 24-31 channel 3, 32-35 top
   * - ``scan_out`` [35:0]
     - out
     - scan_clk
     - west
     - as ``scan_in``

The top registers each channel's ADC buses and soft outputs once on clk_rxN,
so at the top's ports the first sample after a channel reset is the one on the
bus at the third rising edge of clk_rxN after ``rst_rxN_n`` rises, and soft
symbols appear one cycle later than at the partition. These port registers
have no reset.

Ports of ``eq_channel``
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 44 8 10 38

   * - Port
     - Dir
     - Clock
     - Description
   * - ``clk_rx``, ``rst_rx_n``
     - in
     -
     - receive clock and reset
   * - ``adc_x_i``, ``adc_x_q``, ``adc_y_i``, ``adc_y_q`` [11:0]
     - in
     - clk_rx
     - two samples, earlier in [5:0]
   * - ``soft_x_i``, ``soft_x_q``, ``soft_y_i``, ``soft_y_q`` [5:0]
     - out
     - clk_rx
     - soft symbols
   * - ``soft_valid``
     - out
     - clk_rx
     -
   * - ``clk_tx``, ``rst_tx_n``
     - in
     -
     - transmit clock (behind the channel gate) and reset
   * - ``txw_sym`` [7:0], ``txw_valid``
     - in
     - clk_tx
     - window symbol, one per cycle
   * - ``reg_req``, ``reg_write``, ``reg_addr`` [7:0], ``reg_wdata`` [15:0]
     - in
     - async
     - register request, held
   * - ``reg_ack``, ``reg_ready``, ``reg_rdata`` [15:0]
     - out
     - clk_rx
     - acknowledge, domain out of reset, read data
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     -
     - scan control
   * - ``scan_in`` [7:0], ``scan_out`` [7:0]
     - in/out
     - scan_clk
     - eight chains

Sample 0 is the bus value at the fourth rising edge of clk_rx after ``rst_rx_n``
rises, and cycle 0 begins with that edge. The soft symbol of symbol ``t`` is on
the soft ports in cycle ``t + 8``. ``soft_valid`` is high in that cycle when
``CTRL.chan_on`` was 1 in every cycle from ``t + 1 - c`` to ``t + 7``, with
``c = TAPS / 2`` rounded down. This is the window of the update candidates (data
path page, Selection of updates), in which the butterfly reads no sample from
before its gate last closed. The soft outputs are zero while ``soft_valid`` is
low. After a reset ``soft_valid`` is low in cycles 0 to 7 and, with ``chan_on``
left at 1, high from cycle 8 on.

A write of ``CTRL`` changes ``chan_on`` at the clk_rx edge that takes it. With
that edge as edge 0, ``soft_valid`` responds at these edges:

======================  =================  =======================================
Write                   ``soft_valid``     Edge (``TAPS`` = 3, 7, 8)
======================  =================  =======================================
clears ``chan_on``      low from           1
sets ``chan_on``        high from          ``c + 7`` (8, 10, 11)
======================  =================  =======================================

The first symbol marked valid after a set is the one that the input register
takes at edge ``c - 1``. For example, at ``TAPS`` = 3 a write that clears
``chan_on`` and one that sets it 20 cycles later keep ``soft_valid`` low for 27
cycles.

Transmit window FIFO
--------------------

Each partition has a 16-entry asynchronous FIFO from clk_tx to clk_rx with Gray
pointers and two-flop synchronizers. Each entry is ``{txw_valid, txw_sym}``.
The writer writes one entry per clk_tx cycle while neither side is in reset,
and discards symbols while the reader is in reset. Entries are numbered from
0, the first that the writer takes after it leaves reset. The reader starts in
the cycle after its view of the fill reaches 4, and from then on reads one entry
every clk_rx cycle without looking at the empty flag, so the window's latency
is fixed from the start. The entry presented in clk_rx cycle ``n`` is the
window symbol paired with receive symbol ``n + 2``. Before the start, and
after an error until the next start, the FIFO presents zero symbols that are
not valid.

The reader presents entry 0 first. Let ``E`` be the first clk_rx edge after
the clk_tx edge that writes entry 3. Entry 0 is presented in the cycle that
begins at the fourth clk_rx edge after ``E``, or at the fifth when the
synchronizer takes the write pointer one edge late. ``STATUS.started`` rises at
the same edge. When the started reader sees the FIFO empty in a cycle, the
edge that ends that cycle lowers ``STATUS.started`` and the reader presents
zero symbols that are not valid. ``STATUS.fifo_error`` is set at the next edge.

If the reader sees the FIFO empty after the start, ``STATUS.fifo_error`` is
set, the reader stops without advancing and starts again in the same way. If
the writer sees the FIFO full, it stops writing and holds a drain flag until it
sees the FIFO empty. The reader takes the drain flag as an error, discards the
remaining entries and starts again once the writer writes again. Note that a
stopped clk_rx is only noticed after its clock returns, so up to 3 entries
read before the error is flagged are late.

With equal clock rates and a sweep of clk_rx phases against clk_tx, the writer
was seen to hold at most 10 entries and the reader a steady 5 (simulation of
the FIFO alone). This leaves room for about 5 symbols of accumulated phase
drift in either direction before an error (design review, S3).

Register handshake
------------------

The top's ``reg_bridge`` and the partition's ``chan_regs`` use a four-phase
handshake. The bridge sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then
raises ``reg_req``. The partition synchronizes ``reg_req`` into clk_rx, performs
the access, drives ``reg_rdata`` and raises ``reg_ack``. The bridge
synchronizes ``reg_ack``, takes ``reg_rdata``, lowers ``reg_req``, and waits for
``reg_ack`` to fall. ``reg_write``, ``reg_addr`` and ``reg_wdata`` hold until
``reg_ack`` is low again. ``reg_rdata`` holds while ``reg_ack`` is high.

Rules that keep a stale request or acknowledge from completing an access:

* The partition accepts a request only after it has seen ``reg_req`` low since
  its own reset.
* After a reset of either side, the bridge answers SLVERR until it has seen
  ``reg_req`` and ``reg_ack`` both low.
* An access that has not been acknowledged 256 clk_cfg cycles after
  ``reg_req`` rose times out with SLVERR. At the ports, its SLVERR response is
  raised at the 261st clk_cfg edge after the AXI4-Lite handshake. A write that
  times out may still be made when the partition takes the standing request,
  and a read that times out returns 0. The bridge then keeps ``reg_req``
  high, and answers SLVERR to further accesses of that channel, until
  ``reg_ack`` rises or ``reg_ready`` falls. Only then does it lower ``reg_req``
  and wait for ``reg_ack`` to fall (design review, S4).
* An access to a partition whose ``reg_ready`` is low ends with SLVERR at once.
  If ``reg_ready`` falls while a request is pending, the access ends with
  SLVERR and the bridge lowers ``reg_req``.
* An access that finds ``reg_ack`` still high from the previous access waits
  for it to fall. If it has not fallen within 256 clk_cfg cycles, the access
  ends with SLVERR and the bridge counts as reset.

A partition access that ends with SLVERR reads 0.

A channel reset can meet an access in flight. A write that meets it ends with
OKAY or SLVERR, and the register holds its reset value after the reset either
way. A read that meets it ends with OKAY and the register's value, or with
SLVERR and 0, and never returns a value that the register did not hold.

AXI4-Lite slave
---------------

The slave handles one transfer at a time, in the order in which they are
offered. It accepts a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high, raising both ready outputs for one cycle, and a read when
``s_axi_arvalid`` is high. A write counts as offered only once its data is
valid too, so a read offered while a write waits for its data is taken first. A
write and a read offered in the same cycle are taken write first, so the read
returns the written value. No new transfer is accepted until the response of
the last one has been taken. Byte strobes are not supported: a write with any
``s_axi_wstrb`` bit low has no effect and is answered with SLVERR. An address
that maps to nothing reads 0 and is answered with SLVERR. Address bits [1:0]
are ignored. A write to a read-only register or field has no effect and is
answered with OKAY.

A top register is read, and a write to it is stored, at the first clk_cfg edge
after the transfer's handshake (the edge at which its valid and ready signals
are both high). A partition register is read or written at the clk_rx edge at
which the partition takes the request, and reads and writes take the same
number of cycles to get there. A read offered in place of a write therefore
sees the register as it stands just before the edge at which the write lands.
The rules for a status bit that hardware sets in the cycle of its clearing
write are given that way below.

Top registers
-------------

Byte addresses, 32-bit registers, on clk_cfg.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - 31:0
     - 0x41455130
     - reads the constant "AEQ0"
   * - 0x0004
     - ``CHAN_EN``
     - 3:0
     - 0
     - bit N opens channel N's clk_tx gate
   * - 0x0008
     - ``STATUS``
     - 3:0
     -
     - ``reg_ready`` of each channel (read only), through a two-flop
       synchronizer on clk_cfg
   * -
     -
     - 7:4
     - 0
     - transmit gap seen, per channel (write 1 to clear)
   * -
     -
     - 11:8
     - 0
     - ``txw_valid`` of each channel (read only), as it stood just before the
       clk_cfg edge that reads it
   * - 0x0010+4N
     - ``BULK_DELAY``
     - 12:0
     - 64
     - window delay of channel N in symbols

``BULK_DELAY`` accepts 17 to 8191 (see Transmit history for the derivation). A
write stores the written 32-bit value clipped to that range, and the register
reads back what was stored. The value is taken as unsigned, so a write of
0xFFFFFFFF stores 8191. With delay ``D``, ``txw_sym`` in clk_tx cycle ``n``
is the symbol that was on ``txsN_sym`` at the top's port in cycle ``n - D``.
The ``txw_valid`` bits in ``STATUS`` read 0 for a channel whose ``CHAN_EN`` bit
is 0.

``txsN_valid`` must stay high while channel N is enabled. A low cycle sets the
channel's gap bit in ``STATUS`` and invalidates the window (design review, S6).
A low cycle while ``CHAN_EN[N]`` is 0, or before port cycle 0 of a clk_tx reset,
sets no gap bit. Port cycles are numbered by the clk_tx edge that takes them,
and ``C`` below is the clk_tx edge that coincides with the clk_cfg edge storing
a write. A low port cycle ``g`` sets its gap bit at the first clk_cfg edge from
``g + 2`` on. The gap bits meet two kinds of write:

* A write of 1 to a gap bit clears exactly the gaps that a read of ``STATUS``
  in its place would return. A gap that such a read would not show yet, for
  example one that reaches the register at the clk_cfg edge of the write
  itself, leaves the bit set, so no gap is lost.
* After a write that sets ``CHAN_EN[N]``, a low port cycle ``g >= C`` sets the
  bit and one before ``C`` does not. After a write that clears it, a low cycle
  ``g <= C - 2`` sets the bit and one from ``C`` on does not. For
  ``g = C - 1`` the order is free.

``txw_valid`` follows these rules, with ``D`` the stored delay. clk_tx cycle
``n`` is the cycle that ends at edge ``n``, as for port cycles.

* In clk_tx cycle ``n`` it is 1 when ``txsN_valid`` was high in every port
  cycle from ``n - D`` to ``n - 4`` and no other event below falls in that
  span. A single low cycle ``g`` therefore makes it low in cycles ``g + 4`` to
  ``g + D``. Port cycles before port cycle 0 of a clk_tx reset count as low.
* A write of ``BULK_DELAY`` (also of the value it already holds) or a rise of
  ``CHAN_EN[N]`` makes it low from the first clk_tx edge after the clk_cfg
  edge that stores the write, and it is high again from the ``D``-th clk_tx
  edge after that clk_cfg edge.
* While ``CHAN_EN[N]`` is 0 the channel's clk_tx is stopped, and
  ``txw_valid`` was lowered one clk_tx cycle before the gate closed.

Partition registers
-------------------

Channel N's registers are at byte address ``0x1000 * (N + 1) + 4 * a`` for
register address ``a`` (``reg_addr``, 0 to 255). They are 16 bits wide and sit
in bits [15:0] of the AXI4-Lite word. An address in the channel's range that
maps to no register reads 0 and ignores writes, with OKAY. Addresses above
``a = 255`` are answered that way by the top without a handshake. Any other
address outside the top registers is answered with SLVERR.

====  ============  =====  =======  ==================================================
a     Name          Bits   Reset    Description
====  ============  =====  =======  ==================================================
0x00  ``CTRL``      0      1        ``chan_on``: butterfly gate open, soft outputs valid
                    1      1        ``canc_on``: echo canceller in use
                    2      1        ``adapt_on``: taps adapt
0x01  ``MU_MMA``    3:0    3        step shift in acquisition
0x02  ``MU_DD``     3:0    4        step shift in tracking
0x03  ``MU_CANC``   3:0    2        step shift of the canceller
0x04  ``R_MMA``     15:0   8397     MMA constant, unsigned (0 to 65535), 1024 = 1.0
0x05  ``RELEASE``   15:0   1024     updates after the grid search until output 2 adapts on its own
0x06  ``DD_START``  15:0   3072     updates after the grid search until tracking
0x08  ``STATUS``    0               FIFO started (read only)
                    1      0        FIFO error seen (write 1 to clear)
                    5:4    0        mode: 0 slaved, 1 free, 2 tracking (read only)
0x09  ``UPDATES``   15:0   0        update candidates used, saturating (read only)
====  ============  =====  =======  ==================================================

With the reset values a channel that is only enabled acquires the test channel
of the model page at each of the 32 ADC phases of the model's phase study, and
the channel testbench runs its cases with them. The sample grid search of the
data path page takes the first 1536 updates, with output 2 slaved whatever
``RELEASE`` holds, and ``RELEASE`` and ``DD_START`` count from its end.
``UPDATES`` counts from reset, so the mode changes at ``UPDATES`` =
``RELEASE`` + 1536 and ``DD_START`` + 1536. ``UPDATES`` also counts the three
candidates after each grid change, which are not written to the taps.

A register write takes effect in the clk_rx cycle after the partition takes the
request. The data path samples the step shifts, ``R_MMA`` and the counts at the
error stage of each update.

``UPDATES`` holds while ``adapt_on`` or ``chan_on`` is 0, and counts again
once both are set (data path page, Selection of updates). An update that was
used before ``chan_on`` or ``adapt_on`` is cleared is still written, so a
pause delays the sample grid search but never skips one of its grid changes.

A write of 1 to ``STATUS.fifo_error`` clears exactly the errors that a read in
its place would return. An error flagged at the clk_rx edge of the write itself,
which that read would not show yet, leaves the bit set. Writes to ``UPDATES``
and to the read-only fields of ``STATUS`` have no effect, and the count goes on
through them. The mode is decided at every update from ``UPDATES``,
``RELEASE`` and ``DD_START`` as they stand (data path page, Selection of
updates), and ``STATUS`` shows the mode of the next update. A write that moves
``RELEASE`` or ``DD_START`` past the present count therefore changes the mode
at once, in either direction. For example, ``RELEASE`` written above
``UPDATES`` slaves output 2 again.

Transmit history
----------------

Each channel's history is four ``history_ram`` of 256 words by 64 bits, 8,192
symbols of 8 bits. The writer packs eight symbols into a word and writes it in
slot 0 of an 8-cycle frame. The reader fetches in slot 4, so a single-port SRAM
never sees a write and a read in one cycle. The word read is unpacked one
symbol per cycle and passed through a fine delay of 0 to 7 cycles to
``txw_sym``, which is registered.

The delay splits as ``D = 8 * K + f + 9``, with ``K`` the distance in words
between the word being packed and the word read, and ``f`` the fine delay. The
fixed part of 9 cycles is the window latency: the port register, one spine
stage, packing, the SRAM read and the unpacking with its output register.
The packer sees each symbol 2 cycles after the port. Counting cycles at the
packer from its reset, word ``w`` holds the symbols of cycles ``8w`` to
``8w + 7`` and is written in slot 0 of frame ``w + 1``. The reader in frame
``F`` reads word ``F - K`` in slot 4 and puts its symbols on ``txw_sym`` in
cycles ``8F + 7`` to ``8F + 14``, before the fine delay.

* The word read must already be written. Word ``F - 1`` is written in slot 0
  of frame ``F``, before the read in slot 4, so ``K >= 1`` and ``D >= 17``.
* The word read must not yet be overwritten. The address of word ``F - K`` is
  written again by word ``F - K + 1024`` in slot 0 of frame ``F - K + 1025``,
  which is after the read for ``K <= 1024``, so ``D <= 8208``.

The 13-bit register caps the upper end at 8191, so the legal range is 17 to
8191. ``txw_sym`` is 0 whenever ``txw_valid`` is 0.
