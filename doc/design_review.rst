Design review
=============

The plan was reviewed twice before design work, by working concrete cases
through it. Each row below is one fault that a review of the plan showed with
a failing case, the fix now in the design, and the test or run that covers it.
Figures in the case column are the review's own estimates. Bench runs are named by
testbench and plusargs (see :doc:`verification`). Where a run has no name yet,
the planned check is described.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A channel reset held for 150 cycles in traffic. The window FIFO's writer
       keeps accepting while its reader is in reset, so the FIFO overflows and
       the window comes back two or three symbols off. A transmit reset alone
       with the read pointer at 3 and the write pointer at 6 makes the reader
       count 13 entries in an 8-entry array.
     - high
     - Either domain's reset holds both FIFO sides in reset, and the writer
       discards symbols while the reader is in reset. The reader starts at a
       fill of 4. Overflow and underflow set a sticky flag and restart the
       FIFO.
     - ``eq_channel_tb +test=resets``: each of ``rst_tx_n`` and ``rst_rx_n``
       alone for 150 cycles in traffic, and clk_rx stopped for 100 cycles. The
       fill stays in bounds and the window latency equals its value after a
       joint reset.
   * - P2
     - Flops reset synchronously, and ASAP7 scan flops have no reset pin. The
       tap-update gate's enable is itself held closed in reset, so the taps
       (and the canceller taps with the canceller off) never see an edge and
       stay unknown. In the top a closed channel gate leaves ``tx_history``
       and the FIFO write pointer at their power-up values.
     - high
     - Every ``clock_gate`` is held open while its domain's reset is asserted,
       and the interface states a minimum reset length.
     - Four-state reset simulation from all unknown, with channels and
       canceller disabled. Taps, FIFO pointers, ``txw_valid`` and soft outputs
       are known at release.
   * - P3
     - ``rst_cfg_n`` asserted 0.5 ns after ``reg_req`` rises. The bridge's
       address and data are cleared while the partition is writing, so it
       writes zero or a mix, and its acknowledge then completes the first
       access after the reset with OKAY. A clk_rx stop during a handshake does
       the same after a time-out.
     - high
     - Four-phase handshake. The bridge's address, data and direction flops
       have no reset and hold until ``reg_ack`` is low. After a reset or a
       time-out the bridge answers SLVERR until it has seen ``reg_req`` and
       ``reg_ack`` both low. The partition takes a request only after it has
       seen ``reg_req`` low since its own reset.
     - ``eq_top_tb`` (planned): ``rst_cfg_n`` at six clk_rx phases after
       ``reg_req`` rises, and clk_rx stopped and restarted during a handshake.
       No register but the addressed one changes, and the first access after
       the reset returns the right data and response. ``eq_channel_tb
       +test=registers`` covers the partition's side.
   * - P4
     - At even ``TAPS`` a reflection about ``TAPS - 1 - k`` centres output 2 on
       index 3.5 at ``TAPS`` = 8, so output 2 samples between symbols through
       acquisition and the canceller mapping sees diagonal-only matrices.
     - high (even ``TAPS``)
     - Reflect about a tap index. The design now reflects about the energy
       centre of output 1 (S1).
     - Model study (planned) of a pure polarization rotation at the chosen
       ``TAPS`` and at ``TAPS`` = 8, with the output 2 symbol error rate in
       acquisition and no singularity at release. ``eq_channel_tb
       +test=same_symbol +case=rotation``.
   * - P5
     - A channel disabled for 1 ms and re-enabled with a bulk delay of 6,000.
       For 4 us the window carries old symbols with ``txw_valid`` high, so the
       canceller subtracts an unrelated stream and adapts on it.
     - medium
     - Opening a channel gate is treated like a bulk-delay change.
       ``txw_valid`` stays low until the bulk delay's worth of symbols has been
       written.
     - ``eq_top_tb`` (planned): a channel disabled and re-enabled in traffic
       at the smallest and the largest bulk delay, with ``txw_sym`` compared
       against the model from the first valid cycle.
   * - P6
     - A transmit reset alone also resets the divider, so clk_cfg stops and
       every AXI4-Lite and partition access hangs or times out for the length
       of the reset.
     - medium
     - The divider is reset only while both ``rst_tx_n`` and ``rst_cfg_n``
       are asserted.
     - ``eq_top_tb`` (planned): AXI4-Lite reads and writes of top and
       partition registers during and right after a transmit reset alone.
   * - P7
     - With no clk_rxN registers in the top, the soft outputs carry the
       partition's whole clock insertion, because sign-off does not see
       registers inside a hardened partition. That is about 455 to 535 ps
       before any top wire against 377 ps available, a miss on all 100
       outputs. The ADC inputs have the mirror hold problem.
     - high
     - The top registers the ADC inputs in a strip along the south edge and
       the soft outputs along the north edge, on clk_rxN. The partition's port
       budgets are derived from those registers.
     - ``flow/eq_top/port_paths.tcl`` at SS and FF with the partition's
       Liberty view, paths to ``soft0_x_i[0]`` and from ``adc2_x_i[0]``. Flat
       timing of both levels.
   * - P8
     - ``cfg_phase`` is a clk_tx output but had the AXI4-Lite output budget of
       530 ps, which leaves 117 ps. A flop and a buffer miss it by 8 to 11 ps
       with no wire.
     - medium
     - ``cfg_phase`` has the 270 ps budget of the other 1.5 GHz outputs, in
       the specification's limits.
     - ``flow/eq_top/port_paths.tcl`` at SS after the top's placement, and
       sign-off timing of ``eq_top``.
   * - P9
     - A partition near 50 mW over about 14,100 um2 puts the top's drop from
       the bumps at 1.7 to 2.8% against an even 1.5% share, while the
       partition needs far less than its share.
     - medium
     - The 3% is shared as 1% in the partition and 2% in the top. The bump
       pitch and the M8 and M9 straps are sized from an early IR run of the
       top.
     - Sign-off IR drop of ``eq_top`` with the bump positions that
       ``flow/eq_top/bumps.tcl`` writes and each partition's own power, and of
       ``eq_channel``.
   * - P10
     - All 28 butterfly update products at once (84 to 112 real products)
       with the mapping and delay lines put ``tap_update`` near 20,000 to
       35,000 cells. ``TAPS`` = 7 then lands near 90,000 to 100,000 cells and
       the sizing rule cuts ``TAPS`` to 4 or 5.
     - medium
     - The update products are computed a quarter at a time over the four
       cycles between updates and written together. The latency is 16 of 18
       cycles.
     - First synthesis with a cell count per module
       (``scripts/cell_counts.py``), recorded in ``runs/``. ``eq_channel_tb
       +test=workload`` compares the soft symbols bit for bit with the model,
       which fixes the update latency.
   * - P11
     - The ADC phase is unknown, and from the spike at index 3 (``TAPS`` = 7)
       the main tap settles anywhere from 2 to 4. With the second phase mapped
       through index 2, a main tap at 4 gives the canceller a growing mode
       (echo 60 dB up after 50,000 updates at a step of 2^-6). Centres between
       3.5 and 4 leave 5 to 26 dB of residual echo.
     - high
     - One phase is mapped through the centre tap and the other through its
       neighbour with more energy at that update. The choice is now made per
       output (S2).
     - ``model/study_phase.py``, the ADC phase over one symbol in 1/32 steps
       with a bound on residual echo. ``eq_channel_tb +test=same_symbol
       +case=phase_c1``, whose phase puts the main tap at c+1.
   * - P12
     - Equal clock rates. A FIFO read whenever it is not empty runs with one
       visible entry, and a late capture near the write pointer's edge skips a
       read. The window is then a symbol late for good, and the residual echo
       is 2.7 dB worse than with no canceller until it converges again.
     - medium
     - The reader starts at a fill of 4 and then reads every cycle without
       looking at the empty flag. Underflow and overflow are flagged.
     - ``eq_channel_tb +test=fifo_sweep`` (clk_rx phase swept across the
       clk_tx edge) and ``+test=fifo_random`` (random phases and synchronizer
       capture). The window-to-sample offset stays constant over the run.

