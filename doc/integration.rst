Integration notes
=================

``eq_top`` is delivered as a hard block with four copies of the ``eq_channel``
partition inside it. The chip sees only ``eq_top``'s ports, listed in
:doc:`interface`. The partition's views are handed over as well, because flat
timing of the die needs both levels' netlists and parasitics, and because the
budgets below are split between the two levels.

Both levels pass their whole sign-off. In the release run of release 1.2,
``make signoff`` from a clean clone of commit 8dc86e5, the partition ends
``SIGNOFF PASS`` (``eq_channel-signoff-15``); the top passed every check there
but two groups that found rows still standing in ``signoff/pending``, and with
the list emptied (d1a33fa) its sign-off on the same layouts ends ``SIGNOFF
PASS`` (``eq_top-signoff-14``). The runs with the release bars on the same
layouts pass as well (``eq_channel-signoff-16``, ``eq_top-signoff-15``).
Figures on this page without a run name come from the release run and
``eq_top-signoff-14``. Older figures name the run that gave them. A figure that misses its
target stands in ``signoff/pending`` and is marked as listed here. Where each
item stands is given under Sign-off status at the end of this page.

Hand-off views
--------------

``make handoff LEVEL=eq_channel HANDOFF_RUN=name`` and ``make handoff
LEVEL=eq_top HANDOFF_RUN=name`` build a level from a clean checkout to its GDS
and write its views under ``build/handoff/LEVEL/``. The top's call builds the
partition first, because the top reads its views. Every view comes from the
routed database:

=============  ==============================================================
View           Contents
=============  ==============================================================
GDS            ``LEVEL.gds``, the routed layout, for ``eq_top`` with the
               partition's layout merged in. The SRAM cells are empty and keep
               the name ``fakeram_256x64``, because the kit's SRAM is an
               abstract with no layout.
LEF            ``LEVEL.lef``, the abstract, with pins, obstructions and the
               supply pins. Each signal pin includes the stub of its own wire,
               the cuts beside the pins and the edge are cut obstructions, and
               each supply strap is written in pieces of 5.4 um.
Liberty        ``LEVEL_CORNER.lib`` for CORNER ``slow``, ``typical`` and
               ``fast`` (SS, TT, FF), the view that the level above reads, and
               the two models it is joined from, ``LEVEL_CORNER_func.lib``
               and ``LEVEL_CORNER_shift.lib``
Netlist        ``LEVEL.v``, the routed Verilog netlist, with scan stitched and
               the clock tree, hold buffers and fillers in it
SPEF           ``LEVEL_SS.spef``, ``LEVEL_TT.spef`` and ``LEVEL_FF.spef``,
               sign-off's own extraction of the routed layout at each corner,
               copied from the level's sign-off run, which must come first.
               The kit has one set of extraction rules, so the three files
               hold the same values.
SDC            ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, the constraints of
               each mode as the timer read them on the routed layout, with
               propagated clocks, the ``BUFx4`` input drivers of the
               constraints and, at ``eq_channel``, the weaker ``HB1xp67``
               driver on the clock pins
Manifest       ``MANIFEST.txt``, every file with its size and SHA-256, the run
               named by ``HANDOFF_RUN`` and the commit that built it
=============  ==============================================================

``scripts/manifest.py`` writes the manifest, and it refuses a checkout with
uncommitted changes or a call without a run name, since the views would then
name a commit or run that did not make them.

The views of release 1.2 were written by ``make handoff`` in the release
clone at d1a33fa, after its sign-off runs: the partition's with
``HANDOFF_RUN=eq_channel-signoff-15`` and the top's with
``HANDOFF_RUN=eq_top-signoff-14``, whose SPEF they carry. Each manifest lists 17
files and names commit d1a33fa. Those of release 1.1 came the same way from
the release clone of 6be749a (``eq_channel-signoff-12``, ``eq_top-signoff-9``),
and those of release 1.0 from that of 0f6977d (``eq_channel-signoff-9``,
``eq_top-signoff-6``). The top's views hold the partition's views
that the top was closed with, since the top's call reads them from the same
build.

