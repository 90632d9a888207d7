Verification
============

Two self-checking testbenches cover the design: ``tb/eq_channel_tb.sv`` for
one partition and ``tb/eq_top_tb.sv`` for the whole block. Both were written
from the interface and data path pages, not from the RTL. They drive the ports
only, check soft symbols bit for bit against the model's cases in
``tests/cases/``, and check the registers, resets and crossings against the
rules of the interface page. Each run is chosen with ``+test=NAME`` and ends
with ``BENCH PASS`` or ``BENCH FAIL``, and every failed check prints an
``ERROR`` line with the time and the values seen and wanted. Each bench has a
watchdog that fails a run which does not finish.

Running the benches
-------------------

The sign-off command builds each bench with its RTL and runs every entry of the
``plusargs`` list in ``designs/eq_channel.json`` and ``designs/eq_top.json``
from the project root, with ``+period_ns`` added::

   signoff run signoff/eq_channel.toml --only design,bench
   signoff run signoff/eq_top.toml --only design,bench

The benches also run in the team's four-state simulator (see
``tools/README.rst``). Runs are kept short, a few seconds for all runs of one
level, because gate-level and mutant runs repeat them many times.

Extra plusargs are ``+case=NAME`` (a case folder under ``tests/cases/``, a
list of them for ``exact``, or for ``search_corners`` a list of its corners),
``+seed=N`` (random phases and stimulus), ``+segment=N`` (symbols per step of
the reset and FIFO runs, 1,500 by default) and ``+capture_edge=4`` (the other
release convention below). The top bench also takes ``+reset=NAME`` for its
reset test (below).

The sign-off allows twelve runs per bench, and both benches use all twelve.
The top bench therefore takes a list of tests in one plusarg, such as
``+test=window,long_delay``, the channel bench's ``exact`` a list of cases
and its ``search_corners`` a list of corners in ``+case``. The tests
of a list follow one another in one simulation, each from its own joint reset,
and every ``ERROR`` line names the test it comes from. Each test also runs on
its own with ``+test=NAME``.

How the channel bench drives the partition
------------------------------------------

clk_rx and clk_tx run at the same period, with clk_rx a set phase after
clk_tx. The nominal phase is a quarter period. scan_clk runs at 200 MHz with
``scan_mode`` and ``scan_en`` low.

Symbols are numbered as in the data path page. Case symbol 0 is the ADC word
on the bus at the fourth rising clk_rx edge after ``rst_rx_n`` rises, and the
soft symbol of symbol ``t`` is checked in cycle ``t + 8``. Before symbol 0 and
during a reset the bench drives random ADC words, which the partition must
ignore. Window entry 0 is the ``{txw_valid, txw_sym}`` on the bus at the fourth
rising clk_tx edge after the release, the first edge at which the FIFO writer
is out of reset. Receive symbol ``t`` is paired with window entry ``t - L``,
with ``L`` the case's ``window_lag``.

``L`` depends on where the release falls. The bench releases both resets
together, a little after a clk_rx edge and before the clk_tx edge of that
clk_rx cycle. The first clk_rx edge that can capture the writer's fourth
pointer value is then the third edge after symbol 0. With the present FIFO
this gives ``L`` = 9, which the cases carry. A release after that clk_tx
edge moves the capture to the fourth edge and gives ``L`` = 10. Each phase of
the FIFO runs is released by the same rule, so the lag must not change with
the phase. From the lag the bench also knows the implied fill, the number of
entries written by a given time less the number paired with receive symbols
so far. With the present FIFO it is 9.

The bench plays the top's register bridge. It sets ``reg_write``,
``reg_addr`` and ``reg_wdata``, raises ``reg_req`` at a chosen time after a
clk_rx edge, and expects ``reg_ack`` within 12 cycles. It then holds the
request for 2 to 4 cycles while ``reg_ack`` and ``reg_rdata`` must stay put,
lowers it, and expects ``reg_ack`` to fall within 12 cycles. Only then does it
change the address and data, to random values.

Most cases run with the registers at their reset values from the release.
A case whose ``params.txt`` holds ``chan_on_from`` instead starts with the
channel held, and ``chan_on`` is set from cycle ``chan_on_from`` on. The bench
writes ``CTRL`` with ``chan_on`` clear in the first cycle after the release,
which lands before the error stage of symbol 0. It then writes and reads back
every register whose case value differs from its reset value, reads
``UPDATES`` (it must be 0), and sets ``chan_on`` with a write timed by the
measured write latency. A case may also list pauses (``pauses``,
``pauseN_clear`` and ``pauseN_set``), each a span of cycles with ``chan_on``
clear, and the bench times a clearing and a setting write for each. A timed
write that would be raised after its time fails the run.

From that schedule the bench works out in which cycles ``soft_valid`` must be
high, by the window of the interface page (``chan_on`` set in every cycle from
``t + 1 - c`` to ``t + 7``, with ``c`` from ``+taps``), and checks it in every
cycle. The model writes zero soft symbols wherever ``soft_valid`` is low, so
every symbol of such a case is compared bit for bit, and the count of symbols
compared with ``soft_valid`` high must equal the count that the window marks.

The exact comparison of every run takes the model's word where ``soft_valid``
is high and zero where it is low, so every symbol that ``soft_valid`` marks is
compared, also right after ``chan_on`` returns. A case names its ``TAPS``, and
a case of another ``TAPS`` than the bench's ``+taps`` (3 unless given) fails
at once.

In both benches the resets start high and fall just after time 0, so that
their asynchronous assertion is an event in simulation. A reset that is low from
time 0 never sets ``reset_sync`` in simulation.

In every cycle after a reset the bench checks that no output is unknown, that
``soft_valid`` is low in cycles 0 to 7 and then follows ``chan_on`` by the
window above, that the soft outputs are zero while it is low, and that
``reg_ack`` is never high while ``reg_ready`` is low.

Channel runs
------------

