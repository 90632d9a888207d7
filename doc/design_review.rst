Design review
=============

The plan was reviewed twice before design work, by working concrete cases
through it. Each row below is one fault that a review of the plan showed with
a failing case, the fix now in the design, the test or run that covers it and
what that run gave. Figures in the case column are the review's own estimates.

Bench runs are named by testbench and plusargs, as listed in
``designs/eq_channel.json`` and ``designs/eq_top.json`` and described in
:doc:`verification`. Their results are from sign-off's bench check
(``signoff run signoff/LEVEL.toml --only bench``) on the present RTL at
``TAPS`` = 3. The model studies are the scripts in ``model/`` (see
:doc:`model`, Studies), and layout figures are from the runs in ``runs/``.
Sign-off ran in full at both levels from a clean clone of 0f6977d in the
release run, and both levels passed (``eq_channel-signoff-9`` and
``eq_top-signoff-6``, ``runs/eq_top-closure.rst``). The rows that depend on
sign-off give that run's result.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Result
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
     - ``eq_channel_tb +test=resets`` (``rst_rx_n`` and ``rst_tx_n`` each
       alone for 150 cycles in traffic, then clk_rx stopped for 100 cycles)
       and ``eq_top_tb +test=resets``
     - pass, both
   * - P2
     - Flops reset synchronously, and ASAP7 scan flops have no reset pin. The
       tap-update gate's enable is itself held closed in reset, so the taps
       (and the canceller taps with the canceller off) never see an edge and
       stay unknown. In the top a closed channel gate leaves ``tx_history``
       and the FIFO write pointer at their power-up values. A channel reset
       alone with its ``CHAN_EN`` bit at 0 clears the FIFO read pointer but not
       the write pointer behind the closed gate, so the reader starts on old
       entries after the release, and the writer takes one step when the gate
       opens again.
     - high
     - Every ``clock_gate`` is held open while its domain's reset is asserted,
       and the interface states a minimum reset length. The fall of
       ``rst_rxN_n``, synchronized on clk_tx, opens channel N's gate for two
       clk_tx edges, in which the FIFO write side takes the reset that it then
       keeps until the gate opens.
     - Four-state reset check of ``eq_top`` (``tools/reset_sim.sh`` with
       ``tb/reset_state_tb.sv``). Every flop starts unknown, the channels
       stay disabled and the resets are released in the start-up order of
       :doc:`integration`. Taps, FIFO pointers, ``txw_valid``, ``reg_ready``,
       ``reg_ack`` and every output must be known after the release.
       ``eq_top_tb +test=disabled_reset`` (``rst_rx0_n`` alone for 8 to 16
       cycles with ``CHAN_EN[0]`` at 0, against a twin channel)
     - pass, both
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
     - ``eq_top_tb +test=handshake`` (``rst_cfg_n`` at six clk_rx0 phases
       during a write, clk_rx0 stopped and restarted during a read) and
       ``eq_channel_tb +test=registers`` for the partition's side
     - pass, both
   * - P4
     - At even ``TAPS`` a reflection about ``TAPS - 1 - k`` centres output 2 on
       index 3.5 at ``TAPS`` = 8, so output 2 samples between symbols through
       acquisition and the canceller mapping sees diagonal-only matrices.
     - high (even ``TAPS``)
     - Reflect about a tap index. The design reflects about twice the DC
       group delay of output 1 (S1).
     - ``eq_channel_tb +test=same_symbol +case=rotation`` at ``TAPS`` = 3, and
       ``model/study_rotation.py`` at ``TAPS`` = 7 and 8
     - Bench pass (0 and 0 errors). The study fails. At ``TAPS`` = 8 one run
       of seven ends with the outputs a symbol apart.
   * - P5
     - A channel disabled for 1 ms and re-enabled with a bulk delay of 6,000.
       For 4 us the window carries old symbols with ``txw_valid`` high, so the
       canceller subtracts an unrelated stream and adapts on it.
     - medium
     - Opening a channel gate is treated like a bulk-delay change.
       ``txw_valid`` stays low until the bulk delay's worth of symbols has been
       written.
     - ``eq_top_tb +test=window`` (channel 1 disabled and enabled again at
       bulk delays 17 and 8191) and ``eq_top_tb +test=long_delay``
     - pass, both
   * - P6
     - A transmit reset alone also resets the divider, so clk_cfg stops and
       every AXI4-Lite and partition access hangs or times out for the length
       of the reset.
     - medium
     - The divider is reset only while both ``rst_tx_n`` and ``rst_cfg_n``
       are asserted.
     - ``eq_top_tb +test=resets``, with top and partition accesses during
       and right after ``rst_tx_n`` alone
     - pass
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
     - Sign-off timing of the routed top with the partition's views
       (``eq_top-signoff-6``), and the flat timing of both levels
       (``make LEVEL=eq_top flat-timing``, flat-1). The strips are
       balanced to the partitions' registers (``runs/eq_top-clock-tree.rst``).
     - Setup and hold met at every corner in both modes on the routed top
       (+20.9 and +10.7 ps), and in the flat timing of the die (+22.9 and
       +10.1 ps, shift hold +2.6 ps).
   * - P8
     - ``cfg_phase`` is a clk_tx output but had the AXI4-Lite output budget of
       530 ps, which leaves 117 ps. A flop and a buffer miss it by 8 to 11 ps
       with no wire.
     - medium
     - ``cfg_phase`` has the 270 ps budget of the other 1.5 GHz outputs, in
       the specification's limits.
     - Sign-off timing of the routed top (``eq_top-signoff-6``), with
       ``cfg_phase`` on the clk_tx root branch
     - met at every corner
   * - P9
     - A partition near 50 mW over about 14,100 um2 puts the top's drop from
       the bumps at 1.7 to 2.8% against an even 1.5% share, while the
       partition needs far less than its share.
     - medium
     - The 3% is shared as 1% in the partition and 2% in the top. The bump
       pitch and the M8 and M9 straps are sized from an early IR run of the
       top.
     - Sign-off IR drop of ``eq_top`` with the bump positions that
       ``make LEVEL=eq_top bumps`` writes, and of ``eq_channel``
     - The partition drops 0.60% and 0.69% at 70.2 mW
       (``eq_channel-signoff-9``). The top drops 1.50% and 1.25% against its
       2% (``eq_top-signoff-6``), with the grid sized from the currents
       (:doc:`flow`, Power grid).
   * - P10
     - All 28 butterfly update products at once (84 to 112 real products)
       with the mapping and delay lines put ``tap_update`` near 20,000 to
       35,000 cells. ``TAPS`` = 7 then lands near 90,000 to 100,000 cells and
       the sizing rule cuts ``TAPS`` to 4 or 5.
     - medium
     - The update products are computed a quarter at a time over the four
       cycles between updates and written together. The latency is 16 of 18
       cycles.
     - First synthesis with cells per module (``make LEVEL=eq_channel
       synth``, recorded in ``runs/eq_channel-placement.rst``).
       ``eq_channel_tb +test=workload`` is bit exact with the model, which
       fixes the update latency.
     - ``TAPS`` = 3, the smallest value, still came out above 70,000 cells
       (see :doc:`specification`, Channel data path). Workload pass.
   * - P11
     - The ADC phase is unknown, and from the spike at index 3 (``TAPS`` = 7)
       the main tap settles anywhere from 2 to 4. With the second phase mapped
       through index 2, a main tap at 4 gives the canceller a growing mode
       (echo 60 dB up after 50,000 updates at a step of 2^-6). Centres between
       3.5 and 4 leave 5 to 26 dB of residual echo.
     - high
     - One phase is mapped through the centre tap and the other through its
       neighbour with more energy at that update. The choice is made per
       output (S2).
     - ``python3 model/study_phase.py --taps 3 --reflection delay`` (ADC
       phase over one symbol in 1/32 steps, residual echo bound -30 dB), and
       ``eq_channel_tb +test=same_symbol`` with ``+case=phase_c1`` and
       ``+case=phase_cm1``, whose phases put output 1's main tap at c+1 and
       c-1
     - No phase shows the growing mode, but the study fails with a worst
       echo of -22.7 dB. Both bench runs miss their error-rate bound, as
       listed under S1.
   * - P12
     - Equal clock rates. A FIFO read whenever it is not empty runs with one
       visible entry, and a late capture near the write pointer's edge skips a
       read. The window is then a symbol late for good, and the residual echo
       is 2.7 dB worse than with no canceller until it converges again.
     - medium
     - The reader starts at a fill of 4 and then reads every cycle without
       looking at the empty flag. Underflow and overflow are flagged.
     - ``eq_channel_tb +test=fifo_sweep`` (clk_rx at nine phases across the
       clk_tx edge) and ``+test=fifo_random +seed=5``
     - pass, both, with the same window lag at every phase