The top's ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are ports that the
AXI4-Lite slave ignores (``doc/interface.rst``). They have no wire inside the
top, and each has only its M4 pin shape as metal in the GDS, which
``flow/common/gds.py`` draws there so that the LEF pin lies on metal. A wire
of the level above may end on them, and they connect to nothing inside.
``scripts/check_abstract.py`` checks every signal pin of both levels' LEF
against its GDS metal; it failed on these four before the metal was drawn and
passes on the release views.

Each Liberty model is written from the routed database with its SPEF, in a
session that has loaded only its own corner's cell libraries, because with
several corners loaded every model took the slow clock-to-output. The models
of both levels are written without input driving cells or input transitions,
so that a clock port's driver is not counted into every arc. Each corner has a
functional model, written with the functional constraints, and a shift model,
written with the shift constraints. ``flow/common/merge_views.py`` then joins
the shift arcs of ``scan_clk``, the ``scan_in`` and ``scan_out`` pins and the
reset pins into the functional model, and the result is the level's view. The
other pins keep their functional arcs only. In shift mode every scan flop
takes its scan input, so what those pins carry is never captured, and with
their shift arcs in the view the top's shift hold repair had buffered the
register handshake into the partitions for nothing (``closure-2``). Each view
holds its level's clock tree, and a clock pin's insertion is in its
``max_clock_tree_path`` and ``min_clock_tree_path`` as a function of the
transition at the pin. Paths that start and end inside a level are closed in
that level and do not appear in its view.

The LEF draws every wire of the level as an obstruction, the short stubs of
the pins' own nets included. Where the top ended a wire on such a pin, the
stub lay inside the wire's end-of-line keep-out as another net, which gave
564 markers at the partitions' pins in ``eq_top-signoff-1``.
``flow/common/abstract_pins.py`` therefore moves each obstruction shape that
overlaps one signal pin, and no other, into that pin (79 shapes into 77 pins
of the partition in ``closure-4``). The release run's routing group found no
end-of-line marker left, but its LVS found four shorts, ``rst_rx_n`` to
``adc_y_i[8]`` in every partition. The shape moved into ``adc_y_i[8]``'s pin
also held the reset net's own wire beside it, and the top's wire landed on it.
From ``closure-9`` on only straight stubs on the pin's own track are moved.
The writer also merges shapes that lie closer than its bloat, so a stub and
another net's wire further along the same track came out as one rectangle.
``adc_y_q[3]`` was drawn 0.9 um past the end of its own metal, the top's via
landed there, and LVS found the pin open in ``eq_top-signoff-3``. From
``closure-19`` on ``flow/common/abstract.tcl`` lists each signal pin net's
own metal, and a moved shape becomes part of the pin only as far as that
metal reaches along the track. The rest stays an obstruction. The same script
writes the supply pins in pieces, for the reason given under Power.

The LEF that the layout tool writes has no cut layers. At a pin the top's
router could therefore drop its own via 24 nm from the partition's via under
the pin, where V4 needs 33 nm. Every V4.S.1-2-3 marker of ``eq_top-signoff-2``
is such a pair, 16 on the M5 pins of the ADC and soft-symbol buses and one on
the M4 pin ``scan_in[5]``. ``flow/common/abstract.tcl`` now lists the
partition's cuts near its edge, and ``abstract_pins.py`` keeps every cut within
0.1 um of a signal pin or of the edge as a cut obstruction of the LEF.
``scripts/check_abstract.py``, run by ``make abstract``, compares the
partition's GDS with its LEF. It fails where a signal pin shape lies off the
partition's metal of its layer, or where a cut within a cut width and spacing
of a pin or the edge is missing from the obstructions.

The top uses the partition's LEF, its three Liberty views and its GDS from
``build/eq_channel/abstract`` (``EQ_CHANNEL_VIEWS``). Synthesis finds the
Liberty cell ``eq_channel`` and keeps the four copies as instances. Placement
and routing see the LEF, in which the partition's M6 bands are open. The top's
clock tree balances its clk_rxN port strips to the partition's registers as
the slow view places them, 305 ps after the partition's clk_rx pin
(``PARTITION_RX_INSERTION_PS``). The slow view of ``closure-4`` gives 301.5 to
310.1 ps there (rising clock) for transitions of 5 to 40 ps at the pin.
Sign-off of the top times the copies from these views in both modes, and the
GDS merge takes the partition's layout. For the paths that cross the partition
boundary, flat timing with both netlists and both sets of parasitics is the
reference (``make LEVEL=eq_top flat-timing``, see :doc:`flow`).

