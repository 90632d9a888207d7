Specification
=============

Altair-EQ is the receive equalizer of a quad-channel coherent DSP for
single-fiber bidirectional links. Each fiber carries our DP-16QAM transmit
signal and the far end's signal in opposite directions, so connector
reflections of our own transmit reach the receiver. For each of four channels
the block cancels that echo, separates the two polarizations with a 2x2
butterfly equalizer and hands 6-bit soft symbols to the FEC decoder.

The block is built in ASAP7 at 1.5 GHz. One channel partition, ``eq_channel``,
is hardened once and placed four times (``u_chan0`` to ``u_chan3``) under the
top level ``eq_top``. The top holds the transmit history of every channel in 16
SRAMs, the AXI4-Lite slave, the register bridges into the partitions and the
configuration clock divider.

Throughput is one DP-16QAM symbol per channel per clock, whatever the tap count.
A symbol carries 4 bits per polarization, so a channel runs at
1.5 GBd x 8 bits = 12 Gb/s raw and the block at 48 Gb/s.

The word widths, rounding and pipeline offsets are fixed in :doc:`datapath`,
and the ports, registers and reset behaviour in :doc:`interface`. This page
gives the structure, the budgets and the reasons behind them.

Channel data path
-----------------

Every clk_rx cycle the partition takes two samples of each polarization from
the channel's ADC (6-bit I and Q, two samples per symbol) and produces one soft
symbol per polarization. Data moves south to north across the partition, from
the ADC pins on the south edge to the soft-symbol pins on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Unit
     - Function
     - Cells (estimate)
   * - ``chan_input``
     - input register of the ADC buses
     - 1k
   * - ``echo_canceller``
     - echo estimate for the four receive samples of each clock from four
       transmit-to-receive paths of 12 half-symbol taps, and its subtraction
     - 10k
   * - ``butterfly_fir``
     - 2x2 complex FIR with ``TAPS`` half-symbol taps per filter, one output
       per polarization per clock
     - 30k
   * - ``error_unit``
     - slicer, soft-symbol rounding, MMA and decision-directed errors, step
       shift, error broadcast registers
     - 4k
   * - ``tap_update``
     - butterfly and canceller updaters, error mapping through the centre
       taps, the acquisition constraint
     - 14k
   * - ``adapt_control``
     - acquisition state machine, update phase, gate enables, counters
     - 1k
   * - ``grid_search``
     - error power of output 1 in the two trials of the sample grid search,
       and the choice between them
     - 0.4k
   * - ``tx_window_fifo``
     - asynchronous FIFO from clk_tx to clk_rx for the transmit window
     - 1k
   * - ``chan_regs``
     - register handshake target and register file
     - 1.5k
   * - wrappers
     - ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``
     -

The estimates add up to about 62,900 cells at ``TAPS`` = 7 before scan, against
the requirements' 70,000 placed cells per partition. The butterfly dominates.
It needs 4 x ``TAPS`` full complex multiplies per clock (28 at ``TAPS`` = 7),
so every tap we add or remove moves the partition by roughly 5,000 cells once
its share of the updaters is counted. A tap of the canceller times a 16QAM
symbol is only a shift and an add, which is why twelve taps on four paths cost
a third of the butterfly.

``TAPS`` was planned at 7 and may lie between 3 and 8. The cell count of the
first full synthesis decides it, and we take the value whose partition comes
nearest 70,000 cells. ``TAPS`` is 3, the lowest value accepted. A trial of the
RTL at ``TAPS`` = 7 came to about 114,000 cells, and even at 3 the first
synthesis gave 78,326. Both counts are in ``runs/eq_channel-placement.rst``,
and the counts per module after the timing edits of the RTL in
``runs/rtl_timing.rst``. The estimate was low mainly because the tap updaters
with the error mapping and the reflection point came out near three times
their 14,000 cells, and because every ASAP7 flop with its output inverter
counts as two cells. The canceller and most of
the updaters do not scale with ``TAPS``, so removing taps cannot bring the
partition down to the estimate. Sign-off also fits only about 110,000 cells in
one level, which rules out the planned length in any case.