The review also noted, as a risk rather than a fault, that the 380 ps clk_rx
insertion in the partition is probably missed with RVT clock cells. The clock
path uses LVT cells, and the clock report of the first routed partition shows
it met at SS and FF (``runs/eq_channel-first-route.rst``).

Second review of the plan
-------------------------

All six fixes are in the design. Rows S1 to S6 are the second review's cases 1
to 6 that :doc:`datapath` and :doc:`interface` refer to.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - S1
     - Output 2 slaved about the fixed centre c while output 1's main tap
       settles at c+1. At ``TAPS`` = 7 the main taps are then 4 and 2, one
       symbol apart, so the two outputs carry different symbols. At a
       quarter-symbol phase they are half a symbol apart.
     - high
     - Adopted in :doc:`datapath` (Butterfly update). Output 2 is reflected
       about S/2, where S is twice the DC group delay of output 1, rounded.
       We first reflected about the energy centre of output 1, but the model
       study showed that the energy stays centred on c at every phase, so
       that rule behaves like the fixed reflection about c.
     - ``python3 model/study_phase.py --taps T --reflection R`` for ``T`` = 3
       and 7 and ``R`` = ``delay`` and ``energy``.
       ``eq_channel_tb +test=same_symbol`` with ``+case=phase_c1``,
       ``+case=phase_cm1`` and ``+case=rotation``.
     - The group-delay rule aligns the outputs at 31 of 32 phases at both
       lengths, the energy centre at 18 (``TAPS`` = 3) and 17 (``TAPS`` = 7).
       All four study runs fail the -30 dB echo bound. The rotation run
       passes. ``phase_c1`` and ``phase_cm1`` meet the same-symbol rule, but
       output 1 made 377 and 15 errors in 3,000 against the limit of 1e-3,
       exactly as the model did. Since the sample grid search of the
       specification (Adaptation) both make 0 errors, and the study at
       ``TAPS`` = 3 aligns the outputs at all 32 phases with none over 1%.
   * - S2
     - While output 2 is slaved, the tap matrices at c-1 and c+1 always have
       equal energy, so the choice for the canceller's second phase is a tie
       and one receive polarization loses its canceller error.
     - medium
     - Adopted in :doc:`datapath` (Canceller update). The neighbour is chosen
       per output from its own row, and each mapped error is paired with the
       transmit symbols of its own sample.
     - ``python3 model/study_canceller.py`` (per-output and shared choice,
       output 2 slaved for the whole run, ``TAPS`` = 7)
     - The per-output choice is no better than the shared one. It wins by
       0.3 dB on Y at phase 0 and loses by up to 1.8 dB at phase 0.5. The
       study fails (Y at -17.7 and -17.3 dB against -20 dB at phases 0.25
       and 0.5). What the fix still buys is that both receive polarizations
       keep a phase-B error term when the energies tie.
   * - S3
     - An 8-entry window FIFO can report overflow in normal running at some
       clock phases, because synchronizer latency on both sides and one cycle
       of uncertainty add up to more than the spare entries.
     - high
     - Adopted in :doc:`interface` (Transmit window FIFO). 16 entries, start
       at a fill of 4, and a fill budget for each side.
     - ``eq_channel_tb +test=fifo_sweep`` and ``+test=fifo_random +seed=5``
     - pass, no FIFO error at any phase, implied fill 9
   * - S4
     - After a time-out the bridge moves on, and a late acknowledge then
       completes the next register access with OKAY while that access is lost
       or corrupted.
     - high
     - Adopted in :doc:`interface` (Register handshake). After a time-out the
       bridge keeps ``reg_req`` high and answers SLVERR until ``reg_ack`` rises
       or ``reg_ready`` falls, then lowers ``reg_req`` and waits for
       ``reg_ack`` low.
     - ``eq_top_tb +test=handshake`` (clk_rx0 stopped during a read and at
       eight points near its end)
     - pass
   * - S5
     - Asynchronous reset assertion reaches synchronously reset flops that
       drive a running domain (clk_cfg flops that enable the channel gates,
       and clk_tx logic). A reset near a clock edge can then leave a flop
       metastable or put a runt pulse on a running gated clock. That extra
       flop only moves on its clock, and a joint reset stops clk_cfg, often
       before it has moved. The clk_cfg domain then takes one step from its
       old state at the restart, and a bridge that held a write set up raises
       ``reg_req`` after the reset.
     - medium
     - Adopted in :doc:`interface` (Clocks and resets). The output of
       ``reset_sync`` is registered once more on the domain clock, so
       assertion is synchronous too. Across a stopped clk_cfg the divider
       holds that domain in reset with two clk_tx flops after its own reset,
       which rise while clk_cfg is stopped and fall between its first and
       second edges after the restart. The clk_cfg flops still change only
       on clk_cfg edges, and the path from the hold is timed as clk_tx to
       clk_cfg.
     - ``eq_top_tb +test=resets`` (``rst_cfg_n`` alone with the channels
       running), ``eq_top_tb +test=joint_reset`` (every reset with a bridge
       set up, released in the start-up order) and the four-state reset
       check (``tools/reset_sim.sh``, the clk_cfg domain in reset from its
       first edge after the restart)
     - pass, all three. Simulation cannot show a metastable flop or a runt
       pulse, so those rest on the structure of ``reset_sync``.
   * - S6
     - A low cycle on ``txsN_valid`` had no defined meaning, and the history
       has no way to store a gap.
     - medium
     - Adopted in :doc:`interface` (Top registers). ``txsN_valid`` must stay
       high while a channel is enabled. A low cycle sets a status bit and holds
       ``txw_valid`` low until the history has refilled.
     - ``eq_top_tb +test=window`` (one low ``txs2_valid`` cycle)
     - pass