Pins
----

Pins follow the data flow: ADC buses and their clocks enter from the south,
soft symbols leave to the north, the transmit side and AXI4-Lite enter from
the east and scan from the west. The edge of every top port is also in the
port table of :doc:`interface`.

The top's die is 414.288 x 345.600 um (143,178 um2) and the partition's
198.288 x 95.040 um (18,845 um2). These are the outlines of release 1.1, set
at 66% and 62% from the netlists of release 1.0 and fixed from then on
(``CORE_SIZE``); release 1.0 kept the RTL freeze's 406.08 x 339.12 um and
193.968 x 92.880 um. The top's partitions lie at the corners, ``u_chan0`` and
``u_chan2`` in R0 on the west side and ``u_chan1`` and ``u_chan3`` mirrored
(MY) on the east side, around a spine from y = 101.568 to 244.032 um.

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
east   M4     ``clk_tx`` at the middle of the spine (y = 174.3 um). ``rst_tx_n``,
              ``rst_cfg_n``, ``txsN_*``, ``s_axi_*`` and ``cfg_phase`` within the
              spine (y = 103.8 to 241.9 um), in the pin placer's order
west   M4     ``scan_in`` and ``scan_out`` of chains 0 to 15 at y = 103.6 to
              109.6 um, of chains 32 to 35 with ``scan_clk``, ``scan_en`` and
              ``scan_mode`` at y = 149.7 to 195.8 um, of chains 16 to 31 at
              y = 235.9 to 241.9 um
=====  =====  =======================================================================

The supply pins of the top are its M9 straps. The north channels' ADC buses
and clk_rx run straight north across the south partitions, and the south
channels' soft buses across the north partitions, on M7 with M6 jogs. The top
routes signals on M2 to M7 and its power mesh on M8 and M9. That is every
routing layer of ASAP7, so no chip-level signal can cross the block.

The partition's pins are placed by its floorplan script in the master
orientation below, and the MY copies mirror them, so that the inner edge faces
the central channel in every copy.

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

The supply pins of the partition are its M6 straps (12 per net), which its LEF
writes in pieces of 5.4 um. Over each partition the top keeps a third of the
M6 tracks, in six horizontal bands, for its own crossing buses. The bands are
open in the partition's LEF and blocked in its routing, and their positions
are set in :doc:`flow`.

Every port other than a clock source has a buffer or inverter of its own, at
both levels. The clock stage sets these cells dont_touch, because setup repair
took out the port buffers of ``s_axi_awvalid`` and ``s_axi_wvalid`` on
``eq_top-route-12``. The route check fails on a port that reaches logic
without one (key ``LEVEL.port_buffers``). In the release run it failed on
``rst_cfg_n``, whose net the placement's repair had split between two buffers,
so that it was left without a port buffer of its own. A split input gets a
port buffer of its own from ``closure-6`` on. The clock ports have the
``BUFx12f`` of Entry points and budgets below.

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
Its clk_tx gate stays closed, apart from two clk_tx cycles after each fall of
``rst_rxN_n``, in which the FIFO write side takes the reset that it keeps
while the gate is closed. The history and FIFO write side of an unused channel
are therefore not clocked after the start-up reset.

The clock report writes the clock figures of both levels from the routed
layouts: insertion from each clock pin, skew, every clock gate's arrival and
enable slack, and the gated share of each partition at SS, TT and FF, with
scan_clk in shift mode for information. :doc:`clock_report` is its document
for the release run (``eq_top-signoff-14`` on the partition of
``eq_channel-signoff-15``).