The short filter has a cost. At ``TAPS`` = 3 a filter spans one and a half
symbols, and its centre tap reads either the earlier or the later sample of
each pair. At ADC phases where that sample falls near the midpoint between two
symbol peaks, output 1 settles on a poor solution, and before the sample grid
search below the two sampling-phase cases of the channel testbench missed
their error-rate bound (:doc:`design_review`, S1).

Adaptation
----------

An error is formed for every symbol, and one in four is used. The selected
error updates the butterfly and the canceller together, on the same edge of the
tap-update clock gate. Step sizes are programmed right shifts, so the updaters
need no step multiplier.

Acquisition is blind and uses the multimodulus error (J. Yang, J.-J. Werner and
G. A. Dumont, "The multimodulus blind equalization and its generalized
algorithms", IEEE Journal on Selected Areas in Communications, vol. 20, no. 5,
2002). The butterfly starts as a spike at the centre tap of ``h11`` and
``h22``. To keep both outputs from converging on the same polarization, output
2 is slaved to output 1 as the inverse of a unitary channel requires, with its
filters conjugated and time-reversed copies of output 1's. This follows the
constrained scheme of V. N. Rozental et al., "Experimental analysis of
singularity-avoidance techniques for CMA equalization in DP-QPSK 112-Gb/s
optical systems", Optics Express, vol. 19, no. 19, 2011. That paper prints a
minus sign on both constraints. We take the unitary form, with the minus sign
on the cross filter only, and a model study (:doc:`model`) must show that a
pure polarization rotation converges without a singularity.

The slaved copy is reflected about half of ``S``, which is twice the DC group
delay of output 1, rounded, rather than about the fixed centre index. The
ADC's sampling phase is unknown, so output 1's main tap may settle one
position either side of the centre, and a fixed reflection would then put
output 2 a whole symbol away from output 1. The group delay follows the symbol
that output 1 has settled on. We first tried the energy centre of output 1, but near a
half-symbol phase the energy stays centred while the phase slope across the
taps sets the delay, so that rule acts like the fixed one. The formula is in
:doc:`datapath` (Butterfly update) and the study in :doc:`model` (ADC
phase).
After a programmed number of updates (``RELEASE``) output 2 adapts on its own
error, and after a second count (``DD_START``) both outputs switch to the
decision-directed error.

Sample grid search
~~~~~~~~~~~~~~~~~~

The ADC samples at an unknown phase, so the butterfly does not know which
sample of each pair lies nearer the symbol peaks. During slaved acquisition it
therefore tries both grids. The first 512 updates run on the samples as they
come and let the echo canceller settle. Every tap then reads the sample half
a symbol earlier (the grid offset) for 512 updates, and then the first grid
again for 512 updates. Output 1 goes on from its own taps at each switch. We
compare output 1's error power over the second half of each of the two
trials, which are both measured with a settled canceller, and keep the grid
with the smaller one. If that is the offset grid, output 1's taps from the
end of its trial are brought back. Output 2 is slaved throughout, and every
change loads its start values, which the next written update replaces with
the reflection of output 1.

Output 1 keeps its taps across a switch because a trial of 512 updates from
the start taps can end before output 1 has separated the two polarizations
when the rotation is near pi/4. Its error power then measures how far that
separation has got rather than the grid. In the model this kept the poorer
grid at one channel of the rotation sweep, and both outputs ended on one
polarization (design review, F8).

The search takes the first 1536 updates, and ``RELEASE`` and ``DD_START``
count from its end. With the defaults, output 2 is slaved for 1024 more
updates on the chosen grid, which the rotation sweep needs to keep the two
outputs on different polarizations, and tracking starts at update 4608
(symbol 18,432). An earlier version compared a first trial whose canceller
started from zero with a second one whose canceller had 512 updates behind
it, and released output 2 at the end of the search, straight after a restore.
Both faults gave the same polarization on both outputs at some rotations
(design review, F1 to F3).

The grid offset only changes which samples the butterfly reads. The echo
canceller still works on every sample with its own window pairing, so the
window lag is unchanged, and only the canceller's error mapping follows the
offset to find the samples that the centre and side taps multiply. The three
updates in flight at a change were formed on the old grid and are not written.
The rules are in :doc:`datapath` (Sample grid search).

