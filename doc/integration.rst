Integration notes
=================

``eq_top`` is delivered as a hard block with four ``eq_channel`` partitions
inside it. The chip sees only ``eq_top``'s ports, listed in :doc:`interface`.
The partition's views are handed over as well, because flat timing of the die
needs both levels' netlists and parasitics.

Sign-off has not been run yet at either level. Every figure that this page
leaves open is to be filled from the runs recorded in ``runs/``, and until then
the views are not fit for chip sign-off.

Hand-off views
--------------

``make handoff LEVEL=eq_channel`` and ``make handoff LEVEL=eq_top`` build the
views of each level from a clean checkout and write them under
``build/handoff/LEVEL/``. The top's call builds the partition first, because
the top reads its LEF and Liberty. The target follows the flow, which now ends
at placement, so it writes only the views that a placed level has:

* the placed netlist (``LEVEL.v``), without a clock tree and, at the top,
  without the top's own scan chains,
* the constraints of each mode as the timer read them (``LEVEL_func.sdc`` and
  ``LEVEL_shift.sdc``), and
* for ``eq_channel``, the LEF abstract and the SS, TT and FF Liberty models
  (``eq_channel_slow.lib``, ``eq_channel_typical.lib``, ``eq_channel_fast.lib``).

The GDS, the SPEF, the final netlist and the top's own LEF and Liberty come only
after routing. The partition's Liberty models are written before its clock tree,
so they hold no clk_rx insertion yet.

=============  ==============================================================
View           Contents
=============  ==============================================================
GDS            the routed layout, for ``eq_top`` with the partitions merged
               in. The SRAM cells are empty, because the kit's
               ``fakeram_256x64`` is an abstract with no layout.
LEF            the abstract, with pins, obstructions and the supply pins
Liberty        one file per corner (SS, TT, FF), each written in a session of
               its own corner
Netlist        the final Verilog netlist, with scan stitched
SPEF           parasitics per corner, slow with maximum RC and fast with
               minimum RC
SDC            one file per mode (``func`` and ``shift``)
=============  ==============================================================

The Liberty views are written from an SDC without driving cells, so that the
clock port's driver is not counted into every arc. Paths that start and end
inside ``eq_top`` are closed in the block and do not appear in its Liberty
view. For the crossings between the levels, flat timing with both netlists and
both sets of parasitics is the reference.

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

clk_cfg is internal, and there is no clk_cfg port. An AXI4-Lite master on
clk_tx finds the clk_cfg edge from ``cfg_phase``, and its paths to and from the
``s_axi_*`` ports are then two clk_tx cycles long.

Resets and start-up
-------------------

All resets are active low and may be asserted at any time, without regard to
the clocks. Release is synchronized inside the block. A reset is only seen
while its clock runs, and it must be held for the minimum length given in
:doc:`interface` (Clocks and resets), counted in cycles of its own clock with
that clock running.

Because the divider that makes clk_cfg is reset while both ``rst_tx_n`` and
``rst_cfg_n`` are asserted, clk_cfg does not run until ``rst_tx_n`` has been
released. ``rst_cfg_n`` must therefore stay asserted for the minimum length in
clk_cfg cycles after ``rst_tx_n`` is released. The start-up sequence is:

#. Start clk_tx and every clk_rxN, with ``scan_mode`` and ``scan_en`` low.
#. Assert all resets and hold them for the minimum length.
#. Release ``rst_tx_n``, and release ``rst_cfg_n`` once clk_cfg has run for
   the minimum length. The ``rst_rxN_n`` may be released at any time.
#. Wait for each channel's ``reg_ready`` bit in the top's ``STATUS``, then
   program the partition registers and ``BULK_DELAY``.
#. Set the channel's bit in ``CHAN_EN`` with ``txsN_valid`` high. The
   window becomes valid once the bulk delay's worth of symbols has been
   written, and the channel's ``txw_valid`` bit in ``STATUS`` shows it.

Each domain can later be reset alone in traffic. What each reset does is in
:doc:`interface`. Note that ``txsN_valid`` must stay high while a channel is
enabled, because a gap is treated like a change of the bulk delay.

Port timing
-----------

The port budgets are in the timing targets of :doc:`specification`. An input
delay is the part of the clock period that the chip uses before the block's
pin, and an output delay the part it needs after the pin. Both count from the
mean clock arrival at the block's port registers, which is the clock at the
pin plus the block's insertion to its port strips. Chip-level timing should use
the Liberty views, which carry that insertion. Scan ports are timed in shift
mode only.

Pins and routing
----------------

Pins follow the data flow. The ADC buses, their clocks and the channel resets
are on the south edge, the soft symbols on the north edge, the transmit side,
AXI4-Lite and ``cfg_phase`` on the east edge, and scan on the west edge. The
edge of every port is in the port table of :doc:`interface`.

``eq_top`` routes signals on M1 to M7 and its power mesh on M8 and M9. That is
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
early IR run of the top. That pitch, the strap widths and the block's power
are to be filled from runs. Any drop in the package and the chip's own
distribution above the bumps is outside the block's budget.

Scan
----

The block has 36 chains at its ports (``scan_in`` and ``scan_out``), eight
through each partition and four through the top's own logic, in the order
given in the port table of :doc:`interface`.

``scan_mode`` high selects scan_clk at every clock root, and ``scan_en`` high
shifts the chains and opens every clock gate through its test enable. Both
must be tied low in mission mode. Chains that pass from one clock tree to
another hold a lockup latch, and ASAP7's scan flop has only an inverted
output, so a chain may invert its data. The length and the inversion of each
chain come from the stitched netlist and are to be filled from runs.

Registers
---------

The AXI4-Lite slave has one 32-bit register space. The top's registers come
first, and each channel has a window of its own for the registers of its
partition. The map, the response codes and the rules for accesses to a
channel in reset are in :doc:`interface`.

Sign-off status
---------------

Sign-off has not been run. The table lists what the hand-off needs and where
each figure will come from.

=========================================  ================  ==================
Item                                       Level             Figure
=========================================  ================  ==================
Setup and hold slack, both modes           both              not run
Clock insertion, skew, gated-flop share    both              not run
Port timing, flat across the levels        ``eq_top``        not run
Static IR drop                             both              not run
DRC and LVS                                both              not run
Throughput (``symbols_per_clock``)         both              not run
SLVT share                                 both              not run
Scan chain lengths                         both              not run
=========================================  ================  ==================
