Integration notes
=================

``eq_top`` is delivered as a hard block with four ``eq_channel`` partitions
inside it. The chip sees only ``eq_top``'s ports, listed in :doc:`interface`.
The partition's views are handed over as well, because flat timing of the die
needs both levels' netlists and parasitics.

Neither level has passed sign-off. Both levels go through the clock tree,
routing and the GDS merge, and the top is built around the routed partition's
views. Where each item stands is listed under Sign-off status at the end of
this page. Until both levels pass, the views are not fit for chip sign-off.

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
               ``LEVEL_fast.lib`` (SS, TT, FF), each written in a session of
               its own corner, with the clock tree propagated and the SPEF read
Netlist        ``LEVEL.v``, the routed Verilog netlist, with scan stitched and
               the clock tree, hold buffers and fillers in it
SPEF           ``LEVEL.spef``, extracted from the routed layout with the
               platform's extraction rules. The same file is read at every
               corner.
SDC            ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, the constraints of
               each mode as the timer read them on the routed layout, with
               propagated clocks
=============  ==============================================================

The Liberty views hold each level's clock tree, so a clock pin's insertion is
in its ``max_clock_tree_path`` and ``min_clock_tree_path``. The partition's
views are written from its constraints without driving cells, so that the clock
port's driver is not counted into every arc. The top's constraints have no such
switch, so its views are written with the ``BUFx4`` driving cells of its SDC.
Paths that start and end inside ``eq_top`` are closed in the block and do not
appear in its Liberty view. For the crossings between the levels, flat timing
with both netlists and both sets of parasitics is the reference
(``make LEVEL=eq_top flat-timing``, see :doc:`flow`).

Clocks
------

=============  ===================================  ==================================
Clock          Source                               Relation
=============  ===================================  ==================================
``clk_tx``     transmit PLL                         reference for clk_cfg
``clk_cfg``    ``clk_tx`` divided by 2 in the top   synchronous to clk_tx, timed
``clk_rxN``    channel N's ADC                      asynchronous to clk_tx and to
                                                    each other, frequency-locked
``scan_clk``   chip test clock                      used in shift mode only
=============  ===================================  ==================================

Frequencies are in :doc:`interface`. Every clk_rxN must be locked to the same
reference as clk_tx. The phase may be anything, but the window FIFO tolerates
only the drift given in :doc:`interface` (Transmit window FIFO), so a clock
with a frequency offset sets the FIFO error bit again and again. A channel that
is not used should keep its ``rst_rxN_n`` asserted and its ``CHAN_EN`` bit
low. Its clk_rxN must run through the start-up reset so that the partition
reaches its reset state, and may be stopped after that. Accesses to its
registers then end with SLVERR.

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

Resets and start-up
-------------------

All resets are active low and may be asserted at any time, without regard to
the clocks. Release is synchronized inside the block. A reset is only seen
while its clock runs, and it must be held for the minimum length given in
:doc:`interface` (Clocks and resets), counted in cycles of its own clock with
that clock running.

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
and passes.

Each domain can later be reset alone in traffic. What each reset does is in
:doc:`interface`. Note that ``txsN_valid`` must stay high while a channel is
enabled, because a gap is treated like a change of the bulk delay.

Window lag
----------

Inside the partition the window crosses from clk_tx to clk_rx through the
window FIFO, whose reader starts at a fixed fill. The lag between a window
entry and the receive symbol it is paired with is therefore fixed for as long
as the FIFO runs, but it depends on where the release of the resets falls
against the clk_tx edges. The testbenches measure 9 symbols in their release
convention and 10 for a release on the other side of a clk_tx edge
(:doc:`verification`, How the channel bench drives the partition). After any
start-up or FIFO restart the echo can therefore sit one symbol earlier or later
within the canceller's six-symbol span. ``BULK_DELAY`` should be chosen so that
the reflections still fall inside the span with either lag.

Port timing
-----------

The port budgets are in the timing targets of :doc:`specification`. An input
delay is the part of the clock period that the chip uses before the block's
pin, and an output delay the part it needs after the pin. Both count from the
mean clock arrival at the block's port registers, which is the clock at the
pin plus the block's insertion to its port strips. Chip-level timing should use
the Liberty views, which carry that insertion. Scan ports are timed against
scan_clk in shift mode. In the functional mode ``scan_in`` and ``scan_out`` are
only bounded by the 1,500 ps shift budget, because nothing captures them there.

Pins and routing
----------------

Pins follow the data flow. The ADC buses, their clocks and the channel resets
are on the south edge, the soft symbols on the north edge, the transmit side,
AXI4-Lite and ``cfg_phase`` on the east edge, and scan on the west edge. The
edge of every port is in the port table of :doc:`interface`.

``eq_top`` routes signals on M2 to M7 and its power mesh on M8 and M9. That is
every routing layer of ASAP7, so no chip-level signal can cross the block.
Over each partition the top keeps a third of the M6 tracks in horizontal bands
for its own crossing buses. The bands are open in ``eq_channel``'s LEF and
blocked in its routing, and their positions are set in :doc:`flow`. They
matter only to a user of the partition's own views.

Power
-----