The rows that depend on ``TAPS`` were found at the planned length of 7. At the
design's length of 3 the main tap of output 1 can only settle on index 0, 1 or
2, so a phase that moves it off the centre puts it on the filter's last or
first tap, where output 1 converges poorly (:doc:`model`, Test cases). That was
the cause of the two bench misses under S1, which the sample grid search
removed. The search changed the architecture after the plan's reviews, and it
had a review of its own, below.

Review of the sample grid search
--------------------------------

The sample grid search had a review of its own once it was built. Its cases
are model runs at ``TAPS`` = 3 with the default registers, scored like the
phase sweep over the last 4,000 symbols. The rotation sweep is 36 channels:
ADC phases 0, 0.125 and 0.9375, ``theta`` 0.7, 0.785 and 0.87, ``phi`` 0 and
0.9, and common phase 0 and 0.3 (:doc:`model`, Rotation sweep). Every row
is fixed. The model runs of F2, F3 and F8 were made on commit 2edf605, and
those of F4 on commit 6341308.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 20 16

   * - ID
     - Case
     - Severity
     - Fix
     - Test or run
     - Result
   * - F1
     - A restore loaded the start values into row 2, and with ``RELEASE``
       1024 the updates after it were dropped, so output 2 was released from
       its start taps. At (phase 0, ``theta`` 0.87, ``phi`` 0.9, no common
       phase) both outputs ended on polarization 1 with 0 errors each, where
       the run without the search ends on polarizations 1 and 0.
     - high
     - Output 2 stays slaved through the search and for ``RELEASE`` updates
       after it, so the first written update after a restore loads row 2 with
       the reflection of the kept row 1. Loading the reflection at the restore
       itself was not needed for that and was not built.
     - ``eq_channel_tb +test=same_symbol +case=rotation_restore``, the
       channel of the case, on which the model of the first version ends on
       one polarization. ``python3 model/study_grid.py``.
     - pass. The sweep is under F2.
   * - F2
     - On the kept grid output 2 was slaved for about 509 updates, the
       ``RELEASE`` 512 condition known to end on one polarization. The
       rotation sweep failed 17 of 36 channels with the search (10 on one
       polarization, 2 misaligned, 5 over 1%) against 5 of 36 without it
       (all over 1%).
     - high
     - ``RELEASE`` and ``DD_START`` count from the end of the search
       (update 1536), so the chosen grid always gets 1024 slaved updates and
       2048 free ones with the defaults.
     - ``python3 model/study_grid.py``, the 36 channels at 26,144 symbols
       (20,000 plus the 6,144 that the search now adds), and with
       ``--symbols 20000``. ``python3 model/study_phase.py --taps 3``.
     - At 26,144 symbols 0 of 36 channels fail, against 9 of 36 for the
       first version. At 20,000 none ends on one polarization or misaligned,
       and 13 end over 1% because tracking starts at symbol 18,432. The
       phase sweep passes (32 of 32 aligned, none over 1%).
   * - F3
     - The first trial was measured while the canceller started from zero
       and the second after 512 more canceller updates. At phase 0, where
       grid 0 is the good grid, the search kept grid 1 in 8 of 12 rotations
       with echo and in 2 of 12 without.
     - high
     - The first 512 updates run on grid 0 only to let the canceller settle.
       Grid 1 is then tried, and then grid 0 again, so both error powers are
       taken with a canceller that has had at least 768 updates.
     - ``python3 model/study_grid.py``
     - pass. Grid 0 is kept at all 12 phase-0 channels. With trials from
       the start taps grid 1 was kept at 2 of them, and one ended on one
       polarization, which F8 fixed.
   * - F4
     - At ``TAPS`` = 8, which the RTL accepts, the search left the outputs a
       symbol apart at phase 0.781 on the study channel, and at phase 9/32
       with ``theta`` 0.551 or 1.406 on other channel seeds. Output 2 slid a
       whole symbol in its free acquisition. At ``TAPS`` = 4 and 5 output 2
       was released with its main tap on the edge of the filter at 1 to 5
       phases of each rotation and ended with up to 3,429 errors in 4,000.
     - medium
     - From ``TAPS`` = 4 on, ``S`` is bounded so that the reflection of row
       1's main tap is an inner tap, and the first tracking update moves row
       2 by one symbol when the two rows' delay points differ by 3 or more
       (:doc:`datapath`, Butterfly update and Output 2 at the start of
       tracking). ``TAPS`` = 3 is unchanged bit for bit.
     - ``python3 model/study_phase.py --taps T --theta THETA`` for ``T`` 4
       to 8 and ``THETA`` 0.6, 0.551 and 1.406. ``eq_channel_tb
       +test=same_symbol +case=taps8_align`` on a copy of the RTL with
       ``TAPS`` = 8 (:doc:`verification`, Channel testbench at TAPS 8).
     - pass on alignment and errors. All 15 sweeps align 32 of 32 phases
       with no output over 40 errors. The RTL before the change fails the
       case (soft symbols differ from symbol 18,460, output 2 makes 3,742
       errors in 4,000), and the present RTL passes it bit for bit with 0
       and 0 errors. The echo bound is still missed at ``TAPS`` = 4, 5 and
       8 (worst -28.8, -29.9 and -29.2 dB, :doc:`model`, ADC phase).
   * - F5
     - ``RELEASE`` from 512 to 1023 silently disabled the search, and the
       two phase misses came back.
     - medium
     - Fixed with F2. Output 2 is slaved through the search whatever
       ``RELEASE`` holds, and ``RELEASE`` no longer enters the search.
     - ``eq_channel_tb +test=registers`` checks the mode changes at
       ``RELEASE`` + 1536 and ``DD_START`` + 1536.
     - pass
   * - F6
     - The bench does not reach the search's corner paths (a reset at update
       511 or 1023, ``chan_on`` or ``adapt_on`` dropped during a change, a
       ``RELEASE`` write during the search), and coverage and mutants were not
       run again.
     - medium
     - Directed runs of each corner, written from the specification, in the
       channel bench's ``search_corners`` test. They found F7.
     - ``eq_channel_tb +test=search_corners`` with the corners
       ``reset_511,reset_1023,release_write,dd_start_write`` and
       ``adapt_change,chan_on_first,chan_on_second,chan_on_restore``.
       Coverage and mutants of the channel with all twelve runs.
     - pass. Each check was seen to fail on a scratch mutant of the RTL or
       with a wrong expected value (verification page). Coverage 841 of 841
       lines and 218 of 220 branches, mutants 29 of 30 and 18 of 20 in
       control logic. Two control survivors sit in the search's restore
       path and no legal input reaches them.
   * - F7
     - A ``chan_on`` clear while the first switch is in flight drops the
       switch, and the channel then stays on grid 0 without trying grid 1.
       In ``phase_c1`` output 2 then made 3,000 symbol errors in 3,000.
     - high (first rated low, before that run)
     - The butterfly gate stays open after a ``chan_on`` clear until the
       update in flight is written, so a used update, and with it every grid
       change, is always written. The specification gives the rule for
       candidates around a ``chan_on`` pause (:doc:`datapath`, Selection of
       updates).
     - ``eq_channel_tb +test=search_corners`` with ``chan_on_first``,
       ``chan_on_second`` and ``chan_on_restore``
     - pass. Before the fix all three failed the exact comparison after the
       clear (10 of 10 symbols differ). ``chan_on_first`` ended with 0 and
       3,000 errors in 3,000 symbols, and ``chan_on_restore`` with 2,814 and
       2,819. With the fix all end with 0 and 0.
   * - F8
     - At phase 0, ``theta`` 0.7, ``phi`` 0, common phase 0.3 the search kept
       grid 1 (error powers 600,860 against 655,983) and both outputs ended
       on polarization 0. Each trial started from the start taps, and output
       1 had not separated the polarizations by its end (its share of
       polarization 0 went between 0.35 and 0.78 in both trials), so the
       powers measured that separation, not the grid. Grid 1 is the poorer
       grid there, and forced to grid 0 the channel passes.
     - high
     - Tried on both sweeps: the power over the last quarter of each trial
       (1 of 36 fail), grid 0 kept unless grid 1 is lower by 1/8 (0 of 36,
       but the main tap off centre at 7 phases of the phase sweep), and a
       switch that keeps output 1's taps and restarts row 2 (0 of 36). The
       last is built, in ``tap_update`` and the model, and a restore still
       brings back the kept taps.
     - ``python3 model/study_grid.py``, ``python3 model/study_phase.py
       --taps 3``, and ``eq_channel_tb +test=same_symbol
       +case=rotation_restore``
     - pass. 0 of 36 fail, the failing channel's ratio ``P[0] / P[1]`` is
       1.405 and the lowest of the 36 is 1.025. The phase sweep gives
       -33.2 dB, 32 of 32 aligned, no errors. The regenerated
       ``rotation_restore`` ends with the outputs on polarizations 1 and 0
       and no errors, and the channel bench passes it.
