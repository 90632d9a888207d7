Integration notes
=================

``eq_top`` is delivered as a hard block with four copies of the ``eq_channel``
partition inside it. The chip sees only ``eq_top``'s ports, listed in
:doc:`interface`. The partition's views are handed over as well, because flat
timing of the die needs both levels' netlists and parasitics, and because the
budgets below are split between the two levels.

Neither level has passed sign-off, so the views are not yet fit for chip
sign-off. The figures on this page come from the present layouts, the
partition of run ``eq_channel-grid-3``, whose whole sign-off is
``eq_channel-signoff-2``, and the top of run ``eq_top-route-12``, whose last
whole sign-off ran on the layout before it (``eq_top-signoff-1``, on
``eq_top-route-11``). A figure that misses its target stands in
``signoff/pending`` and is marked as listed here. Where each item stands is
given under Sign-off status at the end of this page.

Hand-off views
--------------

``make handoff LEVEL=eq_channel`` and ``make handoff LEVEL=eq_top`` build a
level from a clean checkout to its GDS and write its views under
``build/handoff/LEVEL/``. The top's call builds the partition first, because
the top reads its views. Every view comes from the routed database:

=============  ==============================================================
View           Contents
=============  ==============================================================
GDS            ``LEVEL.gds``, the routed layout, for ``eq_top`` with the
               partition's layout merged in. The SRAM cells are empty and keep
               the name ``fakeram_256x64``, because the kit's SRAM is an
               abstract with no layout.
LEF            ``LEVEL.lef``, the abstract, with pins, obstructions and the
               supply pins
Liberty        ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and
               ``LEVEL_fast.lib`` (SS, TT, FF)
Netlist        ``LEVEL.v``, the routed Verilog netlist, with scan stitched and
               the clock tree, hold buffers and fillers in it
SPEF           ``LEVEL.spef``, extracted from the routed layout with the
               platform's extraction rules. The same file is read at every
               corner.
SDC            ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, the constraints of
               each mode as the timer read them on the routed layout, with
               propagated clocks and the ``BUFx4`` input drivers of the
               constraints
=============  ==============================================================

Each Liberty view is written from the routed database with its SPEF, in a
session that has loaded only its own corner's cell libraries, because with
several corners loaded every model took the slow clock-to-output. The views of
both levels are written without input driving cells, so that a clock port's
driver is not counted into every arc. The functional constraints are the ones
behind the views, so a view has no arcs on scan_clk. Each view holds its
level's clock tree, and a clock pin's insertion is in its
``max_clock_tree_path`` and ``min_clock_tree_path`` as a function of the
transition at the pin. Paths that start and end inside a level are closed in
that level and do not appear in its view.

The top uses the partition's LEF, its three Liberty views and its GDS from
``build/eq_channel/abstract`` (``EQ_CHANNEL_VIEWS``). Synthesis finds the
Liberty cell ``eq_channel`` and keeps the four copies as instances. Placement
and routing see the LEF, in which the partition's M6 bands are open. The top's
clock tree balances its clk_rxN port strips to the partition's registers as the
slow view places them, 305 ps after the partition's clk_rx pin
(``PARTITION_RX_INSERTION_PS``). The view gives 304 to 314 ps there for
transitions of 5 to 20 ps at the pin, which covers what the top delivers. Sign-off of the top times the
copies from these views, and the GDS merge takes the partition's layout. For
the paths that cross the partition boundary, flat timing with both netlists
and both sets of parasitics is the reference (``make LEVEL=eq_top
flat-timing``, see :doc:`flow`).

Pins
----

Pins follow the data flow: ADC buses and their clocks enter from the south,
soft symbols leave to the north, the transmit side and AXI4-Lite enter from
the east and scan from the west. The edge of every top port is also in the
port table of :doc:`interface`.

The top's die is 406.08 x 339.12 um. Its partitions lie at the corners,
``u_chan0`` and ``u_chan2`` in R0 on the west side and ``u_chan1`` and
``u_chan3`` mirrored (MY) on the east side, around a spine from y = 99.4 to
239.6 um.

=====  =====  =======================================================================
Edge   Layer  Ports and order at ``eq_top``
=====  =====  =======================================================================
south  M5     ``clk_rxN`` within 1 um of the x of the partition's clk_rx pin, with
              ``rst_rxN_n`` beside it. ``adcN_*`` within 4 um of the partition's
              ADC pins, which the pin placer puts in the partition's bit order
              (bit 0 of ``adcN_x_i`` at the west end in channels 0 and 2 and at
              the east end in channels 1 and 3). The ADC pins of channels 0 and
              2 interleave over one stretch of the edge, as do those of channels
              1 and 3.