The restore flag that travels with each change is read only on the edges of
the tap-update gate. It is loaded at the update phase, one cycle ahead of the
edge that writes its update, and changes only at that phase, so a flag loaded
in every cycle would hold the same value at every write. While the channel is
in reset the gate is open at every edge, and the flag then only decides
whether output 1's new taps are also kept. Both switches of the next search
load the kept taps again before a restore can read them. In functional mode
(``scan_en`` low) no input therefore shows a flag loaded in every cycle at a
port, although ``phase_c1`` and the top's ``top_restore`` reach the restore
itself. Likewise a reset that meets the write of a restore may load the kept
taps into row 1 at its first two edges, but from the third edge on it loads
the start values, and a reset lasts at least four cycles (:doc:`interface`,
Clocks and resets). :doc:`verification` lists both as surviving mutants.
The same holds for the reset values of the search's pending switch and
restore and of the error mapping's held errors. The first update phase after a
reset loads them again, before the tap-update gate first opens
(:doc:`datapath`, Start values), so they are listed there too.

The search follows the update count, not the symbol count, so a pause in
adaptation only delays it. No candidate is used while ``adapt_on`` or
``chan_on`` is clear, and ``UPDATES`` holds. A candidate that was used is
written even when ``chan_on`` is cleared while it is in flight, because it may
carry a grid change that the rest of the search counts on. The butterfly gate
therefore stays open after the clear until the edge that writes that update,
at most nine clk_rx cycles later. The RTL used to drop such an update. When it
was the first switch, the count went past update 511 with the grid offset still
0, so the second switch and the restore could no longer happen. In
``phase_c1`` that left the channel on grid 0 with every symbol of output 2
wrong (design review, F7). We did not make a ``chan_on`` clear restart the
search instead. That would need ``UPDATES`` and the taps to start again, which
is what a channel reset already does, and a short pause of the channel would
then cost a whole acquisition.

We first tried a slip that moves the taps by one position and toggles the
offset when output 1's energy or DC group delay sits beside the centre, so
that the output stays continuous. The taps reveal a wrong grid only after
thousands of symbols or not at all: at ADC phase 0.5625 output 1 keeps its
energy on the centre tap while its slicer SNR stays near 11 dB. The error
power separates the two grids after about 1,000 symbols, which is why the
search compares trials (:doc:`model`, ADC phase).
The canceller learns from the butterfly's error mapped back to the butterfly
input through the conjugate transpose of the butterfly's taps. Each sample
phase of the canceller has its own six taps, so we map the error through one
2x2 tap matrix of each phase and every canceller tap is updated at every
update. One phase uses the centre tap. The other uses the neighbour on either
side of the centre that holds more energy, chosen for each output from its own
row, so that both receive polarizations keep their canceller error while output
2 is slaved.

Pipeline and latency
--------------------

An error must reach both tap sets no more than 18 clk_rx cycles after its
sample enters the partition's input register. We use 16, which leaves two
cycles for a register stage that placement may ask for. The grid offset adds
no cycle, because with it the newest sample of a symbol's output is the
earlier sample of the same clock.

Because only one error in four is used, the butterfly's update products are
computed a quarter at a time, one group of taps per cycle over the four cycles
between updates, and held until the common gated edge. This needs a quarter of
the update multipliers. Computing all of them at once would cost about 10,000
more cells and, through the sizing rule above, would push ``TAPS`` down to 4 or
5.

=========  ====================================================================
Cycle      Work
=========  ====================================================================
0          sample in ``chan_input``
1          echo subtraction (the estimate is computed ahead from the window)
2 to 5     butterfly products and adder tree
6 to 7     slicer, MMA or decision-directed error, step shift, error register
8          broadcast registers, one copy per region, and the soft-symbol output
9 to 14    butterfly update products, four groups in turn, with the error
           mapping and the canceller update products alongside
15         last products held
16         both tap sets written at the open edge of the tap-update gate
=========  ====================================================================

The update phase is chosen so that the selected error reaches the tap registers
on the open edge, so no cycle is spent waiting for the gate. The offsets that
the model and the testbenches rely on are in :doc:`datapath` (Pipeline
offsets).

Clocks
------