clk_cfg is internal, and there is no clk_cfg port. An AXI4-Lite master on
clk_tx finds the clk_cfg edge from ``cfg_phase``, and its paths to and from the
``s_axi_*`` ports are then two clk_tx cycles long. In the block's constraints
clk_cfg is a generated clock on the output of the clock mux that follows the
divider flop (``u_cfg_clock_mux``), not on the flop itself. Chip-level
constraints that read the block's netlist should define it at the same pin.

Entry points and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Every clock input has a ``BUFx12f`` port buffer beside its pin and then its
clock mux. The clock cells are LVT, except the clk_cfg tree, which is SLVT
from ``closure-4`` on. Insertion counts from the block's pin and includes the
5% derates. The figures are at SS from the clock report of the release run,
which adds the partition's own report (``eq_channel-signoff-15``) to the
arrival at each copy's pin (``eq_top-signoff-14``).

==========================================  ==========  ================  ==========
Path                                        Budget      Measured (SS)     State
==========================================  ==========  ================  ==========
clk_rxN pin to partition clk_rx pin         270 ps      80.3 to 198.0 ps  met
clk_rx pin to every partition clk_rx flop   380 ps      228.3 to 314.5    met
clk_rx skew within a partition              60 ps       31.1 ps           met
clk_rx pin to regional gate clock pin       150 ps      72.3 to 99.1      met
clk_rxN pin to every clk_rxN flop, both     650 ps      308.6 to 516.7    met
levels
clk_tx pin to channel gate clock pin        150 ps      83.0 to 105.0     met
clk_tx pin to partition clk_tx pin                      224.5 to 275.5
partition clk_tx pin to its clk_tx flops                157.7 to 199.1
clk_tx pin to every clk_tx flop, both       650 ps      350.1 to 474.5    met
levels
clk_tx skew across both levels              120 ps      50.5 ps           met
clk_tx pin to every clk_cfg flop            450 ps      330.0 to 407.4    met
==========================================  ==========  ================  ==========

A gate's figure is the latest arrival at its clock pin. Every gate enable has
positive slack at SS, TT and FF, at worst 70.1 ps of setup
(``g_channel[3].u_tx_gate`` at SS) and 179.7 ps of hold (``u_canceller_gate``
at FF), and 94.6% of each partition's flops are gated. The regional gates hang
one level above the leaves of the partition's tree (record eq_channel-outline,
outline-5). The partition's report was measured with 60.6 ps of transition at
its clk_rx pin and 61.1 ps at its clk_tx pin at SS. The top
delivers less than that at every copy (see the pin budgets below), so a copy's
registers arrive no later than the figures above.

On ``eq_top-route-12`` the clk_tx skew across both levels was 138.7 ps. The
ungated registers at the clk_tx root (the reset synchronizer and the window
control) clocked 120 ps ahead of the partitions' registers, and the tree
builder of the shift stage had resized the functional trees behind the clock
muxes, which took 65 ps from the clk_tx branches after their trims. The
functional trees are now held while scan_clk's tree is built, and all 56
ungated registers of the clk_tx root, the 37 port registers (``txsN`` and
``cfg_phase``) among them, share one branch, delayed to the mean of the gated
registers less 20 ps (``TX_ROOT_AHEAD_PS``). The 20 ps allow for the gated
trees, which are mostly wire and came out 26 ps faster after routing than
their estimate. With the functional trees held, clk_cfg kept its LVT tree and
came to 485.9 ps at SS in ``closure-3``, against 450 ps. Its tree is SLVT from
``closure-4`` on (46 cells), and with it the release run gives 407.4 ps.

Sign-off also requires the registers at a port to lie within 33.3 ps of the
mean arrival of their clock. The clk_tx port registers missed that on
``eq_top-route-12`` (79.5 ps at SS), and sign-off's clocks group passes in
``eq_top-signoff-14``.

The partition's clock pins have a transition budget of 54 ps at SS. From
``closure-5`` on its constraints drive clk_rx, clk_tx and scan_clk with an
``HB1xp67`` in both modes, in place of the ``BUFx4`` driver of its data inputs,
which gives 54 ps rising and 40 ps falling at the pins at SS, so its timing,
its clock tree and its views are closed at that edge. Until ``closure-4`` the
partition was closed with the ``BUFx4`` on its clock pins, about 19 ps, while
the top delivered up to 38.7 ps on clk_rx (``closure-1``). ``closure-4``
closed it at a transition of 45 ps set on the pins, and the release run's
constraint check failed on that (``eq_channel-signoff-3``), because sign-off
wants a driving cell on every input. The top delivers the following at the
copies' pins in the release run:

==============================  =========  ====================================
Partition pin                   Budget     Top delivers (SS)
==============================  =========  ====================================
``clk_rx``                      54 ps      13.9 to 22.5 ps
``clk_tx``                      54 ps      16.9 to 23.5 ps
``scan_clk`` (shift mode)       54 ps      16.2 to 18.1 ps
==============================  =========  ====================================

scan_clk reaches each partition over a long wire from a branch buffer beside
the scan_clk port buffer. On ``eq_top-route-12`` that wire drove the pin
itself, at 188 to 205 ps at SS. A ``BUFx12f`` beside each partition's
scan_clk pin now drives the pin from the end of that wire
(``flow/eq_top/shift_clock.tcl``).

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

In shift mode scan_clk enters every clock mux of a level, and the trees behind
them differ in depth. Each level therefore delays scan_clk into some of its
muxes, with delay buffers on the mux's scan_clk input that the functional mode
does not see. At the top these are the four clk_rx muxes and the clk_cfg mux,
each brought to the mean of the top's other registers. Until ``closure-11``
the clk_cfg mux was brought to the divided clock's functional arrival instead.
With the SLVT tree that put the clk_cfg registers 120 ps ahead of the mean,
and the ``s_axi_*`` outputs, which count from it, needed that much hold delay.
The top's shift hold at FF still missed by 10.4 ps in ``closure-9`` and by 7.2
ps in ``closure-10``, and came to +9.6 ps in ``closure-11``. In the partition
scan_clk is delayed into the clk_tx mux to the mean of the clk_rx registers
(361 against 372 ps at SS in ``closure-4``). The clk_tx tree is about 155 ps
shorter than the gated clk_rx trees. Without the delay, the shift-mode hold
repair put buffers on the window FIFO's read path, and the partition's
functional setup came to -33.2 ps in ``closure-3``.

The first stages of synchronizers are plain flops, so they also capture in
shift mode, from registers of another tree. From ``closure-8`` on, the shift
stage of each level puts a delay cell (``HB1xp67``) ahead of the D pin of
every first stage with less than 30 ps of hold slack in that mode
(``SYNC_HOLD_MARGIN``). In the partition one had missed shift hold by 1.5 to
1.6 ps at FF in ``closure-5`` to ``closure-7``. In the functional mode these
paths are crossings with a maximum delay bound, and the cells use little of
it.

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
``output_ns = [0.0, 1.5]`` for every port in shift mode, and the top's shift
constraints give every input ``-min 1000 -max 1500`` and every output
``-min 0 -max 1500``. As in the functional mode, these count from the mean
scan_clk arrival at the top's registers, which in ``eq_top-route-12`` lies
0.73 ns (early) to 0.86 ns (late) after the scan_clk pin at SS, and 0.47 to
0.54 ns at FF (read from a flat shift-mode session of that layout, with the same
netlists, parasitics and constraints as ``make LEVEL=eq_top flat-timing``). A
tester program that counts from the edge at the pin must add that insertion.

On ``eq_top-route-12`` the shift constraints still gave every input a minimum
of 0, and the ADC inputs of channel 3 missed shift hold by up to 61.6 ps at
SS. With the tester's 1.0 ns the top meets hold in both modes in the release
run (+10.0 ps at worst, ``eq_top-signoff-14``), and the flat timing of the die
gives +25.8 ps of shift hold at SS and +6.9 ps at FF (release run).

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
ps or more. We do not count on that path, because on ``eq_top-route-12`` it
was made mostly of hold buffers for the top's minimum of 0 at that time. The
partition's shift budget for these inputs is therefore ``-min 900`` and
``-max 2000`` against its mean scan_clk arrival, as its shift constraints and
its sign-off configuration give them (``input_ns = [0.9, 2.0]``). The minimum
keeps 100 ps for the partition's registers arriving later than the top's (at
most 4.3 ps on ``eq_top-route-12``), and the maximum leaves the top 500 ps for
its path and the clock offset (454 ps used at SS on that layout, on
``rst_tx_n`` of ``u_chan3``).