north  M5     ``softN_*`` within 4 um above the partition's soft pins, in the
              same order
east   M4     ``clk_tx`` at the middle of the spine (y = 168.5 um). ``rst_tx_n``,
              ``rst_cfg_n``, ``txsN_*``, ``s_axi_*`` and ``cfg_phase`` within the
              spine (y = 101.5 to 237.5 um), in the pin placer's order
west   M4     ``scan_in`` and ``scan_out`` of chains 0 to 15 at y = 101.5 to
              107.5 um, of chains 32 to 35 with ``scan_clk``, ``scan_en`` and
              ``scan_mode`` at y = 146.8 to 192.2 um, of chains 16 to 31 at
              y = 231.5 to 237.5 um
=====  =====  =======================================================================

The supply pins of the top are its M9 straps. The north channels' ADC buses
and clk_rx run straight north across the south partitions, and the south
channels' soft buses across the north partitions, on M7 with M6 jogs. The top
routes signals on M2 to M7 and its power mesh on M8 and M9. That is every
routing layer of ASAP7, so no chip-level signal can cross the block.

The partition's die is 193.968 x 92.880 um. Pins are placed by the
partition's floorplan script in the master orientation below, and the MY
copies mirror them, so that the inner edge faces the central channel in every
copy.

============  =====  =================================================================
Edge          Layer  Ports and order at ``eq_channel``
============  =====  =================================================================
south         M5     ``clk_rx`` at the centre (x = 96.97 um), ``rst_rx_n`` 1 um east
                     of it. ``adc_x_i[0..11]`` then ``adc_x_q[0..11]`` at equal steps
                     over the west half, from the west end, and ``adc_y_i``,
                     ``adc_y_q`` in the same way over the east half.
north         M5     ``soft_x_i``, ``soft_x_q``, ``soft_valid`` (at the centre),
                     ``soft_y_i``, ``soft_y_q`` at equal steps from the west end, bit 0
                     first
east (inner)  M4     ``clk_tx`` at mid-height (y = 46.43 um). ``reg_*``, ``rst_tx_n``,
                     ``scan_clk``, ``scan_en``, ``scan_mode`` and ``txw_*`` at y = 23.2
                     to 28.6 um, ``scan_out`` at 65.1 to 66.0 um, ``scan_in`` at 68.9
                     to 69.6 um
============  =====  =================================================================

The supply pins of the partition are its M6 straps (12 shapes per net). Over
each partition the top keeps a third of the M6 tracks, in six horizontal
bands, for its own crossing buses. The bands are open in the partition's LEF
and blocked in its routing, and their positions are set in :doc:`flow`.

Clocks
------

=============  ===================================  ==================================
Clock          Source                               Relation
=============  ===================================  ==================================
``clk_tx``     transmit PLL, 1.5 GHz                reference for clk_cfg
``clk_cfg``    ``clk_tx`` divided by 2 in the top   synchronous to clk_tx, timed
``clk_rxN``    channel N's ADC, 1.5 GHz             asynchronous to clk_tx and to
                                                    each other, frequency-locked
``scan_clk``   chip test clock, 200 MHz             used in shift mode only
=============  ===================================  ==================================

Every clk_rxN must be locked to the same reference as clk_tx. The phase may be
anything, but the window FIFO tolerates only the drift given in
:doc:`interface` (Transmit window FIFO), so a clock with a frequency offset
sets the FIFO error bit again and again. A channel that is not used should
keep its ``rst_rxN_n`` asserted and its ``CHAN_EN`` bit low. Its clk_rxN must
run through the start-up reset so that the partition reaches its reset state,
and may be stopped after that. Accesses to its registers then end with SLVERR.

The clock figures of both levels are in :doc:`clock_report`, which the clock
report writes from the routed layouts: insertion from each clock pin, skew,
every clock gate's arrival and enable slack, and the gated share of each
partition at SS, TT and FF, with scan_clk in shift mode for information.