The block has six functional clocks (clk_tx, clk_cfg and clk_rx0 to clk_rx3)
and scan_clk. Their frequencies are in :doc:`interface`. clk_tx and the four clk_rxN come from outside and are
asynchronous to each other, while clk_cfg is clk_tx divided by 2 inside the
top and is timed with it.

Partition
~~~~~~~~~

clk_rx enters at the centre of the south edge, passes the scan ``clock_mux``
and runs north on a trunk on M5 and M6 to three regional gates, one each for
the butterfly, the canceller and the tap update, each placed at the centre of
its region. The butterfly and canceller gates are enabled by quasi-static
controls (``chan_on``, ``canc_on``). The tap-update gate opens one cycle in
four. The input register, the FIFO read side, the registers, the control and
the output register are ungated. Clock buffers and gates are LVT cells.

clk_tx enters at the inner edge next to the window bus and clocks only the FIFO
write side, through its own ``clock_mux``.

Top
~~~

clk_tx enters at the east edge, passes the scan ``clock_mux`` and runs west
along the spine to four channel gates. A channel gate clocks that channel's
``tx_history`` and the partition's clk_tx pin, so a disabled channel stops
both. ``clock_div2`` sits next to the clk_tx entry and is followed by the scan
``clock_mux`` of clk_cfg. clk_cfg is created on that mux's output rather than
on the divider flop, because the clock tree builder fails on a clock created on
a divider's own output. Each clk_rxN runs from its south-edge pin to
its partition's clk_rx pin and branches to the top's port registers of that
channel in the south and north strips. Those branches are balanced against each
other, because sign-off holds the registers on the ports of one clock close to
their mean arrival.

Budgets
~~~~~~~

Insertion delay counts from the clock pin named in each row, and skew is the
spread of arrival at the flops of one domain.

==================================  ==========================  =========  ======
Path                                Level                       Insertion  Skew
==================================  ==========================  =========  ======
clk_rxN pin to partition clk_rx     ``eq_top``                  270 ps
clk_rx pin to regional gate pin     ``eq_channel``              150 ps
clk_rx pin to every clk_rx flop     ``eq_channel``              380 ps     60 ps
clk_tx pin to channel gate pin      ``eq_top``                  150 ps
clk_tx pin to every clk_tx flop     both                        650 ps     120 ps
clk_tx pin to every clk_cfg flop    ``eq_top``                  450 ps
==================================  ==========================  =========  ======

The requirements allow 650 ps from the block pin for both clk_tx and clk_rx.
For clk_rx we give the partition 380 ps, which leaves 650 - 380 = 270 ps for
the top's route from the pin to the partition. The route crosses one partition
and the spine for the north channels, about 220 um, so the top's share is the
smaller one. Inside the partition the regional gates sit at most 150 ps down
the trunk, which leaves 380 - 150 = 230 ps for the gate itself and the branch
tree below it.

clk_tx reaches flops at both levels. The top's clk_tx flops and the partition's
FIFO write side must all lie within 650 ps of the pin and within 120 ps of each
other. The partition's own clk_tx latency is measured at its first placement
and the top's branches are balanced against it.

Tap-update gate enable
~~~~~~~~~~~~~~~~~~~~~~

The enable of the tap-update gate is the tightest path in the partition. It is
launched by flops at the end of the tree and captured by a gate that sits high
on the trunk, so the clock skew works against it. With a leaf flop at 380 ps
and the gate's clock pin at 150 ps, the enable has 667 - (380 - 150) = 437 ps,
less the gate's setup and 20 ps of uncertainty. A gate at 100 ps leaves only
387 ps. We decode the enable a cycle early and register it in a flop placed
beside the gate, so the path is one clock-to-output and a short wire. If that
is not enough, the enable flop is clocked from the trunk ahead of the gate, so
launch and capture see almost the same insertion.

Gated-flop share
~~~~~~~~~~~~~~~~

At least 45% of each partition's flops must sit behind a regional gate. The tap
registers of both sets are behind the tap-update gate, and at ``TAPS`` = 3 they
hold 1,968 flops (432 butterfly and 1,536 canceller bits), with 216 more for
output 1's taps kept by the sample grid search. The butterfly and
canceller gates also clock the pipelines of their regions, while the ungated
flops of the input register, FIFO read side, registers, control and output
register are a few hundred. The clock report measures the share per domain,
and the measured figure is in :doc:`integration` (Sign-off status).