The review rows are those of the design review page.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Run
     - Checks
     - Review rows
   * - ``+test=workload``
     - The workload case from a joint reset, every soft symbol bit for bit.
       From ``count_from`` on, each output's symbol errors must equal the
       model's count and stay below 1e-3. The run prints ``FIGURE
       symbols_per_clock``, the share of clk_rx cycles with ``soft_valid``
       from cycle 200 to the end, which must be 1.
     -
   * - ``+test=same_symbol +case=phase_c1``, ``+case=phase_cm1``,
       ``+case=rotation_restore``, ``+case=rotation``
     - As the workload, on the two cases whose ADC phase left output 1's main
       tap beside c before the sample grid search, on a rotation near pi/4
       that ended on one polarization with the first version of the search,
       and on a pure polarization rotation. Both outputs must
       carry the two transmit polarizations of the same symbol in one clock,
       that is ``out1_pol`` differs from ``out2_pol`` and ``out1_delay``
       equals ``out2_delay``. The error counts show that the RTL's outputs
       really follow that alignment.
     - P4, P11, S1, F1
   * - ``+test=registers``
     - A request held through reset is never acknowledged, before or 40
       cycles after the release. Reset values of every register, and reads of
       unmapped addresses (0). Reads at six clk_rx phases, while the soft
       symbols stay bit exact. ``UPDATES`` grows by one per four cycles.
       Writes at six phases, writable bits, ignored writes to unmapped
       addresses and read-only fields. ``adapt_on`` low stops ``UPDATES``,
       ``chan_on`` low zeroes the outputs, and after the grid search the mode
       follows ``RELEASE`` and ``DD_START``, counted from its end. A 40-cycle clk_tx stop sets the sticky FIFO error,
       the FIFO starts again, and a write of one clears the bit. A reset
       while ``reg_ack`` is high drops it within two edges.
     - P3 (partition side)
   * - ``+test=resets``
     - ``rst_rx_n`` alone for 150 cycles in traffic, after the registers were
       moved off their reset values. ``reg_ready``, ``soft_valid`` and
       ``reg_ack`` are low throughout. A read raised in the first cycle after
       the reset ends returns the reset value, and the case replayed from
       symbol 0 matches bit for bit through the end of the sample grid search
       (symbol 6,200), so the window latency equals that of a joint reset and
       the search starts again from its reset state. In both exact stretches the FIFO fill implied by the lag
       stays between 1 and 16. Then ``rst_tx_n`` alone for 150 cycles: a read right
       after it shows the FIFO not yet started and output 2 still slaved, and from 200 symbols on the
       soft symbols stay close to the model with the same lag. Last, clk_rx
       stops for 100 cycles. The ADC words of that time are skipped, as a
       real ADC would lose them. The FIFO error shows in a read raised six
       cycles after the clock returns (at most 3 late entries are allowed),
       the FIFO starts again, and the soft symbols stay close to the model.
     - P1
   * - ``+test=fifo_sweep``
     - Joint resets with clk_rx at nine phases from 1 ps after a clk_tx edge
       to 1 ps before the next. At each phase 1,500 symbols match the model
       bit for bit with the case's lag, so the window never slips. The fill
       implied by the lag stays between 1 and 16, and no FIFO error is set.
     - P12, S3
   * - ``+test=fifo_random +seed=5``
     - As ``fifo_sweep`` at six random phases and release times.
     - P12, S3
   * - ``+test=exact +case=saturation,surge,canceller_step,chan_on_start,chan_on_pauses``
     - Five cases that do not converge within their length, each from its
       own joint reset, every soft symbol bit for bit and each output's
       symbol errors equal to the model's count, with no rate limit.
       ``saturation`` runs with the reset values. ``surge``,
       ``canceller_step`` and ``chan_on_start`` hold ``chan_on`` clear from
       the release as described above, and ``chan_on_pauses`` clears it
       eight times in traffic. ``chan_on_start`` keeps the reset values and sets ``chan_on`` from cycle
       1,002, so the RTL must not adapt while it is clear and must start the
       grid search from update 0 at symbol 1,004 (its first switch is the
       update from symbol 3,048). ``canceller_step`` writes ``MU_CANC`` 0, so
       the lowest bit of every canceller step product reaches the taps.
       ``surge`` writes ``R_MMA`` 65535 and ``MU_MMA`` 1 and takes every
       butterfly output component below -512 and the mapped errors past their
       limits (:doc:`model`, Test cases). ``chan_on_pauses`` runs the
       workload channel with pauses of 20 to 31 cycles. Their sets take every
       offset modulo 4 from the first candidate after them, one pause clears
       ``chan_on`` while the update from symbol 1,600 is in flight, and two
       lie on grid 1.
     -
   * - ``+test=search_corners +case=reset_511,reset_1023,release_write,dd_start_write``
     - Corners of the sample grid search on ``phase_c1``, whose search ends
       with a restore, each from its own joint reset. ``reset_511`` and
       ``reset_1023`` assert ``rst_rx_n`` two cycles after the error stage of
       that update, while it is in flight. The case must then replay bit for
       bit from symbol 0 to its end with the model's error counts, so the
       search starts again from its reset state. ``release_write`` writes
       ``RELEASE`` 0 at about symbol 3,050. The mode must read slaved until the
       search ends and free after it, and the soft symbols must be exact
       through symbol 6,158, the last that no update after the search can
       reach. ``dd_start_write`` writes ``DD_START`` 0 at about symbol 4,600. The
       soft symbols must be exact through symbol 10,254, the last before
       update 2,560 (``RELEASE`` + 1536) shows, with the mode slaved at symbol
       8,240 and tracking after that update.
     - F6
   * - ``+test=search_corners +case=adapt_change,chan_on_first,chan_on_second,chan_on_restore``
     - As above. ``adapt_change`` clears ``adapt_on`` two cycles after the
       error stage of update 511, the first switch, and sets it again. The
       switch was used, so it must be written: ``UPDATES`` reads 512 twice
       while ``adapt_on`` is low, and the soft symbols stay exact through
       symbol 2,074, the last before the model's next written update. The
       three ``chan_on`` corners clear ``chan_on`` in cycles ``t + 9`` to
       ``t + 18`` for the update from symbol ``t`` (511, 1023 or 1535), while
       it is in flight, as ``soft_valid`` shows. The butterfly gate closes for
       the last two of those cycles. ``soft_valid`` must rise in cycle
       ``t + 27`` and the soft outputs must be zero while it is low. Every
       symbol that it marks through symbol ``t + 30`` must be the model's bit
       for bit, which it is only if the change was written and no stale sample
       was marked. After a pause the model no longer
       applies, so each of these four corners ends with the convergence rule
       on both outputs from the case's ``count_from``.
     - F6, F7

Channel testbench at TAPS 8
---------------------------

The sign-off bench runs the RTL with its own ``TAPS`` of 3. ``make
bench-taps8`` (``tools/bench_taps8.sh``) builds the same channel testbench in
the team's simulator against a copy of the RTL in ``BUILD_ROOT/bench_taps8``
whose ``TAPS`` default is 8, runs it with ``+taps=8`` on cases written for
``TAPS`` = 8, and fails unless every run ends with ``BENCH PASS``. CI and
``make signoff`` run it. Its runs stand one a line in the script:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Checks
   * - ``+test=exact +case=taps8_pauses``
     - The workload channel at ``TAPS`` = 8 with three pauses, every symbol
       bit for bit and ``soft_valid`` by the window. One pause lies on grid 0.
       On grid 1, ``chan_on`` is set again from cycle ``t - 2`` of the
       candidate from symbol 2,200, which must not be used because its update
       reads ``x[2t - 7]`` from cycle ``t - 3``, and from cycle ``t - 3`` of
       the candidate from symbol 2,340, which must be used.
   * - ``+test=same_symbol +case=taps8_align``
     - The model page's test channel at ``TAPS`` = 8, on which row 2 moves one
       symbol at the first tracking update (review row F4). Every soft symbol
       bit for bit, and both outputs against the sent symbols.

How the top bench drives the block
----------------------------------

clk_tx runs at ``+period_ns`` and the four clk_rxN at the same period, each at
its own phase of clk_tx (a quarter period, half a period plus 37 ps, 11 ps and
23 ps before the next edge), since the ADC clocks are asynchronous to clk_tx
and to each other. Each channel is released as in the channel bench, so every
channel has the lag of the channel bench's convention.

The AXI4-Lite master runs on clk_tx. ``cfg_phase`` high in a clk_tx cycle marks
the clk_cfg edge at its start, so the master changes its inputs and samples the
outputs in the middle of that cycle, one clk_tx cycle ahead of the next clk_cfg
edge. In every clk_tx cycle the bench checks that ``cfg_phase`` alternates and
that the slave's outputs change only in cycles where ``cfg_phase`` is high.

In RTL simulation clk_cfg leaves the divider's flop after the clk_tx edge that
makes it, so at a clk_cfg edge every clk_cfg flop takes a clk_tx flop's value
from after the coinciding clk_tx edge, one clk_tx cycle later than the
hardware does. A read of ``STATUS`` then shows ``txw_valid`` as it stands
after that clk_tx edge, and a low port cycle ``g`` sets its gap bit from the
first clk_cfg edge at ``g + 1`` on, where the interface page gives ``g + 2``
for the hardware.