clk_cfg is internal, and there is no clk_cfg port. An AXI4-Lite master on
clk_tx finds the clk_cfg edge from ``cfg_phase``, and its paths to and from the
``s_axi_*`` ports are then two clk_tx cycles long. In the block's constraints
clk_cfg is a generated clock on the output of the clock mux that follows the
divider flop (``u_cfg_clock_mux``), not on the flop itself. Chip-level
constraints that read the block's netlist should define it at the same pin.

Entry points and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Every clock input has a ``BUFx12f`` port buffer beside its pin and then its
clock mux, and all clock cells are LVT. Insertion counts from the block's pin
and includes the 5% derates. The figures are at SS from the clock report of
``eq_top-route-12``, which adds the partition's own report (layout
``eq_channel-grid-3``) to the arrival at each copy's pin.

==========================================  ==========  ==============  ===================
Path                                        Budget      Measured (SS)   State
==========================================  ==========  ==============  ===================
clk_rxN pin to partition clk_rx pin         270 ps      76 to 174 ps    met
clk_rx pin to every partition clk_rx flop   380 ps      255 to 331 ps   met
clk_rx skew within a partition              60 ps       24.9 ps         met
clk_rx pin to regional gate clock pin       150 ps      94 to 135 ps    met
clk_rxN pin to every clk_rxN flop, both     650 ps      320 to 525 ps   met
levels
clk_tx pin to channel gate clock pin        150 ps      79 to 101 ps    met
clk_tx pin to partition clk_tx pin                      194 to 247 ps
partition clk_tx pin to its clk_tx flops                143 to 177 ps
clk_tx pin to every clk_tx flop, both       650 ps      245 to 436 ps   met
levels
clk_tx skew across both levels              120 ps      138.7 ps        open, listed
clk_tx pin to every clk_cfg flop            450 ps      332 to 409 ps   met
==========================================  ==========  ==============  ===================

The clk_tx skew comes from the top's own registers, which spread from 245 to
436 ps, while the partitions' clk_tx registers lie at 337 to 424 ps.

The partition's clock-input transition budget is new with this page. The
partition's own clock report and its views were made with a ``BUFx4`` driving
each clock pin, which gives 19.1 ps at clk_rx and 19.4 ps at clk_tx at SS, so
its clock figures hold up to that transition. We set the budget at 20 ps at SS
for clk_rx and clk_tx. The top's tree meets it with room to spare:

==============================  =========  =================  =================
Partition pin                   Budget     Top delivers (SS)  Top delivers (FF)
==============================  =========  =================  =================
``clk_rx``                      20 ps      8.5 to 11.8 ps     5.6 to 7.6 ps
``clk_tx``                      20 ps      8.6 to 8.7 ps      5.6 to 5.7 ps
``scan_clk`` (shift mode)       250 ps     188 to 205 ps      182 to 198 ps
==============================  =========  =================  =================

The clk_rx and clk_tx figures are from the clock report of ``eq_top-route-12``.
scan_clk reaches each partition over a long wire from its branch buffer beside
the scan_clk port buffer, so its edge is slow. Its figures were read from a
flat shift-mode session of ``eq_top-route-12`` (the same netlists, parasitics
and constraints as ``make LEVEL=eq_top flat-timing``), which the flat timing
script does not report. The partition buffers scan_clk at its pin, and with
this edge the same session meets shift setup and hold at every endpoint inside
the copies (worst hold +28.4 ps at SS and +13.1 ps at FF). The 250 ps budget
keeps 70 ps below the pin's 320 ps slew limit. It is to be confirmed by the
next run, because the partition's own shift timing still assumes the ``BUFx4``
driver.

Clock muxes and case analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock root has a ``clock_mux`` that selects scan_clk when ``scan_mode`` is
high. It maps to an ``OA222`` cell in the hazard-free form of a mux, whose
third (consensus) term gives the unselected clock a timing arc to the output.
Each mode therefore holds the unused clocks at 0 by case analysis, and
chip-level constraints must do the same.

=================================  ==========  ===========================  ===============================
Mux                                Level       Place                        Selected clock
=================================  ==========  ===========================  ===============================
``u_tx_clock_mux``                 eq_top      clk_tx root, east end of     clk_tx, or scan_clk
                                               the spine
``g_rx_root[N].u_rx_clock_mux``    eq_top      beside the clk_rxN pin       clk_rxN, or scan_clk
``u_cfg_clock_mux``                eq_top      after ``clock_div2``, at     divided clk_tx (clk_cfg is
                                               the clk_tx root              created on its output), or
                                                                            scan_clk