Every ``clock_gate`` is held open while its domain's reset is asserted. The
flops behind a gate use synchronous reset (ASAP7 scan flops have no reset pin),
so without that they would never see an edge during reset. A channel's clk_tx
gate also opens for two edges when the channel's clk_rx reset falls, so that
the FIFO write side behind it takes that reset while the channel is disabled.

Resets
------

There is one reset per clock domain: ``rst_tx_n``, ``rst_cfg_n`` and
``rst_rx0_n`` to ``rst_rx3_n`` (``rst_rx_n`` at the partition). Each is
asserted asynchronously and released through ``reset_sync``, whose output is
registered once more on the domain clock. The reset that the logic sees
therefore both rises and falls on a clock edge. This matters for flops that
drive a running domain, such as the clk_cfg register bits that enable the
channel gates. An asynchronous assertion near an edge could otherwise leave
such a flop metastable or cut a pulse of a running gated clock short. Every
other flop uses synchronous reset.

Each domain can be reset alone, in traffic, and the rest of the block carries
on. In short, a channel reset returns that partition to its start values and
leaves the history, the other channels and the AXI4-Lite slave running. A
transmit reset restarts the histories and every window FIFO but leaves clk_cfg
running, because the divider is reset only while both ``rst_tx_n`` and
``rst_cfg_n`` are asserted. Such a joint reset stops clk_cfg, and the divider
then holds the clk_cfg domain in reset through its first edge after the
restart, since that domain's ``reset_sync`` may not have moved before the
stop. A configuration reset closes every channel gate and
leaves the partition registers alone. No port accepts a transfer while the
logic behind it is in reset. The exact behaviour of each reset, and the minimum
reset length, are in :doc:`interface` (Clocks and resets).

Transmit history and window
---------------------------

The echo canceller needs, for every receive symbol, the transmit symbols that
were sent one round trip earlier. Each channel keeps a circular history of
8,192 transmit symbols in four ``history_ram`` (256 words of 64 bits), with
eight 8-bit symbols packed per word. At 1.5 GBd the history spans 5.46 us.
Light takes about 4.9 ns per metre of fiber, so a reflection from d metres
returns after 9.8 ns per metre, and the history reaches about 550 m against
the requirements' 500 m.

The writer packs eight symbols and writes one word every 8 clk_tx cycles. The
reader fetches the word at the write pointer minus the programmed bulk delay
and unpacks one symbol per cycle onto the partition's ``txw_sym``. Writes and
reads use fixed slots of an 8-cycle frame (write in slot 0, read in slot 4), so
a single-port SRAM never sees both in one cycle. The bulk delay has a legal
range, derived in :doc:`interface` (Transmit history). At its lower end the
word read has just been written, and at its upper end it is close to being
overwritten. ``txw_valid`` stays low after a clk_tx reset, a bulk-delay change,
a channel enable or a gap in the transmit symbols until the history holds the
whole window again.

The window crosses into clk_rx through ``tx_window_fifo`` in each partition, a
16-entry FIFO with Gray pointers. Its reader starts at a fill of 4 and then
reads every cycle without looking at the empty flag, so the window's latency is
fixed at start-up and the synchronizers' uncertainty shows only in the fill. A
reader that read whenever the FIFO was not empty would let the window slip a
symbol when the two clocks' edges are close. The canceller output and its
updates stay at zero until the FIFO has started. Note that clk_tx and clk_rxN
are locked to one reference, so the fill only wanders by the synchronizers'
uncertainty. Overflow or underflow, as from a stopped clock, is flagged and the
FIFO restarts. The fill budget is in :doc:`interface` (Transmit window FIFO).

Registers
---------

The AXI4-Lite slave (32-bit data) runs on clk_cfg. Partition registers are
reached through one ``reg_bridge`` per channel, a four-phase request and
acknowledge handshake that the partition synchronizes into clk_rx.
``reg_ready`` tells the top that the partition's clk_rx domain is out of
reset. An access to a partition in reset, or one that is not acknowledged in
time, ends with SLVERR and never hangs the bus. ``cfg_phase`` is a clk_tx
output that marks the clk_cfg edge for an AXI master on clk_tx. The register
map, the handshake rules and the response codes are in :doc:`interface`.