At the top's ports case symbol 0 is on the ADC bus at the third clk_rxN edge
after ``rst_rxN_n`` rises, and its soft symbol appears ten cycles later. Case
symbol 0 of ``txsN_sym`` is at the port in the clk_tx cycle that ends with the
partition's first FIFO write. ``txsN_valid`` is held low for a few cycles
before it, because a low port cycle ``g`` hides the window only from cycle
``g + 4`` on, and the first ``D`` window entries must be invalid as after a
fresh enable. The model's case counts clk_tx cycles from that first symbol, and
the partition's soft symbols then show whether ``txw_sym`` carried the symbol
of cycle ``n - D`` and whether ``txw_valid`` rose at the right entry.

The same case can run at a larger delay. With ``BULK_DELAY`` set to ``D + K``
and the transmit stream started ``K`` cycles before the first FIFO write, the
partition sees exactly the same window, so the model's soft symbols still
apply. For example, channel 0 of the top case has ``D`` = 32, and with ``K`` =
8159 its window is read from 8191 symbols back.

Where a status bit set by hardware meets its clearing write, the bench cannot
see the cycle in which either lands. It runs each timing twice instead, once
with a read of the register and once with the clearing write offered at
exactly the same time, which the interface page makes equivalent (AXI4-Lite
slave). The hardware event is moved one clk_tx or clk_rx cycle per step across
the access. At every step the write must leave the bit set exactly when the
read did not show it yet, and over the steps the read must show it at some and
not at others. Since each event reaches the register at exactly one edge, one
of the steps then puts it at the edge of the write itself. For example, in
``gap_clear`` the read of ``STATUS`` showed the gap at the first 5 of 12 gap
positions, and the clearing write left the bit set at the other 7.