``u_rx_clock_mux``                 eq_channel  beside the clk_rx pin        clk_rx, or scan_clk
``u_tx_clock_mux``                 eq_channel  beside the clk_tx pin        clk_tx, or scan_clk
=================================  ==========  ===========================  ===============================

==============  ======================================  ===========================================
Port            ``func``                                ``shift``
==============  ======================================  ===========================================
``scan_mode``   0, the functional clock at every mux    1, scan_clk at every mux
``scan_en``     0, every gate on its own enable and     1, every gate open through its test enable
                every scan flop on D                    and every scan flop on SI
``scan_clk``    0                                       clock, 5 ns
clk_tx, clk_rx  clocks                                  0 (``clk_tx``, ``clk_rx0`` to ``clk_rx3`` at
                                                        the top, ``clk_rx`` and ``clk_tx`` at the
                                                        partition)
==============  ======================================  ===========================================

In shift mode the divider flop shifts like any other flop, so the divided
clock still toggles at the clk_cfg mux. The top's shift constraints therefore
disable clock-gating inference on that mux, whose output follows scan_clk
whatever the divided clock does.

Modes and port timing
---------------------

Each level has one constraint file per mode, ``constraints/LEVEL/func.sdc``
and ``constraints/LEVEL/shift.sdc``, arranged by clock and interface, with 5%
derates on cells and nets (10% on the SRAM, whose view is typical only).
Chip-level timing of the block takes the block's Liberty views with chip
constraints in the same mode, or the hand-off SDC of each mode with the
block's netlist and SPEF. ``scan_mode`` and ``scan_en`` must be tied low in
mission mode. Neither level has constraints for a capture cycle (``scan_en``
low with scan_clk running), so scan capture is not timed.

An input delay is the part of the clock period that the chip uses before the
block's pin, and an output delay the part it needs after the pin. Both count
from the mean clock arrival at the block's registers on that clock, which is
the clock at the pin plus the block's insertion to its port registers.
Chip-level timing should use the Liberty views, which carry that insertion.

Functional mode
~~~~~~~~~~~~~~~

=====================================  ==========  ==========  ============  ============
Ports of ``eq_top``                    Clock       Input max   Output max    Min
=====================================  ==========  ==========  ============  ============
``adcN_*``                             clk_rxN     330 ps                    0
``softN_*``                            clk_rxN                 270 ps        0
``txsN_sym``, ``txsN_valid``           clk_tx      300 ps                    0
``cfg_phase``                          clk_tx                  270 ps        0
``s_axi_*``                            clk_cfg     600 ps      530 ps        0
=====================================  ==========  ==========  ============  ============

The resets are bounded at 666.67 ps from the port to every synchronizer, with
hold cut, because they are released through ``reset_sync``. In this mode
``scan_in`` keeps the transmit side's 300 ps against clk_tx and a 1,500 ps
bound, and ``scan_out`` a 1,500 ps bound, because nothing captures them here.
The partition's functional budgets (ADC inputs 400 ps, soft outputs 330 ps,
window inputs 300 ps, and the bounds of the register handshake) are derived in
:doc:`flow` (Port budgets). They matter only to a user of the partition's own
views.

Shift mode and the tester
~~~~~~~~~~~~~~~~~~~~~~~~~

The tester moves every input 1.0 to 1.5 ns after the scan_clk edge, and
samples every output with 1.5 ns of setup before the next edge and no hold
after it. The limits of the top hold this as ``input_ns = [1.0, 1.5]`` and
``output_ns = [0.0, 1.5]`` for every port in shift mode, so the shift SDC may
give each input ``-min 1000 -max 1500`` and each output ``-min 0 -max 1500``.
As in the functional mode, these count from the mean scan_clk arrival at the
top's registers, which in ``eq_top-route-12`` lies 0.73 ns (early) to 0.86 ns
(late) after the scan_clk pin at SS, and 0.47 to 0.54 ns at FF (read from the
flat shift-mode session above). A tester program that counts from the edge at
the pin must add that insertion.

The shift constraints of both levels still take 0 as the minimum input delay,
which is stricter than the tester needs. The top's shift hold misses on the
ADC inputs of channel 3 (-61.6 ps at SS in sign-off of ``eq_top-route-12``,
listed) exist only because of it. With 1.0 ns they would keep about 940 ps of
slack on the same layout, and the hold buffers that these paths carry would no
longer be needed.