The partition's other inputs (``adc_*``, ``txw_*``, ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata``) come from the top's registers.
Their shift budget is ``-min 25 -max 2000`` (``input_ns = [0.025, 2.0]``). The
minimum is the clock to output of the top's flop at FF, about 40 ps, less
15 ps of skew between the levels. These inputs reach only D inputs that high
``scan_en`` deselects, so the partition's view carries no shift arcs for them,
and the flat timing cuts hold through them in shift mode.

Inside the top, the D pins between the clk_cfg registers (``u_top_regs``,
``u_axi_lite_slave``, the register bridges) and the clk_tx registers (the
transmit history, the gap, gate-enable and transmit-port registers) have no
hold check in shift mode, in both directions. High ``scan_en`` makes every
scan flop load SI, so those D pins capture nothing, which the scan shift
testbench asserts on the cell models. Their functional hold is checked as
usual. Checked in shift mode, they took up to 20 hold buffers on paths with one
clk_tx cycle of functional setup (``closure-12`` in ``runs/eq_top-closure.rst``). A parent that
times the block flat in shift mode needs the same exception, which
``constraints/flat/shift.sdc`` takes from the top's shift constraints.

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
                 side. Through a ``reset_sync`` on   reset and discards window symbols, also behind a
                 clk_tx it also opens channel N's    closed gate. Other channels, the history and the
                 closed clk_tx gate for two cycles   AXI4-Lite slave run on. An access to the channel's
                                                     registers ends with SLVERR.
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
reset than the minimum. Note that the clk_cfg domain may have had no clock edge
since ``rst_cfg_n`` fell, so at the restart its flops hold their power-up or
earlier values. The divider holds that domain in reset through its first edge
after the restart, so it starts from its reset state and no bridge raises a
register request of its own. The start-up sequence is:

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
and passes. It starts with every flop unknown, which after the joint reset is
the clk_cfg domain's real state, and requires that domain's AXI4-Lite outputs
and register requests known and low from its first edge after the restart.
Note that ``txsN_valid`` must stay high while a channel is enabled, because a
gap is treated like a change of the bulk delay.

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
reflection. The sample grid search changes only the samples that the
butterfly reads, so it leaves ``L`` as it is.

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

A channel acquires on its own with the partition registers at their reset
values. It first runs the sample grid search, which takes the first 1,536
updates (an update every fourth symbol) with output 2 slaved, and ``RELEASE``
and ``DD_START`` count from the end of the search. With the defaults, output
2 adapts on its own from update 2,560 and tracking starts at update 4,608,
that is at symbol 18,432. Software that programs these counts, or reads
``UPDATES``, which counts from reset, should allow for the search
(:doc:`interface`, Partition registers).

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
eq_channel  M1 and M2 rails on every row. M5 straps 0.12 um wide every  M6 straps, 12 per
            5.4 um. M6 pairs of 0.576 um straps, two in every band      net, in the LEF in
            period (one under each band and one over the band below),   pieces of 5.4 um
            none inside a band.
eq_top      M1 and M2 rails. M5 straps 0.12 um every 5.4 um, every      M9 straps
            2.16 um over the SRAMs. M7 straps 0.544 um every 5.4 um
            over the partitions, down to their M6 pins. M8 and M9
            straps 1.6 um every 5.4 um over the whole die, with 1.1 um
            between VDD and VSS.
==========  ==========================================================  =====================

The currents and the share of the drop that size each layer of the top's grid
are in :doc:`flow` (The top eq_top, Power grid). Sign-off's drop analysis
draws a hardened block's current at the centre of each of its supply pin
shapes. With one shape for each M6 strap it drew each partition's current in
the middle of the partition, and read 2.2% at the partitions (``closure-4``).
The partition's LEF therefore writes each supply strap in pieces of 5.4 um,
the pitch at which its own M5 straps take current off it. The metal is the
same, and the analysis then reads 0.25% at the partitions.