Floorplan
---------

The outlines below are the first estimates, at 0.13 um2 per cell. The flow
derives both from the netlists by the same rules (:doc:`flow`, Outline). At
``TAPS`` = 3 the partition came out about 12% larger each way than the
estimate, and the top, built around the partition's own views, had a die of
406.08 x 339.12 um at 62.0% (run ``eq_top-common-flow``). At RTL freeze the
outlines joined the limits at 193.968 x 92.880 um and 406.08 x 339.12 um.

The RTL changes after the freeze (the canceller's rounding and the sample grid
search) added about 4% of cells to the partition, which then started at 69.2%
of that outline. For release 1.1 both outlines were derived again from the
netlists of release 1.0, and these are the outlines that the sign-off goals now
hold.

=========================  ===========================================  ==================
Item                       Partition                                    Top
=========================  ===========================================  ==================
Cell area counted          12,034.4 um2 of scan netlist                 87,740.7 um2 of
                                                                        partitions, SRAMs
                                                                        and scan netlist
Core at the target         12,034.4 / 0.66 = 18,234 um2                 87,740.7 / 0.62 =
                                                                        141,517 um2
Aspect ratio (height /     0.477                                        0.833
width)
Core after rounding        196.128 x 92.880 um (454 sites by 43 x       412.128 x 343.440
                           2.16 um), 66.1%                              um, 62.0%
Die, 1.08 um margins       198.288 x 95.040 um (18,845 um2)             414.288 x 345.600
                                                                        um (143,178 um2)
Limit on the die area      19,000 um2                                   145,000 um2
=========================  ===========================================  ==================

The height is rounded to a whole multiple of eight rows and the width to a
whole multiple of eight sites, so that both are whole numbers of M4 and M5
tracks. The partition keeps its pin plan, its six M6 bands at a third of the
tracks (5.184 um every 15.480 um now), its grid and its clock roots, which the
floorplan scripts place from the outline. The top keeps the 2 x 2 partitions
around the spine with a central channel of 11.976 um and a spine of 142.464 um.

Size
~~~~