The partition's scan and reset inputs (``scan_in``, ``rst_rx_n`` and
``rst_tx_n``) are driven straight from the top's ports, through buffers only.
Their shift budgets at the partition follow from the tester's window, the
top's path from port to partition pin, and the offset between the partition's
mean scan_clk arrival and the top's. The top trims each partition's scan_clk
pin so that the partition's registers shift with its own (:doc:`flow`,
Shift-mode clock). The figures below are from the flat shift-mode session of
``eq_top-route-12``, over the four copies and the ten scan and reset inputs of
each.

=====================================================  ===============  ===============
Item                                                   SS (ps)          FF (ps)
=====================================================  ===============  ===============
Partition's mean register arrival, against the top's   -16.3 to +4.3    -28.4 to -17.6
Top's shortest path, port to partition pin             185              101
Earliest change at the partition pin, with the         1,186            1,118
tester at 1.0 ns
Latest change at the partition pin, with the tester    1,954            1,767
at 1.5 ns
=====================================================  ===============  ===============

Both changes are counted from the partition's own mean arrival. Of the 1.0 ns
minimum, all of it remains at the partition pin, and the top's path adds 101
ps or more. We do not count on that path, because it is made mostly of hold
buffers that the top's repair put in for the present 0 ns minimum. The
partition's shift budget for these inputs is therefore ``-min 900`` and
``-max 2000`` against its mean scan_clk arrival. The minimum keeps 100 ps for
the partition's registers arriving later than the top's (at most 4.3 ps now),
and the maximum is the partition's present figure, which leaves the top 500 ps
for its path and the clock offset (454 ps used at SS, on ``rst_tx_n`` of
``u_chan3``). The partition's shift constraints give these inputs 0 and
2,000 ps today, so the minimum is still to be taken up there.

Resets and start-up
-------------------

All resets are active low and may be asserted at any time, without regard to
the clocks. Each is released through a two-flop ``reset_sync`` and one more
flop on its own clock, so the reset that the logic sees rises and falls on a
clock edge. A reset is only seen while its clock runs, and it must be held for
at least 4 cycles of its own clock with that clock running. Every clock gate is
held open while its domain is in reset, and no port accepts a transfer while
the logic behind it is in reset.

===============  ==================================  ======================================================
Reset            Reaches                             A reset of this domain alone
===============  ==================================  ======================================================
``rst_rxN_n``    partition N's ``rst_rx_n``, its     Partition N returns to its reset state: taps to their
                 clk_rx domain and, through a        start values, registers to reset values, ``reg_ready``
                 ``reset_sync``, its FIFO write      and ``soft_valid`` low. Its FIFO write side is held in
                 side                                reset and discards window symbols. Other channels, the
                                                     history and the AXI4-Lite slave run on. An access to
                                                     the channel's registers ends with SLVERR.
``rst_tx_n``     the top's clk_tx domain, every      The history pointers, window readers and ``txsN`` port
                 partition's ``rst_tx_n`` (FIFO      registers are reset, and every FIFO with both its
                 write side, and through it the      sides. Each canceller holds zero until its FIFO
                 read side), ``clock_div2`` jointly  restarts, and ``txw_valid`` is low until each enabled
                 with ``rst_cfg_n``                  history holds its window again. clk_cfg and the
                                                     AXI4-Lite slave keep running.
``rst_cfg_n``    the AXI4-Lite slave, top registers  The slave, the top registers and the register bridges
                 and register bridges                are reset. ``CHAN_EN`` returns to 0, which closes
                                                     every channel gate, so the histories stop and the
                                                     windows become invalid. Partition registers keep their
                                                     values.
===============  ==================================  ======================================================

The exact behaviour is in :doc:`interface` (Clocks and resets). The top's ADC
and soft port registers have no reset.

Because the divider that makes clk_cfg is reset while both ``rst_tx_n`` and
``rst_cfg_n`` are asserted, clk_cfg does not run during a joint reset. The
resets must therefore be released in order, ``rst_tx_n`` first and
``rst_cfg_n`` last, with clk_cfg running for at least the minimum length in
between. Released together, the clk_cfg domain would see fewer clock edges in
reset than the minimum. The start-up sequence is:

#. Start clk_tx and every clk_rxN, with ``scan_mode`` and ``scan_en`` low.
#. Assert all resets and hold them for the minimum length.
#. Release ``rst_tx_n`` and the ``rst_rxN_n``.
#. Release ``rst_cfg_n`` once clk_cfg has run for the minimum length.
#. Wait for each channel's ``reg_ready`` bit in the top's ``STATUS``, then
   program the partition registers and ``BULK_DELAY``.