Top runs
--------

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Test
     - Checks
     - Review rows
   * - ``+test=workload``
     - The top case on all four channels with bulk delays 32, 45, 64 and
       100, every soft symbol bit for bit. The run prints ``FIGURE
       symbols_per_clock`` of the slowest channel, from clk_tx cycle 200 to
       the end of the case. Afterwards every partition's FIFO runs without
       an error.
     -
   * - ``+test=registers``
     - ``ID`` at all four byte offsets, a write to it answered OKAY without
       effect, ``CHAN_EN`` width, ``STATUS`` and its read-only fields,
       ``BULK_DELAY`` reset value and clipping (0, 16, 17, 18, 64, 8190,
       8191, 8192, 0x10000 and 0xFFFFFFFF written). Writes with a strobe low are refused with SLVERR
       and change nothing, top and partition. Unmapped top addresses answer
       SLVERR and read 0. Reset values and every writable field of every
       channel through its bridge, with patterns that also catch a write
       landing in the wrong register, unmapped partition addresses and addresses above register 255
       (OKAY, 0). A write and a read of one register offered in the same
       cycle, top and partition, return the written value. A read is not
       accepted while a write response waits, and read data waits unchanged
       until it is taken, with no write accepted meanwhile.
     -
   * - ``+test=window``
     - Channel 1 enabled at the smallest (17) and largest (8191) bulk delay:
       ``txw_valid`` in ``STATUS`` rises ``D`` clk_tx cycles after the write
       that enabled it. Disabled in traffic, it reads 0 and the partition
       reports a FIFO error. Enabled again, the window returns after ``D``
       cycles and the FIFO starts again. A write of the value ``BULK_DELAY``
       already holds restarts the window. Every channel enabled on its own at
       delay 500, where the window count ends among the last 16 counts of a
       block of 256. One low ``txs2_valid`` cycle sets the
       gap bit, hides the window until ``D`` symbols later, and the bit clears
       on a write of one. Each ``STATUS`` read is judged against the clk_tx
       counts at its address and data handshakes.
     - P5, S6
   * - ``+test=resets +reset=rst_rxN_n``
     - The top case in traffic, two registers of channel N moved off their
       reset values, then ``rst_rxN_n`` alone for 150 cycles. The other three
       channels stay bit exact throughout. During the reset ``softN_valid`` is
       low from the third clk_rxN edge on, ``STATUS`` shows ``reg_ready`` low
       for channel N alone with every window still valid, and a read and a
       write of channel N end with SLVERR at once while the next channel
       answers. At the release the case starts again from its first ADC
       sample, and a write is offered in the first clk_cfg cycle. It ends with
       OKAY and lands, or with SLVERR and has no effect, and every other
       register reads its reset value. Channel N then matches the model bit for
       bit from its restart, so the ADC words during the reset were ignored and
       the window latency equals that of a joint reset, and its FIFO runs
       without an error.
     - P1, S5
   * - ``+test=resets +reset=rst_tx_n``
     - The top case in traffic, then ``rst_tx_n`` alone for 300 cycles with
       ``txs2_valid`` low for most of it. During the reset top and partition
       registers answer, a ``BULK_DELAY`` write lands, ``STATUS`` shows every
       window invalid and no gap bit, every partition's ``STATUS.started``
       reads 0, and ``cfg_phase`` goes on alternating. ``txs0_valid`` is low
       at the third clk_tx edge after the release and ``txs1_valid`` at the
       fourth (port cycle 0), and a ``BULK_DELAY`` write is offered in the
       first clk_cfg cycle. Every window returns ``D`` cycles after port cycle
       0 or after that write, only channel 1's gap bit is set, and every FIFO
       starts again without an error. Soft outputs stay valid throughout.
     - P1, P6, S5
   * - ``+test=resets +reset=rst_cfg_n``
     - The top case in traffic, a partition register and a gap bit set, then
       ``rst_cfg_n`` alone for 40 clk_cfg cycles with a write of ``CHAN_EN``
       and a read of it offered from the second cycle on. The ready outputs,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` stay low, and ``cfg_phase`` goes
       on alternating. At the release the write has its ready outputs raised
       at the fourth clk_cfg edge, and the read after it returns the written
       value.
       ``BULK_DELAY`` and the gap bits are back at their reset values, the
       partition register kept its value, every partition shows the FIFO error
       of the closed gate, and every window returns ``D`` cycles after the
       write. Soft outputs stay valid throughout.
     - P1, S5
   * - ``+test=resets``
     - All six reset tests above, one after another.
     -
   * - ``+test=handshake``
     - ``rst_cfg_n`` at six clk_rx0 phases while a write to ``R_MMA`` of
       channel 0 is under way. Afterwards ``R_MMA`` holds the old or the new
       value, no other register changed, and each first access returns the
       right data (after SLVERR answers while the bridge waits for the
       handshake to clear). clk_rx0 stopped during a read: SLVERR after 250
       to 270 clk_cfg cycles, further accesses to channel 0 SLVERR at once,
       channel 1 unaffected. After the restart the late acknowledge completes
       nothing, and the next read returns its own register. clk_rx0 is then
       stopped at eight points near the end of a read: the read completes or
       times out, the next access ends with SLVERR within 270 cycles, and
       after the restart reads are right again. A write that times out lands late
       or not at all and touches nothing else. A channel reset during a
       pending access ends it with SLVERR.
     - P3, S4
   * - ``+test=long_delay``
     - All four channels disabled and enabled again in traffic, then the top
       case at bulk delays 8191, 4045, 2164 and 1000, every soft symbol bit for
       bit, so the history's content is checked from its first valid entry up
       to the largest delay.
     - P5
   * - ``+test=tracking``
     - The ``top_tracking`` case on all four channels. ``RELEASE`` 64 and
       ``DD_START`` 256 are written to every partition after the release, and
       ``UPDATES`` read afterwards must be below 1536 on every channel, which
       shows that the writes landed before the grid search ended. Every
       soft symbol bit for bit, and at the end every partition's ``STATUS``
       shows the tracking mode with the FIFO running. Every channel of this
       case keeps grid 0 at the end of the sample grid search.
     -
   * - ``+test=same_address``
     - A write and a read of one address offered in the same clk_cfg cycle
       (``BULK_DELAY``, ``ID``, the ``STATUS`` gap bit, ``R_MMA`` and the
       partition's ``STATUS.fifo_error``) are taken write first, so the read
       returns the written or cleared value. A read offered one cycle ahead of
       a write is taken first and returns the old value, a write one cycle
       ahead is taken first, and a write whose data comes two cycles after its
       address is taken after a read offered with the address.
     -
   * - ``+test=update_write``
     - Writes of 0 and 0xFFFF to ``UPDATES`` while it counts: it goes on at
       one count per four cycles (within 4 counts of the time between the
       reads). ``RELEASE`` and ``DD_START`` written below the count give the
       free and then the tracking mode at once, a write of the mode bits
       changes nothing, and ``RELEASE`` written above the count slaves output
       2 again.
     -
   * - ``+test=gap_clear``
     - A single low ``txs2_valid`` cycle at 12 positions, one clk_tx cycle
       apart, across a read of ``STATUS`` and, in a second pass, across the
       clearing write in the read's place. At every position the write leaves
       the bit set exactly when the read did not show the gap, and the read
       showed it at some positions and not at others.
     - S6
   * - ``+test=gap_enable``
     - A single low ``txs2_valid`` cycle at 12 positions across a write that
       sets ``CHAN_EN[2]`` and across one that clears it, judged against the
       clk_tx edge of the storing clk_cfg edge (``C``, from the write's
       handshake). The bit is set for ``g >= C`` after the enable and for
       ``g <= C - 2`` after the disable, and is not set otherwise. ``g = C -
       1`` after the disable is not judged.
     - S6
   * - ``+test=error_clear``
     - On each channel in turn, its clk_rx stopped for 30 cycles, so that the
       FIFO writer overflows and the partition flags an error a few cycles
       after the clock returns. The
       return moves one clk_rx cycle per step over 12 steps across a partition
       access offered at a fixed time, a read of ``STATUS`` in one pass and
       the clearing write in the other. At every step the write leaves
       ``fifo_error`` set exactly when the read did not show it, and the read
       showed it at some steps and not at others. The FIFO restarts after
       every step.
     -
   * - ``+test=access_reset``
     - ``rst_rx3_n`` falling at 14 points, 2.6 clk_tx cycles apart, across a
       write and across a read of ``MU_DD`` of channel 3. Every access ends
       within 80 clk_tx cycles. The write ends with OKAY or SLVERR, the read
       with the old value and OKAY or with 0 and SLVERR, and after the release
       ``MU_DD`` reads its reset value. Both answers occur over the 14 points.
     - P3
   * - ``+test=disabled_reset``
     - The top case on all four channels, channel 1 with channel 0's part.
       ``CHAN_EN`` written 0xE about 16 FIFO writes into a turn of the
       pointers, so channel 0's reader underflows, and 100 clk_tx cycles
       later ``rst_rx0_n`` alone for 8 to 16 clk_rx0 cycles, with the case
       restarted at the release. The first ``STATUS`` of channel 0 after
       ``reg_ready`` shows, and a later one, read neither started nor error.
       Channel 1 gets the same 400 cycles later, but its reset begins with
       its gate open and ``CHAN_EN`` 0xC comes during it. Both gates open
       again about 590 cycles after their release (``CHAN_EN`` 0xD, then
       0xF), both FIFOs then run without an error, and channel 1 must repeat
       channel 0's soft outputs bit for bit over all 3,000 symbols, through
       the idle reader and the start. Channels 2 and 3 stay exact.
     - P2
   * - ``+test=joint_reset``
     - For each channel in turn, a write to ``CTRL``, ``MU_MMA``, ``R_MMA``
       or ``DD_START`` is accepted, and every reset falls half a clk_tx cycle
       after the third clk_cfg edge from the handshake, when the bridge has
       the write set up and ``reg_req`` is still low. clk_cfg stops without
       another edge. A second pass lets the resets fall one clk_tx cycle
       later, so that a last clk_cfg edge raises ``reg_req`` as the
       partitions enter their reset. ``rst_tx_n`` and every ``rst_rxN_n`` are
       released 16 clk_tx cycles later and ``rst_cfg_n`` 12 cycles after them.
       The first reads of the channel's registers must return every reset
       value, and the other channels' ``CTRL`` its reset value.
     - S5
   * - ``+test=twins``
     - Channels 0 and 1 run channel 0's part of the top case and channels 2
       and 3 channel 3's part, with the same bulk delay. Channels 1 and 3 are
       released 200 clk_tx cycles after their twin, and every register write
       to channel 0 or 2 is repeated to its twin 200 cycles later:
       ``MU_MMA`` 0, ``MU_CANC`` 0 and then 5, ``canc_on`` cleared and set
       again, ``MU_MMA`` 3. Channels 1 and 3 must repeat the soft symbols and
       ``soft_valid`` of their twin bit for bit over all 3,000 symbols. The
       model does not follow register writes in traffic, so the twin stands in
       for it. Both partitions are the same design, and their outputs depend on
       their own inputs alone.
     -
   * - ``+test=restore``
     - The ``top_restore`` case on all four channels, every soft symbol bit
       for bit. Each channel sits at ADC phase 0.5 with a rotation that makes
       grid 1 the better one, so every channel ends the sample grid search
       with a restore (update 1535, from symbol 6,140). The soft symbols from
       symbol 6,155 on are exact only if output 1 took back the taps it kept
       at the end of its grid 1 trial. The case's ``chanN_restores`` must be
       1 on every channel, so a regenerated case that lost its restore fails.
     - F8
   * - ``+test=tap_limits``
     - The ``top_limits`` case, every soft symbol bit for bit, with
       ``canc_on`` cleared, ``MU_MMA`` 0 and ``R_MMA`` 65535. The ADC words
       are zero for the first 1,200 symbols. There ``y`` and every error are
       exactly zero, so no tap moves whatever the registers hold, and the
       bench writes the three registers in that time. ``UPDATES`` read after
       the writes must stay below a quarter of the silent symbols less two,
       which shows that they landed before the first candidate that sees a
       nonzero sample. The ADC then holds a constant level of 2 steps up to
       symbol 2,400, with Y at +1, -1, +j and -j times X in channels 0 to 3,
       which drives output 1's h11 and h12 into their limits (h12 at +2, -2,
       -2j and +2j). A far end from symbol 2,400 on brings the taps back, and
       the low bits of a tap that left a limit show in the soft symbols.
     -

The sign-off runs these twelve entries of ``designs/eq_top.json``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Tests
   * - ``+test=workload``
     - workload
   * - ``+test=registers,same_address,update_write``
     - AXI4-Lite rules and register map
   * - ``+test=window,long_delay,gap_clear,gap_enable``
     - history window and gap bits
   * - ``+test=handshake,error_clear``
     - register handshake and the partition's FIFO error
   * - ``+test=access_reset,disabled_reset,joint_reset``
     - partition access against a channel reset, a channel reset while
       disabled and a joint reset with a bridge set up
   * - ``+test=tracking,twins,restore,tap_limits``
     - tracking, register writes in traffic on twin channels, the restore
       at the end of the grid search and the tap limits
   * - ``+test=resets +reset=rst_tx_n``, ``rst_cfg_n``, ``rst_rx0_n``,
       ``rst_rx1_n``, ``rst_rx2_n``, ``rst_rx3_n``
     - one run for each reset alone

Four-state reset check
----------------------

``tools/reset_sim.sh`` runs ``tb/reset_state_tb.sv`` on ``eq_top`` in the
four-state simulator and ends with ``RESET STATE PASS``. Every flop and every
reset starts unknown, the resets fall together and are released in the
start-up order of :doc:`integration` (Resets and start-up), and the channels
stay disabled. clk_cfg stops during the joint reset without an edge (the check
counts them and wants none), so the clk_cfg domain still holds unknown flops
when the divider restarts, as the hardware holds its power-up state. From the
first clk_cfg edge after the restart until ``rst_cfg_n`` is released, the
AXI4-Lite ready and valid outputs and every partition's ``reg_req`` must be
known and low. After the release every output, ``reg_ready``, ``reg_ack``,
``txw_valid``, the FIFO pointers and the taps of channels 0 and 3 must be
known. On the RTL before the divider held the clk_cfg domain in reset, the
check failed: the five AXI4-Lite outputs and the four ``reg_req`` were unknown
for one clk_cfg cycle after the restart.

Pass rules
----------

A case output has converged when it makes fewer than one symbol error in 1,000
from the case's ``count_from`` on. Its error count must also equal the model's
``outN_errors``, which a bit-exact run always does.

After ``rst_tx_n`` alone or a clk_rx stop the receive side keeps its taps
while the canceller sees no window for some cycles, so the model is no longer
exact. The bench then compares 1,500 symbols from 200 symbols after the
restart and asks for at least 45% of the soft components equal to the model
and at most 15% off by more than one step. With the right lag the present RTL
gives 62% equal and 1.6% off after ``rst_tx_n``, and 65% and 0.7% after the
clk_rx stop. With the window one symbol early or late it gave at most 28%
equal and at least 31% off (RTL before the sample grid search), so the bounds
sit between the two. Both disturbances come after the grid search, because its
changes follow the update count, and a clk_rx stop that loses ADC words shifts
that count against the model's. With the stop inside the search, one run gave
42.7% equal and 14.5% off (replay ending at symbol 1,500).

Results
-------

These are the results of the present RTL (``TAPS`` = 3, with the rounded
canceller step and echo estimate, the sample grid search, the butterfly gate
that waits for an update in flight, and the soft output and candidates that
wait for the window of the data path page) with the present cases, from the
sign-off bench check. The twelve channel runs took 4.2 s of simulation, of
which the two ``search_corners`` runs took 2.0 s and the ``exact`` run 0.17 s
for 11 us of simulated time (25 s for the whole bench check with its build).
The four-state simulator passes the same twelve runs in 0.13 to 0.55 s each,
and ``make bench-taps8`` takes about a second. The twelve top runs took 17.1 s in the sign-off run of the design,
bench, coverage and mutant checks after the twin test was added (the longest,
``window,long_delay,gap_clear,gap_enable``, 6.2 s for 24 us of simulated
time). The ``restore`` and ``tap_limits`` tests add 9 us of simulated time to
the tracking run (15 us in all). In the mutant check's build of the bench the
twelve top runs took 12.6 s together, the tracking run 2.8 s of them, and on
their own the two tests took 1.3 s and 0.4 s (``eq_top-mutants-1``). With
the ``disabled_reset`` and ``joint_reset`` tests in the ``access_reset`` run,
a run of the design and bench checks took 12.0 s for the twelve top runs, 1.2 s
of it in that run. The
four-state simulator gave the same top results before these two tests, and
was not run on them.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Run
     - Result
     - Figures
   * - ``eq_channel_tb +test=workload``
     - pass
     - 30,000 symbols exact, 0 and 0 symbol errors, ``symbols_per_clock`` 1.0000
   * - ``eq_channel_tb +test=same_symbol +case=phase_c1``
     - pass
     - 22,000 symbols exact, 0 and 0 errors in 3,000 (186 and 0 with the
       rounding alone, 377 and 0 with neither change, on the 16,000-symbol
       case of that time)
   * - ``eq_channel_tb +test=same_symbol +case=phase_cm1``
     - pass
     - 22,000 symbols exact, 0 and 0 errors in 3,000 (15 and 0 with neither
       change, on the 16,000-symbol case of that time)
   * - ``eq_channel_tb +test=same_symbol +case=rotation_restore``
     - pass
     - 26,000 symbols exact, 0 and 0 errors in 4,000, polarizations 1 and 0
   * - ``eq_channel_tb +test=same_symbol +case=rotation``
     - pass
     - 18,000 symbols exact, 0 and 0 errors in 4,000
   * - ``eq_channel_tb +test=registers``
     - pass
     - 
   * - ``eq_channel_tb +test=resets``
     - pass
     - see Pass rules
   * - ``eq_channel_tb +test=fifo_sweep``
     - pass
     - implied fill 9 at every phase
   * - ``eq_channel_tb +test=fifo_random +seed=5``
     - pass
     - 
   * - ``eq_channel_tb +test=exact +case=saturation,surge,canceller_step,chan_on_start,chan_on_pauses``
     - pass
     - ``saturation`` 3,000 symbols exact, 399 and 377 errors in 500.
       ``surge`` and ``canceller_step`` set from cycle 103, 2,897 of 3,000
       symbols marked valid, all exact, 448 and 452 and 395 and 442 errors in
       500. ``chan_on_start`` set from cycle 1,002, 2,998 of 4,000 marked
       valid, 773 and 832 errors in 1,000. ``chan_on_pauses`` 2,940 of 3,200
       marked valid, 387 and 438 errors in 500. Every count is the model's.
       The RTL whose soft output followed ``chan_on`` alone marked 56 more
       symbols of ``chan_on_pauses`` valid, 7 after each set, and failed
   * - ``eq_channel_tb +test=search_corners +case=reset_511,reset_1023,release_write,dd_start_write``
     - pass
     - both replays 22,000 symbols exact with 0 and 0 errors in 3,000, 6,159
       and 10,255 symbols exact after the ``RELEASE`` and ``DD_START``
       writes, every mode read as expected
   * - ``eq_channel_tb +test=search_corners +case=adapt_change,chan_on_first,chan_on_second,chan_on_restore``
     - pass
     - 2,075 symbols exact through the ``adapt_on`` pause, ``UPDATES`` 512.
       ``soft_valid`` low in cycles 2,054 to 2,070, 4,102 to 4,118 and 6,150
       to 6,166, and every other symbol through ``t + 30`` exact. 0 and 0
       errors in 3,000 at the end of all four corners (before the F7 fix: 0
       and 3,000 after the first switch, 2,814 and 2,819 after the restore).
       The RTL whose soft output followed ``chan_on`` alone raised
       ``soft_valid`` in cycle 2,064 and marked 7 stale symbols valid after
       each pause
   * - ``make bench-taps8``: ``+test=exact +case=taps8_pauses``
     - pass
     - 2,482 of 2,600 symbols marked valid, all exact, 364 and 443 errors in
       500. With the window fixed at ``t - 2``, the candidate from symbol
       2,200 was used and 186 symbols differed from symbol 2,215 on
   * - ``eq_top_tb +test=workload``
     - pass
     - 4 x 3,000 symbols exact, ``symbols_per_clock`` 1.0000
   * - ``eq_top_tb +test=registers,same_address,update_write``
     - pass
     - ``UPDATES`` 16, 29 and 42 at reads 52 clk_tx cycles apart, across writes of 0 and 0xFFFF
   * - ``eq_top_tb +test=window,long_delay,gap_clear,gap_enable``
     - pass
     - 4 x 3,000 symbols exact at the long delays. The read showed the gap at
       5 of 12 positions, the bit was set at 5 of 12 positions after the
       enable and at 7 after the disable
   * - ``eq_top_tb +test=handshake,error_clear``
     - pass
     - the read showed the FIFO error at 3 of 12 clock returns on every
       channel
   * - ``eq_top_tb +test=access_reset,disabled_reset,joint_reset``
     - pass
     - 8 of 14 writes and 8 of 14 reads answered OKAY, every OKAY read with
       the old value (before the mend of ``reg_rdata``, 2 of those reads
       returned 0). Channel 1 equal to its twin over 3,000 symbols. Before
       the two reset mends the run failed with 1,094 errors: in
       ``disabled_reset`` channel 0's first ``STATUS`` read 0x0002 and
       channel 1 left its twin from symbol 663, and ``joint_reset`` found the
       written value in all four channels of the first pass
   * - ``eq_top_tb +test=tracking,twins,restore,tap_limits``
     - pass
     - 4 x 8,000 symbols exact, every channel tracking at the end on grid 0.
       Channels 1 and 3 equal to their twins over 3,000 symbols. 4 x 6,600
       symbols exact through the restore. 4 x 4,000 symbols exact through the
       tap limits, with ``UPDATES`` 80, 86, 92 and 98 after the writes
   * - ``eq_top_tb +test=resets +reset=rst_tx_n``
     - pass
     -
   * - ``eq_top_tb +test=resets +reset=rst_cfg_n``
     - pass
     - write waiting at the release has its ready outputs raised at the fourth
       clk_cfg edge, with its handshake at the fifth
   * - ``eq_top_tb +test=resets +reset=rst_rx0_n`` to ``rst_rx3_n``
     - pass
     - the write in the first clk_cfg cycle after the release answered OKAY
       on every channel

At ``TAPS`` = 8 the ``taps8_align`` run passes with 26,144 symbols exact and 0
and 0 errors in the last 4,000, both outputs at delay 2. On the RTL before
the move of row 2 the same run fails, with soft symbols that differ from
symbol 18,460 on and 3,742 errors of output 2 in 4,000.

At ``TAPS`` = 3 output 1's main tap ended on the last tap of the filter in
``phase_c1`` and on the first in ``phase_cm1`` while the butterfly stayed on
one sample grid, and both cases failed the convergence rule, not the
comparison, with the model's own counts. With the sample grid search both keep
the second grid and make no errors, and both meet the same-symbol rule.

The ``access_reset`` run failed on the RTL before ``reg_rdata`` lost its reset.
When ``rst_rx3_n`` fell about one clk_rx cycle after the partition had
acknowledged a read, ``chan_regs`` cleared ``reg_ack`` and ``reg_rdata``
together. The bridge saw the synchronized acknowledge at its next clk_cfg
edges, before it saw ``reg_ready`` fall, and took the cleared ``reg_rdata`` as
the read data, so 2 of the 14 reads ended with OKAY and 0. ``reg_rdata`` now
keeps the value that was read through a channel reset, and the run passes.

The channel runs passed from a random start of all flops and bench variables
and from all ones, as gate-level runs start, before the rounding and the grid
search, and were not repeated on this RTL. The twelve top runs were repeated
so in the Verilator build (three random starts and all ones) while
``access_reset`` still failed. The twin test passed from all ones and from a
random start in a build of the bench alone.

Coverage and mutants
--------------------

The coverage and mutant checks need every run to pass with no mutant on. The
channel figures below are from the present RTL and all twelve channel runs,
in one sign-off run of the coverage and mutant checks with the default seed.
The earlier channel figures in the second table were taken before the
``search_corners`` runs and the F7 fix. The top's coverage is from the present RTL and the
twelve runs before the ``restore`` and ``tap_limits`` tests were added, and was
not measured again after them. The top's mutant figures before are those of
the release run ``eq_top-signoff-6``, and those after are from a run of the
mutant check alone with the two new tests (``eq_top-mutants-1``). Both used
the default seed, as CI does.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Level
     - Lines
     - Branches
     - Not reached
   * - channel
     - 841 of 841 (100%)
     - 218 of 220 (99.1%)
     - -128 in the saturating negation of ``tap_update``, the scan clock
       select of ``clock_mux``
   * - top
     - 1176 of 1182 (99.5%)
     - 341 of 346 (98.6%)
     - as the channel, the range checks of the unsaturated ``y`` beside the
       square in ``error_unit`` (both signs), and the default state of
       ``axi_lite_slave``

``surge`` takes the butterfly output past -512 and 511, which the two range
checks in ``error_unit`` need. The top runs no such case. The saturation case
takes the output past 256 in magnitude but not past 511, and on a full-scale
ADC input that takes about twice the reset gain of the taps. The -128 in
``tap_update`` needs a canceller output of -128, which no case reaches (see
the survivors below).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Level
     - All modules, before
     - All modules, now
     - Control logic, before
     - Control logic, now
   * - channel
     - 27 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
   * - top
     - 26 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20

The bars are 26 of 30 and 14 of 20, so both levels pass. The saturation case
catches the tap-energy bit in ``reflection_point`` on the channel. At the top,
the twin test catches the ``s = 4`` comparison of ``reflection_point`` stuck
at 0 in channel 3, because its largest butterfly step drives the reflection
point of output 1 to 4. It also catches the canceller's update flag held at
its start value in channel 1, through the canceller switched off and on, and
the canceller step shift taken every cycle in channel 3, through the
``MU_CANC`` writes. The error_clear test, now on every channel, catches the
read data of channel 1 following the register after the request was taken.
The ``top_tracking`` case keeps grid 0 on every channel, so no top run
reached a restore until the ``restore`` test. That test catches the end of
the search flagged only for an unused candidate in channel 2, and the kept
taps loaded at the restore instead of the switch in channel 3. The
``tap_limits`` test catches 131055 stored for the upper limit of h12's tap 2,
imaginary part, in channel 3.

The channel figures before are those of the release run, in which the
``saturation`` run stood where the ``exact`` run stands now. Three of its
channel survivors are caught by the ``exact`` run. The draw follows each
expression's own text and the default seed, so the present run draws the same
mutants, and the one numbered 106 in the release run is numbered 107 now,
after an edited line of ``adapt_control``.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Case
     - Result on the ``exact`` run
   * - 31
     - ``value > 127`` of the mapped phase-B error in ``error_mapping``
       stuck at 0
     - ``surge``
     - caught, symbol 1,509 differs
   * - 32
     - bit 0 of a canceller step product stuck at 0 before the ``MU_CANC``
       shift in ``error_mapping``
     - ``canceller_step``
     - caught, symbol 173 differs
   * - 107 (control)
     - the ``unsaturated < -512`` branch of ``error_unit`` stuck at 0
     - ``surge``
     - caught, symbol 2,027 differs
   * - 4, 90 and 91
     - see below
     -
     - not caught, as expected

Mutant 107 only shows where the MMA error of a component below -512 would
differ if its square came from the low ten bits of the sum. With ``R_MMA``
65535 that takes a sum between about -1,280 and -770, which ``surge`` gives
each component at one to three candidates. With the reset value the window is
narrower (about -1,130 to -920) and no case comes near it.

These are the channel survivors that remain, and the top's from its own run.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level
     - Survivor
     - Why no test catches it
   * - channel
     - ``value < -512`` limit in ``error_unit`` with bit 0 inverted (-511),
       mutant 4
     - The clamp returns -512 for ``y`` = -512 either way, so the outputs
       never differ. The proof of that did not finish within the check's
       time.
   * - channel (control)
     - the load of ``grid_restore`` in ``adapt_control`` taking every cycle
       instead of the update phase, mutant 90
     - The flag is read only on the tap-update gate's edges, where both
       loads agree, and in a reset, where it only steers kept taps that the
       next search loads again before any restore. No input reaches a
       difference at a port (:doc:`specification`, Sample grid search), while
       ``phase_c1`` and ``top_restore`` reach the restore itself.
   * - channel (control)
     - ``!reset`` stuck at 1 where ``tap_update`` loads the kept taps, mutant
       91
     - A reset that meets a restore's write may load the kept taps at its
       first two edges, and from its third edge on it loads the start values.
       A reset lasts at least four cycles, so no port sees it
       (:doc:`specification`, Sample grid search).
   * - top
     - reset value of ``switch_a`` (channel 2) and of ``end_a`` (channel 3,
       control) in ``grid_search`` set to 1
     - No input reaches it. The first update phase after a channel reset
       loads both registers again, and the grid change or restore that the
       reset value starts has left the pipeline before the tap-update gate
       first opens, for the update from symbol 0 (data path page, Start
       values). Neither the taps nor the grid offset change.
   * - top
     - reset value of one ``held_a_i`` in ``error_mapping`` set to 1
       (channel 2)
     - No input reaches it, for the same reason. ``held_a_i`` is loaded again
       at the first update phase after the release, and the canceller steps
       formed from the reset value are gone before the first canceller tap
       write.

Checks seen to fail
-------------------

Every check in the tables above was seen to fail once. For each, a copy of the
bench or of its case was made with one expected value changed, or with one
stimulus made wrong, or the RTL was run with one of the sign-off mutants, and
the run it belongs to failed with that check's message. The list
below gives the kind of bad input used.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Checks
     - Bad input
   * - Soft symbols bit for bit, both benches
     - One expected soft word flipped in one bit
   * - Soft latency, ADC symbol 0, top ADC edge
     - Latency or first edge one cycle off
   * - Window lag, replay after ``rst_rx_n``, ``txw_sym`` against ``txsN_sym``, also at long delays
     - Window stream started one entry late, a channel released one cycle late
   * - First window entries invalid (top)
     - No low ``txsN_valid`` cycles before the case
   * - Closeness after ``rst_tx_n`` and the clk_rx stop
     - Window one symbol late after the restart
   * - Error count, error rate, same-symbol rule
     - Model count plus one, the other output's symbols, output delays or polarizations made equal
   * - Throughput figure, symbols compared
     - One valid cycle or one comparison not counted
   * - Unknown outputs
     - An unknown bit added to the checked word
   * - ``soft_valid`` and zero outputs
     - ``chan_on`` left set while low was expected
   * - Handshake timing (acknowledge, hold, release)
     - Shorter bounds, flipped expectations
   * - Request in reset, stale request
     - Request dropped and raised again after the release
   * - Reset values, widths, field patterns, unmapped and read-only addresses, six phases, ``UPDATES``, mode
     - Expected values changed
   * - Sticky FIFO error, its clearing, the error soon after a clk_rx stop, FIFO state after the top workload
     - No clk_tx or clk_rx stop, a clearing write of 0, the error expected clear or set
   * - ``cfg_phase`` checks, AXI4-Lite responses, clipping, strobes, ordering
     - Expectations flipped (OKAY for SLVERR, a different clipped value, read before write)
   * - ``txw_valid`` timing, gap bit, FIFO error on disable
     - Bounds moved by 40 cycles, flags expected the other way
   * - Bridge rules after ``rst_cfg_n``, time-out, late acknowledge, stops near the end of a read, ``reg_ready`` falling
     - Other registers expected changed, time-out bounds moved, wrong data expected, channel left in reset
   * - Phase setting, implied fill, watchdog, case settings, missing case
     - Bounds tightened, a setting checked against the wrong register, an absent case folder
   * - Replay after ``rst_rx_n`` through the sample grid search, mode in the
       read right after ``rst_tx_n``
     - Cases written by the model without the grid search (first mismatch at
       symbol 2,059), the free mode expected (the read gave 0x0000)
   * - Model error counts of the saturation run
     - A copy of the case with ``out1_errors`` raised by one
   * - ``UPDATES`` below 1536 after the count writes (tracking run)
     - Bound tightened to 8 (``UPDATES`` read 54 to 72)
   * - Polarizations of the ``rotation_restore`` case
     - A copy of the case with ``out2_pol`` set to ``out1_pol``
   * - Tracking mode at the end of the tracking run
     - Free mode expected
   * - Soft symbols of the tracking run
     - The RTL with bit 0 of channel 2's decision-directed error stuck at 0 (a sign-off mutant)
   * - ``txw_valid`` timing at delay 500, every channel
     - The RTL with the carry of channel 2's window count taken at 14 instead of 15 (a sign-off mutant)
   * - Same-cycle rules of the gap bit and of ``STATUS.fifo_error`` (``gap_clear``, ``error_clear``)
     - The RTL with the clearing write taking priority over the hardware set in the same cycle (``top_regs``,
       ``chan_regs``), the gap put on a disabled channel, clk_rx0 stopped too briefly to overflow the FIFO
   * - Order of a write and a read of one address (``same_address``)
     - The RTL taking reads ahead of writes, and taking a write on its address alone, the order with late data
       expected the other way
   * - ``UPDATES`` through writes, mode against the counts (``update_write``)
     - Count window moved by 8, free mode expected with ``RELEASE`` above ``UPDATES``
   * - Gap bit against an enable and a disable (``gap_enable``)
     - Storing edge taken two clk_tx cycles early
   * - Access against a channel reset (``access_reset``)
     - Resets moved 200 cycles later, so that no access meets one, ``MU_DD`` expected unchanged after the reset.
       The read check failed on the RTL before ``reg_rdata`` lost its reset
   * - ``softN_valid`` in a channel reset, refused accesses, the first write after the release
     - Low expected from the second edge, the channel reset left out, the write's outcome expected the other way
   * - Transmit port in and right after ``rst_tx_n``, FIFO read side held
     - ``txs1_valid`` low one edge before port cycle 0, ``txs2_valid`` held low past the release,
       ``STATUS.started`` expected 1 during the reset
   * - AXI4-Lite port in and after ``rst_cfg_n``, FIFO error of the closed gate
     - ``rst_cfg_n`` left out, acceptance expected one cycle earlier, the FIFO error expected clear
   * - Soft symbols of the twin channels (``twins``)
     - The RTL with the ``s = 4`` comparison of ``reflection_point`` stuck at 0 in channel 3, with the canceller's
       update flag held at its start value in channel 1, and with the canceller step shift taken every cycle in
       channel 3 (sign-off mutants)
   * - Twin writes on time (``twins``)
     - Write times that fell before the twins' release
   * - Grid restore of the tracking run
     - The RTL with the end of channel 2's grid search never flagged (a sign-off mutant)
   * - ``fifo_error`` against its clearing write on every channel (``error_clear``)
     - The RTL with channel 1's read data following the register after the request was taken (a sign-off mutant)
   * - Replay after a reset at update 511 and 1023, with the model's error counts (``search_corners``)
     - The RTL with the update count not reset (both replays differ, 3,000 errors on output 2)
   * - Exact before a corner (reset, ``chan_on`` clear)
     - The RTL with the first switch at update 510, or with the grid offset not reset, which the next
       corner's joint reset then did not clear
   * - Modes and exact stretch after the ``RELEASE`` and ``DD_START`` writes
     - The RTL with ``RELEASE`` not counted from the end of the search (free mode read during the search,
       3,067 and 6,124 symbols differ), and with tracking taken ahead of the slaved row (4,034 differ).
       Free mode expected after the search with ``RELEASE`` 0, free mode expected at ``RELEASE`` with
       ``DD_START`` 0
   * - ``UPDATES`` and exact stretch in the ``adapt_on`` pause, convergence after it
     - ``UPDATES`` 511 expected. The RTL needing ``adapt_on`` again at the write (17 symbols differ,
       output 2 wrong in every symbol at the end)
   * - ``chan_on`` clear in flight, zero outputs, exact stretch after the return, convergence
     - The clear raised 9 and 17 cycles later (it landed after the write, and at 17 the return came after
       symbol ``t`` + 30), outputs expected nonzero, and the RTL before the F7 fix
   * - ``soft_valid`` rising in cycle ``t + 27`` after the corner's pause, every marked symbol compared
     - The RTL whose soft output followed ``chan_on`` alone (rose in cycle 2,064 against 2,071, symbols 2,056
       to 2,062 differ)
   * - Timed write raised too late
     - The corner's setting write aimed 8 instead of 12 cycles after its error stage (raised late)
   * - Cases held with ``chan_on`` clear (``exact``), bit for bit after the set
     - ``chan_on_start`` written by the model before its candidate rule followed ``chan_on`` (2,996 symbols
       differ from symbol 1,004, error counts 773 and 832 against that model's 818 and 870)
   * - Zero soft symbols before the set, first candidate after the set, ``chan_on`` cleared before symbol 0
     - A copy of the case with ``chan_on_from`` 1,003 (symbol 995 differs, and so do most symbols after 1,004),
       a copy of the bench whose first write leaves ``chan_on`` set (``soft_valid`` high from cycle 8)
   * - ``UPDATES`` while held, ``soft_valid`` by the window in every cycle, the count of symbols compared
       with it high
     - ``UPDATES`` 1 expected, the set write aimed one cycle late (rose in cycle 1,004), and the RTL whose
       soft output followed ``chan_on`` alone (``soft_valid`` high in cycles 326 to 332 of
       ``chan_on_pauses``, 3,005 symbols of ``chan_on_start`` compared with it high against 2,998)
   * - Zero soft words where ``soft_valid`` is low, in the exact comparison
     - The RTL with the soft output register loading whatever ``soft_enable`` shows (symbol 294 of
       ``chan_on_pauses`` nonzero)
   * - Case ``TAPS`` against ``+taps``
     - ``taps8_pauses`` run at ``TAPS`` = 3
   * - Candidate window at ``TAPS`` = 8 on grid 1 (``make bench-taps8``)
     - The RTL with the window fixed at ``t - 2`` (symbols from 2,215 on differ). Against a case written
       by a model with that window the same RTL differs from symbol 2,200 on, because its sample line
       still held ``x[2t - 7]`` from before the pause
   * - Write latency, case with a restore (``search_corners``)
     - The latency measured with a write that leaves ``chan_on`` set, the ``workload`` case, which keeps
       grid 0
   * - Soft symbols through the restore (``restore``)
     - The RTL with the end of the search flagged only for an unused candidate, and with the kept taps
       loaded at the restore instead of the switch (channel 0 differs from symbol 6,155 on in both)
   * - Soft symbols through the tap limits (``tap_limits``)
     - The RTL with 131055 stored for the upper limit of h12's tap 2, imaginary part (channel 3 differs
       from symbol 2,682 on), and a copy of the case with ``R_MMA`` left at its reset value, so that the
       bench does not write it (channel 0 differs from symbol 1,223 on)
   * - Restores and tap limits that a case must carry, ``UPDATES`` after the silent writes
     - Copies of the cases with ``chan2_restores`` 0, with ``chan1_upper_limits`` 0, and with ``silent``
       300 (``UPDATES`` 80 to 98 read)

Scan shift simulation
---------------------

The channel partition has eight scan chains, stitched by location after global
placement. Chain 0 holds the 160 flops of the transmit clock tree and chains 1
to 7 hold 1,374 flops each of the receive tree. The top's own logic has four
chains (32 to 35) across its six clock trees, joined by 12 lockup latches where
a chain passes from one tree to the next (:doc:`flow`, The top eq_top, Scan).
Every SDFH flop has only a QN output, so each flop inverts the bit it passes
on, and the shift-mode hold repair adds buffers and inverters between the
flops. A lockup latch passes its bit on as it is. A scan output therefore gives
back its scan input delayed by the chain length and inverted when the flops and
the inverters on the path add up to an odd number.

The simulation runs on the routed netlist of a level with::

   make LEVEL=eq_channel scan-sim
   make LEVEL=eq_top scan-sim

``scan-sim`` depends on ``routed``, and CI and ``make signoff`` run it at both
levels. ``make scan-sim-placed`` runs it on the placed netlist (``3_3_dpl.v``)
instead. The script ``tools/scan_sim.py`` writes cell models from the PDK's
typical Liberty files with Yosys (``read_liberty`` without ``-lib``) into
``BUILD_DIR/scan_sim``, adds empty modules for fillers and taps and takes the
clock gate from ``tb/models/``. Blocks and macros that have no such model (at
the top the four partitions and the sixteen SRAMs) become stubs with the ports
of their Liberty views and every output at 0, written at run time. It then
traces each chain in the netlist from ``scan_in[i]`` through buffers, inverters
and lockup latches to the next SI pin, counts flops, latches and inversions, and
compares the lengths and latch counts with ``reports/scan_chains.txt``. The
chains may be numbered from any first index, as the top's start at 32. A
generated wrapper (``scan_dut``) brings the level's chains under test out as
bits 0 and up, and the testbench ``tb/scan_shift_tb.sv`` gets the first index
and the traced lengths and polarities as plusargs (``+first=0 +length0=160
+invert0=0``).

The testbench first checks the generated models of ``SDFHx1_ASAP7_75t_L``,
``SDFHx4_ASAP7_75t_L``, ``DFFHQNx1_ASAP7_75t_L`` and the lockup latch
``DLLx1_ASAP7_75t_L``. It then holds the level in shift mode: ``scan_mode``
and ``scan_en`` high, the functional clocks low, every other input at 0, and
the scan inputs of chains that are not under test at 0. Every reset input is
low for four ``scan_clk`` cycles and then released, so that the reset
synchronizers (which are not on the chains) are left in a known state. Each
chain is fed from its own 32-bit LFSR for the longest chain plus 64 cycles of a
20 ns ``scan_clk``. The simulation has no delays, so it checks the connections
and polarities and not the shift timing, which is closed in the shift-mode
timing reports.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Fails when
   * - Cell models
     - A rising edge does not load D (SE low) or SI (SE high) as QN inverted, a
       falling edge or a data change without an edge moves QN, an unknown D
       reaches QN of a shifting flop, or the lockup latch does not follow D
       while its clock is low and hold while it is high
   * - Trace
     - A chain forks, ends before its scan output, or differs in length or in
       its count of lockup latches from the stitching report
   * - Unknown values
     - A scan output is unknown after the chain length in cycles
   * - Pattern
     - A scan output bit differs from the scan input bit one chain length
       earlier, with the expected inversion applied
   * - Measured length
     - The delay and polarity that fit the whole output stream differ from the
       traced ones

The run ends with ``SCAN SHIFT PASS`` and exit code 0. These results of the
partition are from its routed netlist:

=====  =====  ===========  ===========  ==========  ======
Chain  Flops  Buffers on   Inverters    Output      Result
              the path     on the path  inverted
=====  =====  ===========  ===========  ==========  ======
0      160    7            12           no          pass
1      1374   429          158          no          pass
2      1374   538          412          no          pass
3      1374   646          122          no          pass
4      1374   608          276          no          pass
5      1374   727          226          no          pass
6      1374   660          302          no          pass
7      1374   598          302          no          pass
=====  =====  ===========  ===========  ==========  ======

The simulation takes about 15 seconds after the route. From a clean build the
route itself takes about 8 minutes on four threads.

Each check was seen to fail once, on a scratch copy of the netlist with one SI
pin left open (chain 3 turned unknown after 1,374 cycles), on a copy with one
flop bypassed (chain 3 measured 1,373 flops, inverted), and on cell models with
the SDFHx1 output not inverted (the model check failed, and so did the seven
chains that hold an odd number of such flops).

The top's four chains passed on the placed netlist (commit "Scan shift
simulation: lockup latches, chains from any index, blocks as stubs"). There the
checks were seen to fail on a moved and on an open scan input, on a bypassed
lockup latch and on a latch model of the wrong clock polarity. The partitions'
chains are not simulated at the top, where the partitions are stubs, because the
partition's own run covers them. Capture cycles are not simulated.