The requirements plan about 300,000 placed cells for the die. At ``TAPS`` = 3
the die places 385,781 in the release run of release 1.2: four partitions of
91,772 cells each and 18,693 of the top's own, hold and repair buffers
included (runs ``eq_channel-signoff-15`` and ``eq_top-signoff-14``; README, the
die's placed cells). The partition's share is larger than the plan's 70,000
for the reasons given under Channel data path above, and sign-off fits each
level on its own.

Partition
~~~~~~~~~

At 66% starting utilization (scan netlist cell area over the core), 70,000
cells need 70,000 x 0.13 / 0.66 = 13,800 um2. We make the partition wide and
short, about 172 x 82 um (14,100 um2), so that the ADC buses spread along the
south edge, the soft outputs along the north edge, and the data path is only
about 80 um long.

``chan_input`` and ``echo_canceller`` lie along the south edge with the FIFO at
the inner edge. ``butterfly_fir`` runs across the middle with each tap's
register and updater beside its multipliers, and ``error_unit`` sits near the
north edge beside the output register. The error and the centre taps go to
every updater through one registered broadcast stage per region.

Pins follow the data. clk_rx, ``rst_rx_n`` and the ADC buses are on the south
edge and the soft outputs on the north edge. clk_tx, ``rst_tx_n``, the window
bus, the register handshake and scan are on the inner edge (east in the
master), centred on mid-height.

Top
~~~

The four partitions sit in the corners around a horizontal spine. ``u_chan0``
(south-west) and ``u_chan2`` (north-west) are placed R0, and ``u_chan1``
(south-east) and ``u_chan3`` (north-east) MY. Every inner edge therefore faces
the central vertical channel, which is at most 12 um wide, and every ADC edge
faces south because no copy is flipped north to south.

At 62% utilization (partitions, SRAMs and top cells over the core) the area
adds up as follows.

================================  ===========================  ===========
Item                              Arithmetic                   Area (um2)
================================  ===========================  ===========
Partitions                        4 x 172 x 82                 56,416
SRAMs (``fakeram_256x64``)        16 x 16.72 x 42.0            11,236
Top cells (12,000, estimate)      12,000 x 0.13                1,560
Sum                                                            69,212
Core at 62%                       69,212 / 0.62                111,632
================================  ===========================  ===========

At 1.2:1 this gives about 366 x 305 um. Across, two partitions and the central
channel take 2 x 172 + 12 = 356 um. Up the die, two partitions and a spine of
about 135 um take 2 x 82 + 135 = 299 um, and the port-register strips along
the south and north edges take the rest. With the requirements' 18,000 top
cells the outline grows to about 368 x 307 um.

The SRAMs lie in the spine in two rows of eight, the north row for channels 2
and 3 and the south row for channels 0 and 1. Their pins are all on one edge on
M4, so each channel's four form two mirrored pairs, and the two SRAMs of a pair
face each other across a 10-um pin channel with room for hold buffers. A pair
is 2 x 16.72 + 10 = 43.4 um wide and a channel's group 87 um, placed next to
the central channel. The AXI4-Lite slave, the registers, the divider and the
clk_tx root are at the east end of the spine, and the transmit symbols are
pipelined west along it.

The top registers each channel's ADC inputs in a row strip along the south edge
and its soft outputs in a strip along the north edge, on clk_rxN. Port budgets
count from the mean clock arrival at registers, and sign-off does not see the
registers inside a hardened partition. Without these strips the partition's
whole clock insertion would fall into the 270 ps output budget. The
partition's own port budgets are derived from the paths between these
registers and its own, in :doc:`flow`.

The top's pins follow the same plan. The ADC buses, clk_rxN and
``rst_rxN_n`` are on the south edge and the soft outputs on the north edge. The
transmit symbols, clk_tx, the two other resets, AXI4-Lite and ``cfg_phase`` are
on the east edge, and scan is on the west edge.

Routing layers
~~~~~~~~~~~~~~

Partitions route M1 to M6 and the top routes to M7. M8 and M9 carry only the
power mesh. The north channels' ADC buses and clk_rx cross the south
partitions, and the south channels' soft outputs cross the north partitions.
They run north on M7 with jogs on M6. A third of the M6 tracks over each
partition is therefore kept free in horizontal bands, blocked in the
partition's routing and open in its abstract. The partition's M6 straps and
the M6 segments of its clock trunk stay out of those bands.

For an 82-um partition, M6 at a 64 nm pitch has about 1,280 tracks, so the
bands hold about 425. The buses that cross one partition are about 50 signals
(a channel's 48 ADC bits, its clk_rx and its reset) or 25 (a channel's soft
outputs and valid), so the bands leave a wide margin for the jogs.

Power
~~~~~

The partition's grid has M1 and M2 rails with M5 and M6 straps, and its supply
pins are on M6. The top's mesh on M8 and M9 reaches the partitions' M6 pins and
the SRAMs' M4 pins through M7 and M5.

Static IR drop is at most 3% per rail in total. It is shared as 1% in the
partition and 2% in the top, because the top's drop runs from the bumps over
M9 and M8 to every partition, while the partition feeds its cells from its own
M6 straps over at most 82 um. A partition is estimated near 50 mW from Liberty
figures, and each history SRAM is taken at 1.5 mW (24 mW for all 16). The bump
pitch and the M8 and M9 straps are sized from an early IR run of the top with
sources at the bump positions.

Scan
----

Every flop is a scan flop except the reset synchronizers and the first stages
of synchronizers. The partition has 8 chains and the top 4 of its own, and the
top brings all 36 to its ports. In shift mode ``scan_mode`` selects scan_clk at
every clock root and ``scan_en`` opens every clock gate through its test
enable. A chain that passes from one clock tree to another gets a lockup latch,
and no chain ends on a synchronizer's first stage. ASAP7's scan flop has only
an inverted output, so chains may invert. Chains are stitched by location after
global placement.

Timing targets
--------------

=====================================  ===========================================
Target                                 Value
=====================================  ===========================================
Setup corner                           SS, 0.63 V, 100 C
Hold corners                           SS and FF
On-chip variation                      5% on cells and nets (10% on the
                                       typical-only SRAM view)
Setup uncertainty                      20 ps, 40 ps on clk_cfg
Hold uncertainty                       8 ps
Input delay, ADC buses                 330 ps
Input delay, transmit symbols          300 ps
Output delay, soft symbols             270 ps
Output delay, ``cfg_phase``            270 ps
AXI4-Lite                              600 ps in, 530 ps out
Scan ports, shift mode                 1.5 ns
SLVT cells                             at most 35% of cells
First placed WNS at SS                 at least -33 ps (5% of the period)
=====================================  ===========================================

Port delays are against the mean clock arrival at the port registers. Figures
on paths through an SRAM rest on a typical-only model and are estimates. There
are no multicycle paths. The crossings are the FIFO pointers and words, the
register handshake, ``reg_ready`` and the resets. Each is bounded by a maximum
delay with its hold check cut, and each has a written reason in the
constraints.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Plan
   * - The tap-update gate enable, launched from leaf flops, must reach a gate
       high on the trunk within one cycle (437 ps of data time in the example
       above).
     - Decode the enable a cycle early into a flop beside the gate. If that is
       not enough, clock that flop from the trunk ahead of the gate.
   * - The error and the centre taps go to every coefficient updater in both
       tap sets.
     - One registered broadcast stage per region, within the 18-cycle bound,
       with the updaters beside their taps.
   * - The 380 ps partition insertion is likely missed with RVT clock cells,
       because the scan mux and the gate already take a large part of it.
     - The whole clock path uses LVT cells.
   * - The crossing buses compete with each partition's trunk for M6.
     - The partition keeps its trunk and straps out of the reserved bands, and
       the top uses M7 for the long runs.
   * - The top cannot buffer a crossing net over a partition, so each crossing
       has 82 um of unbuffered M7.
     - Strong drivers at the strip edges and repeaters in the spine. The
       crossing paths are read in the top's first placement.
   * - SRAM pins are all on one edge on M4, with hold to meet at every corner.
     - Pins face a shared pin channel with room for hold buffers, and the SRAM
       clock pins hang on the register tree.
   * - High power density at 1.5 GHz.
     - A dense M8 and M9 mesh fed from the real bump positions, and a share of
       the drop limit for each level.

Verification and sign-off are described in :doc:`verification` and the flow in
:doc:`flow`. The findings of the review of the plan and their fixes are in
:doc:`design_review`.

RTL freeze
----------

The RTL was frozen at commit df0fcfd, which pipelined the partition's
multipliers and error arithmetic for the 667 ps clock. Both levels were then
taken to GDS and through the whole sign-off without a change to it. From the
freeze on, a change to ``rtl/`` needs a reason from a report, a review or a
failing test, named in its commit, and the outlines above are limits.

Two such changes have been made. The first rounds the canceller step to
nearest with ties to even and the echo estimate to nearest, in
``echo_canceller``, ``error_mapping`` and ``tap_update``. Its reasons are the
model's implementation loss of 2.82 dB against floating point at ``TAPS`` = 3
and the residual echo of the ADC phase study (:doc:`model`, Implementation
loss). The second is the sample grid search. Its reasons are two failing
bench runs, ``+test=same_symbol`` with ``+case=phase_c1`` (377 symbol errors
in 3,000 against 1e-3, and 186 with the rounding) and with
``+case=phase_cm1`` (15 errors), and the ADC phase study at ``TAPS`` = 3,
which had phases over 1% symbol errors and one with misaligned outputs. Every
ADC phase is an operating point, so these are misses of the design. The
search adds ``grid_search`` and touches ``adapt_control``, ``butterfly_fir``,
``error_mapping``, ``tap_update`` and ``eq_channel``. A review of the search
then found faults F1 to F3 of :doc:`design_review`, whose fix changes the
order of the trials and the counts in ``grid_search`` and ``adapt_control``.
Placed at ``TAPS`` = 3 with that fix, the partition has 86,628 cells and a
setup WNS of 8.8 ps (``make LEVEL=eq_channel report``, after detailed
placement). The rotation sweep's one remaining miss (F8) then changed what a
switch writes into the butterfly taps in ``tap_update``, so that row 1 goes
on from its own taps. That change has not been placed yet. The layout and
sign-off figures above are those of the frozen RTL. Of the closure runs of
both levels (run record "Closure of both levels"), the last two were built
with the rounding. Neither level has been routed with the grid search yet.