#. Set the channel's bit in ``CHAN_EN`` with ``txsN_valid`` high. The
   window becomes valid once the bulk delay's worth of symbols has been
   written, and the channel's ``txw_valid`` bit in ``STATUS`` shows it.

The four-state reset check (``tools/reset_sim.sh``) releases the resets in
this order, with ``rst_cfg_n`` released 8 clk_cfg periods after ``rst_tx_n``,
and passes. Note that ``txsN_valid`` must stay high while a channel is
enabled, because a gap is treated like a change of the bulk delay.

Window lag
----------

The echo canceller pairs receive symbol ``t`` with window entry ``t - L`` and
spans six symbol lags behind it (``k`` = 0 to 5, see :doc:`datapath`, Echo
canceller). The window crosses from clk_tx to clk_rx through the window FIFO,
whose reader starts at a fixed fill, so ``L`` is fixed for as long as the FIFO
runs. It is set anew at every start of the FIFO, by where the resets are
released against the clk_tx edges. A release after a clk_rx edge and before
the clk_tx edge of that clk_rx cycle, as in the testbenches, gives ``L`` = 9,
and a release after that clk_tx edge gives ``L`` = 10 (:doc:`verification`,
How the channel bench drives the partition). The chip's resets, and a FIFO
restart after an error, can give either.

A lag of 10 acts exactly like one more symbol of ``BULK_DELAY``. Every
reflection then sits one lag lower in the span than with 9. ``BULK_DELAY`` (17 to
8191) should therefore put the reflections that matter at lags 1 to 5 in the
benches' convention, so that they stay at lags 0 to 4 with the other lag. One
symbol of delay is 0.667 ns of round trip, or about 7 cm of fiber to the
reflection.

Registers
---------

The AXI4-Lite slave has one 32-bit register space on clk_cfg. The map, the
response codes and the rules for accesses to a channel in reset are in
:doc:`interface`.

===================================  =============================================
Byte address                         Contents
===================================  =============================================
0x0000 to 0x001C                     top registers (``ID``, ``CHAN_EN``,
                                     ``STATUS``, ``BULK_DELAY`` of each channel)
0x1000 x (N + 1) + 4 x a             register ``a`` (0 to 255) of channel N's
                                     partition, 16 bits in [15:0]
===================================  =============================================

Scan
----

The block has 36 chains at its ports. Chain ``8N + k`` runs from
``scan_in[8N + k]`` through chain ``k`` of partition N to ``scan_out[8N + k]``,
with only buffers in the top's part of it, and chains 32 to 35 run through the
top's own flops. Every flop is on a chain except the reset synchronizers and
the first stages of synchronizers. ASAP7's scan flop has only an inverted
output, so a chain may invert its data. The partition's eight chains do not
(``runs/eq_channel-scan-shift.rst``).

=================  ===============  ========================  ===============  ===============
Ports              Level            Clock tree                Flops per chain  Lockup latches
=================  ===============  ========================  ===============  ===============
chains 8N          partition N      clk_tx (FIFO write side)  160              none
chains 8N+1 to     partition N      clk_rx                    1,374            none
8N+7
chain 32           top              all six                   502              5
chain 33           top              clk_tx, clk_cfg           502              1
chain 34           top              clk_tx, clk_cfg           503              1
chain 35           top              all six                   503              5
=================  ===============  ========================  ===============  ===============

The lengths are from the stitching reports of the builds of
``eq_channel-grid-3`` and ``eq_top-route-12`` (``reports/scan_chains.txt``).
Each partition holds 9,778 scan flops, and a load takes 1,374 shift cycles,
6.87 us at 200 MHz. The partition gives every clock tree chains of its own, so
it needs no lockup latch. The top's roughly two thousand scan flops sit on six
trees, more than its four chains, so a top chain crosses from tree to tree.
Each crossing has a lockup latch (``DLLx1``, LVT) beside the flop before it,
clocked with that flop and open while its clock is low, so the next flop still
takes the old bit when its own clock rises later.

To shift, the tester holds ``scan_mode`` and ``scan_en`` high and the
functional clock inputs low, and drives scan_clk and the scan inputs with the
timing of Shift mode and the tester above. The shift simulation of
:doc:`verification` shifts the partition's eight chains on its routed netlist
and the top's own four on the top's, this way, and passes. The partition's
chains are not simulated through the top, where their part is buffers only.