The supply enters at bumps over the block, and their places are an
assumption that the chip's bump map must match. Each rail has a bump every 54
um in x and y (ten M9 periods), with VSS offset by 27 um in both directions,
48 bumps on VDD and 42 on VSS. A bump's 16 um pad lands on every M9 strap of
its net under it. ``flow/eq_top/bumps.tcl`` writes three feed points on each
of those straps for each bump, at the pad's centre and 6 um either side, into
``signoff/eq_top_bumps.toml`` (288 points on VDD, 252 on VSS), which the top's
sign-off reads as its sources. It must be run again (``make bumps
LEVEL=eq_top``) whenever the outline or the M9 straps move. Any drop in the
package and the chip's own distribution above the bumps is outside the
block's budget.

The static IR drop limit is 3% per rail from the bumps down. Since the drops
of the two levels add, it is shared as 1% in the partition, fed at its own M6
pins, and 2% in the top, from the bumps to the partitions' pins.

==========  =====  ==========  ==========  ==========================
Level       Share  VDD         VSS         Run
==========  =====  ==========  ==========  ==========================
eq_channel  1%     0.70%       0.69%       ``eq_channel-signoff-15``
eq_top      2%     1.38%       1.18%       ``eq_top-signoff-14``
==========  =====  ==========  ==========  ==========================

Both figures are from the whole runs of the release run, with the partition's
supply pins in pieces of 5.4 um and the top's core M5 straps at 5.4 um, and
the top counts each partition at the 70.6 mW of the partition's own run.
Release 1.1 read 0.56% and 0.64% in the partition and 1.38% and 1.42% at the
top (``eq_channel-signoff-12``, ``eq_top-signoff-9``), release 1.0 0.60% and
0.69%, and 1.50% and 1.25% (``eq_channel-signoff-9``, ``eq_top-signoff-6``).
Before those two changes the top read 5.48% on VDD and 6.97% on VSS in
``eq_top-signoff-1``, and 3.18% and then 2.21% on VDD in ``closure-4``, a
trial judged by sign-off's ir group alone. That last reading lay on the top's
own cells in the south strip, whose M1 and M2 rails then ran up to 5.4 um to
an M5 strap at 10.8 um, which is why the core M5 straps went to 5.4 um.

Power is from sign-off's power check, on each level's workload run at TT with
the parasitics of the routed layout and without glitches:

====================================  ================  ==========================
Part                                  Power             Run
====================================  ================  ==========================
``eq_channel``, each copy             70.6 mW           ``eq_channel-signoff-15``
One history SRAM (estimate)           4.09 to 4.13 mW   ``eq_top-signoff-14``
Sixteen history SRAMs (estimate)      65.6 mW           ``eq_top-signoff-14``
``eq_top``'s own cells                17.7 mW           ``eq_top-signoff-14``
``eq_top`` in all                     365.6 mW          ``eq_top-signoff-14``
====================================  ================  ==========================

The partition's power rose from the 66.2 mW of ``eq_channel-signoff-2`` with
the RTL changes after the freeze (the rounding and the grid search), to
70.2 mW in release 1.0, 69.3 mW in release 1.1 and 70.6 mW in release 1.2. The
top counts each copy at the partition's own figure. The split by part is read
from the instance table of the top's run (``power/instances.tsv`` in its
sign-off folder), which lists the SRAMs and the top's own cells and counts the
partitions apart. Release 1.1's top read 359.8 mW (``eq_top-signoff-9``) and
release 1.0's 387.6 mW (``eq_top-signoff-6``).

Each SRAM is counted at 4.09 to 4.13 mW from its typical-only Liberty view at
the workload. That is more than the 1.5 mW per SRAM that the requirements
assume, so sign-off adds nothing to it, and the top's power and drop figures
are bounded from above by the SRAM's own view. Release 1.0 added the limits'
1.5 mW to every SRAM (5.6 mW each) and carried about 66 mW more than this.
The SRAM figures, and the top's total, are estimates.

Sign-off status
---------------