The review also noted, as a risk rather than a fault, that the 380 ps clk_rx
insertion in the partition is probably missed with RVT clock cells. The clock
path uses LVT cells, and the clock report of each placement measures it.

Second review of the plan
-------------------------

All six fixes are in the design. Rows S1 to S6 are the second review's cases 1
to 6 that :doc:`datapath` and :doc:`interface` refer to.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Output 2 slaved about the fixed centre c while output 1's main tap
       settles at c+1. At ``TAPS`` = 7 the main taps are then 4 and 2, one
       symbol apart, so the two outputs carry different symbols. At a
       quarter-symbol phase they are half a symbol apart.
     - high
     - Adopted in :doc:`datapath` (Butterfly update). Output 2 is reflected
       about S/2, where S is twice output 1's energy centre, rounded.
     - ``model/study_phase.py`` with the fixed reflection about c and with S,
       over several ADC phases. ``eq_channel_tb +test=same_symbol
       +case=phase_c1`` checks that both outputs carry the same transmitted
       symbol in one clock.
   * - S2
     - While output 2 is slaved, the tap matrices at c-1 and c+1 always have
       equal energy, so the choice for the canceller's second phase is a tie
       and one receive polarization loses its canceller error.
     - medium
     - Adopted in :doc:`datapath` (Canceller update). The neighbour is chosen
       per output from its own row, and each mapped error is paired with the
       transmit symbols of its own sample.
     - ``model/study_phase.py`` with the per-output choice and with one
       shared choice, residual echo with output 2 slaved.
   * - S3
     - An 8-entry window FIFO can report overflow in normal running at some
       clock phases, because synchronizer latency on both sides and one cycle
       of uncertainty add up to more than the spare entries.
     - high
     - Adopted in :doc:`interface` (Transmit window FIFO). 16 entries, start
       at a fill of 4, and a fill budget for each side.
     - ``eq_channel_tb +test=fifo_sweep``, no FIFO error at any phase.
   * - S4
     - After a time-out the bridge moves on, and a late acknowledge then
       completes the next register access with OKAY while that access is lost
       or corrupted.
     - high
     - Adopted in :doc:`interface` (Register handshake). After a time-out the
       bridge keeps ``reg_req`` high and answers SLVERR until ``reg_ack`` rises
       or ``reg_ready`` falls, then lowers ``reg_req`` and waits for
       ``reg_ack`` low.
     - ``eq_top_tb`` (planned): a late acknowledge after a time-out does not
       complete the next access.
   * - S5
     - Asynchronous reset assertion reaches synchronously reset flops that
       drive a running domain (clk_cfg flops that enable the channel gates,
       and clk_tx logic). A reset near a clock edge can then leave a flop
       metastable or put a runt pulse on a running gated clock.
     - medium
     - Adopted in :doc:`interface` (Clocks and resets). The output of
       ``reset_sync`` is registered once more on the domain clock, so
       assertion is synchronous too.
     - ``eq_top_tb`` (planned): ``rst_cfg_n`` alone with the channels
       running. Four-state reset simulation.
   * - S6
     - A low cycle on ``txsN_valid`` had no defined meaning, and the history
       has no way to store a gap.
     - medium
     - Adopted in :doc:`interface` (Top registers). ``txsN_valid`` must stay
       high while a channel is enabled. A low cycle sets a status bit and holds
       ``txw_valid`` low until the history has refilled.
     - ``eq_top_tb`` (planned): a gap on ``txsN_valid`` sets the status bit
       and drops ``txw_valid`` for the bulk delay.