``eq_channel`` has its supply pins on M6 and ``eq_top`` on its M9 straps. The
static IR drop limit of 3% per rail covers the block from the bumps down, and is
shared as 1% in the partition and 2% in the top. The top's share assumes that
the supply enters at bumps placed over the block at the pitch found by the
early IR run of the top. The partition drops 0.54% and 0.68% at 66.2 mW
(``runs/eq_channel-signoff.rst``). The top, fed at the bump positions of
``signoff/eq_top_bumps.toml``, dropped 5.5% and 7.0% in its first whole run,
so the bump pitch and the top's strap widths are not settled yet. Any drop in
the package and the chip's own distribution above the bumps is outside the
block's budget.

Scan
----

The block has 36 chains at its ports (``scan_in`` and ``scan_out``), eight
through each partition and four through the top's own logic, in the order
given in the port table of :doc:`interface`.

``scan_mode`` high selects scan_clk at every clock root, and ``scan_en`` high
shifts the chains and opens every clock gate through its test enable. Both
must be tied low in mission mode. ASAP7's scan flop has only an inverted
output, so a chain may invert its data. The partition's eight chains hold all
of its 9,778 scan flops (``eq_channel-spread-pins``). The top's own four
chains (``scan_in[35:32]`` to ``scan_out[35:32]``) cross its six clock trees
and hold 12 lockup latches (``DLLx1``) where they pass from one tree to the
next. Each latch is clocked with the flop before it and is open while that
clock is low. The shift simulation of :doc:`verification` covers the chains of
both levels.

Registers
---------

The AXI4-Lite slave has one 32-bit register space. The top's registers come
first, and each channel has a window of its own for the registers of its
partition. The map, the response codes and the rules for accesses to a
channel in reset are in :doc:`interface`.

Sign-off status
---------------

``make signoff`` runs the whole sign-off of both levels from a clean checkout
(:doc:`flow`, Sign-off of a routed build), and no run of it has passed yet.
The partition's whole run ends ``SIGNOFF OPEN`` and the top's ``SIGNOFF FAIL``
(``runs/eq_channel-signoff.rst``, ``runs/eq_top-route.rst``). The
table gives the present state of each item that the hand-off needs, with the
run or command that gave it. Results of the routed top are kept in the README
and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 24

   * - Item
     - Level
     - State
     - Run or command
   * - Testbench on RTL
     - ``eq_channel``
     - 7 of 9 runs pass. ``same_symbol`` on ``phase_c1`` and ``phase_cm1``
       miss the error-rate bound (listed in ``signoff/pending``).
     - ``signoff run signoff/eq_channel.toml --only bench``
   * - Testbench on RTL
     - ``eq_top``
     - 7 of 7 runs pass
     - ``signoff run signoff/eq_top.toml --only bench``
   * - Throughput (``symbols_per_clock``)
     - both
     - 1 symbol per clock
     - workload runs of both testbenches
   * - Coverage and mutants
     - ``eq_channel``
     - cannot run while the two sampling-phase runs fail
     - ``signoff/pending``
   * - Four-state reset check
     - ``eq_top``
     - pass
     - ``tools/reset_sim.sh``
   * - Stage reached
     - ``eq_channel``
     - detailed routing with no router violation, GDS merged
     - ``runs/eq_channel-first-route.rst``
   * - Stage reached
     - ``eq_top``
     - clock tree, detailed routing and GDS merge, routed in CI
     - ``make LEVEL=eq_top gds``
   * - Setup and hold, both modes
     - ``eq_channel``
     - sign-off's slack group passes on the routed layout
     - ``make route-signoff``, ``runs/eq_channel-first-route.rst``
   * - Setup and hold, both modes
     - ``eq_top``
     - timed at SS and FF on the routed layout and judged by the route check
     - ``make LEVEL=eq_top route-check``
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
   * - Port timing, flat across the levels
     - ``eq_top``
     - flat timing of the routed die in both modes at SS and FF. The
       port-register paths of the placed top are in :doc:`design_review`
       (P7, P8).
     - ``make LEVEL=eq_top flat-timing``, ``make LEVEL=eq_top ports``
   * - Scan shift simulation
     - both
     - the partition's eight chains pass on its routed netlist, and the top's
       own four on its routed netlist
     - ``make scan-sim``, ``make scan-sim-placed``
   * - Static IR drop
     - both
     - the partition 0.54% and 0.68% against its 1% share; the top, fed at the
       bumps, 5.5% and 7.0% against its 2% share (listed)
     - ``runs/eq_channel-signoff.rst``, ``runs/eq_top-route.rst``
   * - DRC and LVS
     - ``eq_channel``
     - both pass in the partition's whole sign-off
     - ``runs/eq_channel-signoff.rst``
   * - DRC and LVS
     - ``eq_top``
     - not run
     -
   * - SLVT share, routed
     - both, die
     - 32.6% in the partition, 6.9% of the top's own cells, 31.2% of the die
       (run ``eq_top-route-12``)
     - ``make LEVEL=eq_top slvt-share``
   * - Cells
     - ``eq_channel``
     - 80,221 after synthesis, about 88,000 after routing with hold buffers
     - ``runs/rtl_timing.rst``, ``runs/runs.csv``
   * - Cells
     - ``eq_top``
     - 11,419 of its own after placement, besides the 4 partitions and 16
       SRAMs
     - run ``eq_top-repair-round``