Power
-----

Each level has a grid of its own, and the top's reaches the partitions' M6
pins and the SRAMs' M4 pins.

==========  ==========================================================  =====================
Level       Grid                                                        Supply pins
==========  ==========================================================  =====================
eq_channel  M1 and M2 rails on every row. M5 straps 0.12 um wide every  M6 straps, 12 per net
            5.4 um. M6 pairs of 0.576 um straps, two in every band
            period (one under each band and one over the band below),
            none inside a band.
eq_top      M1 and M2 rails. M5 straps 0.12 um every 10.8 um, every     M9 straps
            2.16 um over the SRAMs. M7 straps 0.544 um every 10.8 um
            over the partitions, down to their M6 pins. M8 and M9
            straps 1.6 um every 10.8 um over the whole die.
==========  ==========================================================  =====================

The supply enters at bumps over the block. Each rail has a bump every 54 um in
x and y (five M9 periods), with VSS offset by 27 um in both directions, and a
bump's 16 um pad lands on the one M9 strap of its net below it.
``flow/eq_top/bumps.tcl`` writes three feed points for each bump, at the pad's
centre and 6 um either side, into ``signoff/eq_top_bumps.toml`` (144 points on
VDD, 126 on VSS), which the top's sign-off reads as its sources. It must be
run again (``make bumps LEVEL=eq_top``) whenever the outline or the M9 straps
move, and the chip's bump map must match it. Any drop in the package and the
chip's own distribution above the bumps is outside the block's budget.

The static IR drop limit is 3% per rail from the bumps down. Since the drops
of the two levels add, it is shared as 1% in the partition, fed at its own M6
pins, and 2% in the top, from the bumps to the partitions' pins.

==========  =====  =================  =================  ================================
Level       Share  VDD                VSS                Run
==========  =====  =================  =================  ================================
eq_channel  1%     0.54% (3.8 mV)     0.68% (4.7 mV)     ``eq_channel-signoff-2``
eq_top      2%     5.48% (38.4 mV)    6.97% (48.8 mV)    ``eq_top-signoff-1``, open
==========  =====  =================  =================  ================================

The top's worst drop is at ``u_chan1``'s supply pins. Its grid from the M9
bumps to the partitions' pins has not yet been sized from this run, so the top's
figures are open and the bump pitch is not settled.

Power is from sign-off's power check, on each level's workload run at TT with
the parasitics of the routed layout and without glitches:

====================================  ==============  ==========================
Part                                  Power           Run
====================================  ==============  ==========================
``eq_channel``, each copy             66.2 mW         ``eq_channel-signoff-2``
Four partitions                       264.9 mW        ``eq_top-signoff-1``
One history SRAM (estimate)           5.6 mW          ``eq_top-signoff-1``
Sixteen history SRAMs (estimate)      89.7 mW         ``eq_top-signoff-1``
Top's own cells                       17.8 mW         ``eq_top-signoff-1``
``eq_top`` in all                     372.3 mW        ``eq_top-signoff-1``
====================================  ==============  ==========================

The partition's 66.2 mW splits into 39.3 mW internal, 26.6 mW switching and
0.3 mW leakage, with 6.8 mW in its clock tree. The top counts each copy at the
partition's own figure. Each SRAM is counted at 4.09 to 4.13 mW from its
typical-only Liberty view, plus the 1.5 mW per SRAM that the limits state,
which sign-off adds to every instance, so each counts at nearly four times the
requirements' planning figure of 1.5 mW. The SRAM figures, and the top's
total, are estimates.

Sign-off status
---------------