``make signoff`` runs the whole sign-off of both levels from a clean checkout
(:doc:`flow`, Sign-off of a routed build). The release run of 8dc86e5 ends
``SIGNOFF PASS`` in the partition with 27 groups passed
(``eq_channel-signoff-15``). The top's run there failed only on two stale rows
of ``signoff/pending`` (``eq_top-signoff-13``), and with the list emptied
(d1a33fa) the top's sign-off on the same layouts ends ``SIGNOFF PASS`` with 29
groups passed (``eq_top-signoff-14``). Both runs wrote their figures to
``runs/signoff.csv``. The runs with the release bars (``signoff run
--release``) on the same layouts pass 28 groups in the partition
(``eq_channel-signoff-16``) and 30 in the top (``eq_top-signoff-15``).
The table gives the state of each item that the hand-off needs.
``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 24

   * - Item
     - Level
     - State
     - Run or command
   * - Testbench on RTL
     - both
     - every run passes at each level, the grid search's corner runs, the
       cases of release 1.1 and those of the port-defect mends included; the
       channel testbench at ``TAPS`` = 8 passes its two runs
       (``make bench-taps8``)
     - ``eq_channel-signoff-15``, ``eq_top-signoff-14``, release run
   * - Throughput (``symbols_per_clock``)
     - both
     - 1 symbol per clock
     - workload runs of the same runs
   * - Coverage and mutants
     - ``eq_channel``
     - 100% of lines and 99.1% of branches, 96.7% of mutants caught (90% in
       control logic)
     - ``eq_channel-signoff-15``
   * - Coverage and mutants
     - ``eq_top``
     - 99.8% of lines and 99.1% of branches, 93.3% of mutants caught (95% in
       control logic)
     - ``eq_top-signoff-14``
   * - Gate-level runs, equivalence, structure, crossings
     - both
     - pass
     - ``eq_channel-signoff-15``, ``eq_top-signoff-14``
   * - Four-state reset check
     - ``eq_top``
     - pass
     - ``tools/reset_sim.sh``, release run
   * - Setup and hold, both modes
     - ``eq_channel``
     - setup +4.7 ps at SS, hold +6.5 ps at FF in both modes
     - ``eq_channel-signoff-15``
   * - Setup and hold, both modes
     - ``eq_top``
     - setup +33.6 ps at SS, hold +10.0 ps at FF in both modes
     - ``eq_top-signoff-14``
   * - Flat timing of the die
     - ``eq_top``
     - setup +7.3 ps at SS, hold +6.9 ps at FF, shift hold +25.8 ps at SS
       and +6.9 ps at FF
     - ``make LEVEL=eq_top flat-timing``, release run
   * - Clock insertion, skew, gates, gated share
     - both
     - every target met at SS, TT and FF (see Clocks above)
     - ``make LEVEL=eq_top clock-report``, release run
   * - Scan shift simulation
     - both
     - the partition's eight chains and the top's own four pass on the routed
       netlists
     - ``make scan-sim``, release run
   * - Static IR drop
     - both
     - within each share, 0.70% VDD and 0.69% VSS in the partition, 1.38% VDD
       and 1.18% VSS at the top
     - ``eq_channel-signoff-15``, ``eq_top-signoff-14``
   * - DRC, LVS and routing
     - both
     - pass, 0 router markers at either level
     - ``eq_channel-signoff-15``, ``eq_top-signoff-14``
   * - SLVT share, routed
     - both, die
     - 29.4% in the partition, 10.3% of the top's own cells, 28.5% of the die
     - ``make LEVEL=eq_top slvt-share``, release run
   * - Cells
     - ``eq_channel``
     - 82,868 after synthesis, 91,772 placed
     - ``eq_channel-signoff-15``
   * - Cells
     - ``eq_top``
     - 6,589 after synthesis, the 4 partitions and 16 SRAMs counted as one
       cell each. 18,693 of its own placed, 385,781 placed in the die with the
       four partitions.
     - ``eq_top-signoff-14``
   * - Starting utilization
     - both
     - 65.5% in the partition and 62.0% at the top, against 66% and 62%
     - floorplan check, release run
   * - SRAM power
     - ``eq_top``
     - each SRAM at its own view's 4.09 to 4.13 mW, nothing added (see Power)
     - ``eq_top-signoff-14``