``make signoff`` runs the whole sign-off of both levels from a clean checkout
(:doc:`flow`, Sign-off of a routed build), and no run of it has passed yet.
The partition's whole run ends ``SIGNOFF OPEN`` and the top's ``SIGNOFF FAIL``
(``runs/eq_channel-signoff.rst``, ``runs/eq_top-route.rst``). The table gives
the present state of each item that the hand-off needs, with the run or
command that gave it. Every open item stands in ``signoff/pending`` with its
figure.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 24

   * - Item
     - Level
     - State
     - Run or command
   * - Testbench on RTL
     - ``eq_channel``
     - 9 of 9 runs pass on the RTL with the canceller rounding and the
       sample grid search. Before the grid search, ``same_symbol`` on
       ``phase_c1`` and ``phase_cm1`` missed the error-rate bound at
       ``TAPS`` = 3.
     - ``signoff run signoff/eq_channel.toml --only bench``
   * - Testbench on RTL
     - ``eq_top``
     - 7 of 7 runs pass on the present RTL. Coverage and mutants passed in
       ``eq_top-signoff-1``, before the rounding and the grid search.
     - ``signoff run signoff/eq_top.toml --only bench``
   * - Throughput (``symbols_per_clock``)
     - both
     - 1 symbol per clock
     - workload runs, ``eq_channel-signoff-2``, ``eq_top-signoff-1``
   * - Coverage and mutants
     - ``eq_channel``
     - not run on the present RTL. They could not run while the two
       sampling-phase runs failed, and can now that every bench run passes
     - sign-off coverage and mutants checks
   * - Four-state reset check
     - ``eq_top``
     - pass
     - ``tools/reset_sim.sh``
   * - Setup and hold, both modes
     - ``eq_channel``
     - +8.7 ps setup, +4.8 ps hold, every mode and corner
     - ``eq_channel-signoff-2``
   * - Setup and hold, functional mode
     - ``eq_top``
     - met at every corner, +11.9 ps setup and +10.8 ps hold in the flow
     - ``eq_top-route-12``
   * - Hold, shift mode
     - ``eq_top``
     - -61.6 ps at SS on the ADC inputs of channel 3 (listed, see Shift mode
       and the tester)
     - ``eq_top-route-12``
   * - Flat timing of the die
     - ``eq_top``
     - Functional hold met, and setup -0.4 ps on one path in a partition's
       error unit. Shift hold -83.3 ps at SS on the ADC inputs of channel 3.
       Both listed.
     - ``make LEVEL=eq_top flat-timing``, ``eq_top-route-12``
   * - Clock insertion, skew, gated-flop share
     - ``eq_channel``
     - every target met on the routed layout at SS, TT and FF, 95.1% of
       flops gated, every gate enable with positive slack
     - ``make clock-report``, :doc:`clock_report`
   * - Clock insertion and skew
     - ``eq_top``
     - every target met across both levels on the routed layout at SS, TT
       and FF but the clk_tx skew at SS, 138.7 ps against 120 ps (95.4 ps at
       TT, run ``eq_top-route-12``, listed)
     - ``make LEVEL=eq_top clock-report``, :doc:`clock_report`
   * - Port-register skew
     - ``eq_top``
     - The 37 clk_tx port registers (``txsN`` and ``cfg_phase``) lie 79.5 ps
       after the mean clk_tx arrival at SS and 43.9 ps at TT, against 33.3 ps.
       Not yet in ``signoff/pending``.
     - sign-off's clocks group on ``eq_top-route-12``
   * - Port buffers
     - ``eq_top``
     - ``s_axi_awvalid`` and ``s_axi_wvalid`` reach logic without a port
       buffer (listed)
     - ``eq_top-route-12``
   * - Scan shift simulation
     - both
     - the partition's eight chains and the top's own four pass on the routed
       netlists
     - ``make scan-sim``
   * - Static IR drop
     - both
     - the partition within its share, the top at 5.48% and 6.97% against 2%
       (listed)
     - ``eq_channel-signoff-2``, ``eq_top-signoff-1``
   * - DRC, LVS and routing
     - ``eq_channel``
     - pass
     - ``eq_channel-signoff-2``
   * - DRC, LVS and routing
     - ``eq_top``
     - LVS passes. DRC has 596 markers of M6.W.2 in the spine, and sign-off's
       routing check 564 end-of-line markers at the partitions' pins (both
       listed).
     - ``eq_top-signoff-1``
   * - SLVT share, routed
     - both, die
     - 32.6% in the partition, 6.9% of the top's own cells, 31.2% of the die
     - ``make LEVEL=eq_top slvt-share``, ``eq_top-route-12``
   * - Cells
     - ``eq_channel``
     - 80,221 after synthesis, 88,510 routed without fillers and taps
     - ``runs/rtl_timing.rst``, ``eq_channel-signoff-2``
   * - Cells
     - ``eq_top``
     - 6,495 after synthesis, the 4 partitions and 16 SRAMs counted as one
       cell each. 19,176 of its own routed, with the SRAM and shift hold
       buffers.
     - ``eq_top-route-12``
