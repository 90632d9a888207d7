eq_channel clock tree and first route
=====================================

These runs took the placed channel partition (82,724 cells, setup +8.6 ps at
SS) through the clock tree, routing and the GDS merge, in
``build/eq_channel_route`` with ``make gds clock-report route-equiv
route-signoff`` and 8 threads. From the tree on, setup is judged at SS and hold
at FF, both loaded in each session.

Clock tree
----------

The first tree was built from the clock sources with LVT buffers, a skew bound
of 40 ps and leaf clusters of 24. It met insertion and skew, but two regional
gates came out late. The tree builder had put a root buffer and a buffer for
each mux input on the clk_rx port net, ahead of the clock mux, which sits right
beside the pin:

::

   5.38    5.38 ^ clk_rx (in)
  20.17   25.54 ^ clkbuf_0_clk_rx/Y (BUFx12f_ASAP7_75t_L)
  15.91   41.45 ^ clkbuf_leaf_1_clk_rx/Y (BUFx6f_ASAP7_75t_L)
  68.13  109.59 ^ _2021_/Y (OA222x2_ASAP7_75t_L)

We then tried our own trunk: the tree builder was given only the mux outputs
and the three gate outputs as nets to build on. Each tree was well balanced on
its own (skew 1 to 12 ps), but the trees were not balanced against each other.
The ungated registers sat about 140 ps after the mux and the gated ones about
400 ps, and the timer put the clk_rx registers 255 ps apart. That run was
stopped before repair.

The fix was to set the two clock port nets dont_touch and build from the
sources again. The port nets then get no buffers, everything moves about 36 ps
earlier, and the gates keep their balance against the ungated registers.

=========================  ===========  ===========  =========  ==============
Tree (SS, estimated)       clk_rx max   clk_rx skew  Latest     Registers
                           insertion    (mean)       gate pin   apart (timer)
=========================  ===========  ===========  =========  ==============
from sources               356.9 ps     13.7 ps      158.2 ps   68 ps
gate and mux outputs       about 400    not taken    not taken  255 ps
from sources, port nets    322.1 ps     14.1 ps      123.3 ps   63 ps
dont_touch
=========================  ===========  ===========  =========  ==============

The timer's spread holds the 5% early and late derates (about 30 ps at this
latency), which the clock report leaves out of skew. The tap-update enable,
the risk that the specification names, has 219 ps of setup slack at SS after
the tree, so its flop stays on the leaf tree.

Repair after the tree, with the SDC read again, took setup from -36.5 ps to
+3.5 ps and hold from -66.9 ps to +10.8 ps on estimated wires. It added 2,474
hold buffers.

Routing
-------

Global routing first overflowed on about 700 gcell edges and cleared them in
three extra rounds, ending at 30% of the capacity of M2 to M6 and no overflow.
Repair on the global routes added about 950 hold buffers. Detailed routing
closed in 11 to 16 s with no violation, the antenna check found nothing (the
kit has no antenna rules), and the router's checker found nothing after the
fillers either.

Shift mode
----------

The first routed layout (route-1) passed every functional check of sign-off's
slack group but failed in shift mode, which the flow had never timed:

::

  fail removal/shift/SS: -0.10095 ns (at least 0), rst_rx_n to u_rx_reset_sync.second_stage_n$_DFF_PN0_/RESETN
  fail hold/shift/SS: -0.13845 ns (at least 0), u_tx_window_fifo.write_gray[4]$_DFFE_PP_/QN to
       u_tx_window_fifo.g_pointer_sync[4].u_write_sync.first_stage$_DFF_P_/D; 79 of 19278 endpoints miss

In shift mode scan_clk drives both trees, so the FIFO's crossings become hold
paths from the clk_tx tree into the clk_rx tree, which is later. We added a
stage after the tree that reads the shift constraints alone and repairs hold
(``4_2_shift``). In route-2 it added 1,312 buffers and cured the removal
misses, but the functional setup repair of the routing stage took the buffers
out again behind the FIFO's read mux, where hold is cut in the functional
constraints:

::

  fail hold/shift/SS: -0.12097 ns (at least 0), u_tx_window_fifo.entries[15][8]$_DFFE_PP_/QN to
       u_tx_window_fifo.window_valid$_SDFF_PP0_/D; 9 of 19278 endpoints miss

In route-3 the shift stage sets its buffers dont_touch. The flow then reads
shift hold as met, but the buffers behind the read mux sit on the functional
path from ``read_pointer`` through the mux to ``window_sym``, a full-cycle path,
and the flow reads -5.6 ps of setup there at SS (8 hold buffers of about 40 ps
each on one path). Sign-off's slack group passed route-3 with +1.5 ps of setup
on that path, but its electrical group failed:

::

  fail slew/func/SS: 10 pins over; worst rebuffer171/A 0.3403 ns (at most 0.32)
  fail port_buffers: 45 ports meet logic with no buffer or pad between: adc_x_i[10], ...

Two ways to level the trees in shift mode were tried and dropped. A chain of
seven LVT buffers after the clk_tx mux (route-4) brought the functional trees
level, but in shift mode the clk_rx side is still later: scan_clk reaches the
clk_rx mux over about 100 um of wire, and that mux input takes 154 ps at SS.
A chain of 14 buffers on the clk_tx mux's scan_clk inputs (route-5) levelled
the shift trees exactly (435.8 ps against 435.6 at the Gray pointer), but its
shift repair then buffered ``scan_in[0]`` into the clk_tx chain, which the
functional constraints time from clk_rx, and setup fell to -169.8 ps with
-11,971 ps TNS. Route-3's settings were restored, and a rerun (route-6) gave
route-3's figures exactly.

Placement adds no port buffers. Route-7 added them at the start of the tree
stage (87 inputs, 51 outputs) and kept 10% of each slew limit in hand in
design repair. Sign-off's slack group passed it with +5.6 ps of setup and
+11.6 ps of hold, but electrical still failed:

::

  fail slew/func/SS: 26 pins over; worst rebuffer171/A 0.3332 ns (at most 0.32)
  fail port_buffers: 3 ports meet logic with no buffer or pad between: clk_rx, clk_tx, scan_clk

The slews are all in the scan enable's inverter tree (an ``INVx1`` driving nine
inverters, for example). Both modes hold scan_en by case analysis, so design
repair never looked at these nets, and the flow's estimate gave them no wire.
Route-8 repairs design rules with that case analysis taken off, and gives each
clock port one ``BUFx12f`` with dont_touch nets on both sides, which puts the
gates about 20 ps later (124 ps at SS).

=========================  ========  ========  ========  =========  ========  ========
Figure                     route-1   route-2   route-3   route-5    route-7   route-8
=========================  ========  ========  ========  =========  ========  ========
setup WNS at SS (flow)     +5.6 ps   +5.7 ps   -5.6 ps   -169.8 ps  -7.1 ps   +3.8 ps
setup TNS at SS (flow)     0         0         -9.1 ps   -11,971    -12.8 ps  0
hold WNS at FF (flow)      +12.2 ps  +12.5 ps  +14.2 ps  +11.4 ps   +12.9 ps  +10.5 ps
sign-off setup, worst      +15.0 ps  +16.4 ps  +1.5 ps              +5.6 ps   +10.6 ps
sign-off hold, worst       -138.5 ps -121.0 ps +3.3 ps              +11.6 ps  +7.1 ps
router violations          0         0         0         0          0         0
cells (no taps, fillers)   86,794    88,106    88,166               87,626    87,818
hold buffers               3,427     4,652     4,697                4,219     4,203
=========================  ========  ========  ========  =========  ========  ========

The flow's extracted setup is 7 to 13 ps worse than sign-off's on these
layouts, so a small miss in the flow's report is not yet a miss.

Most hold buffers sit on scan paths, where a flop's ``QN`` feeds its
neighbour's ``SI`` directly: 3,688 of the 4,203 in route-8 lead into ``SI``
pins.

Stage times on 8 threads were 0.8 to 1.3 minutes for the tree with its repair,
0.1 to 0.2 for the shift repair, 0.8 to 1.3 for routing and 0.4 for the GDS
merge.

Results
-------

Route-8 is the result of this pass. Sign-off's groups were run on its DEF
with ``make route-signoff`` (``-D layout=build/eq_channel_route/5_route``), each
in a folder of its own.

=================================  ===============  ===================
Figure                             Flow             Sign-off
=================================  ===============  ===================
setup WNS at SS                    +3.8 ps          +10.6 ps
setup TNS at SS                    0                0
hold WNS at FF                     +10.5 ps         +7.1 ps (shift mode)
global-route overflow              0
router violations                  0
antenna violations                 0
routed netlist against the RTL     equivalent
slack group                                         pass, 39 of 39
electrical group                                    pass, 13 of 13
clocks group                                        13 of 14, see below
routing group                                       6 of 7, see below
=================================  ===============  ===================

The worst setup path in sign-off is the FIFO read path, ``read_pointer[1]``
to ``window_sym[7]``, which carries the shift-mode hold buffers. The worst hold
is an ADC input into ``chan_input`` in shift mode, at FF.

The clocks group passed every clock item: clock-pin slew 26.4 ps at TT
(limit 60), and the port registers of clk_rx within 8.4 ps of their mean at SS
(limit 33 ps). Its one failure is the pending row ``eq_channel:clocks``, which
covers the placed build of CI and has nothing to cover on a routed one. The
routing group found no rule violation, short or open in 98,113 signal nets,
and nothing above M6. It too fails only on its pending row
(``eq_channel:routing``). The sign-off groups took 5 to 20 minutes each, 37 in
all.

The clock report of route-8, on its SPEF:

=================================  ========  ========  ========
Figure                             SS        FF        Target
=================================  ========  ========  ========
clk_rx insertion, min to max       248-318   145-186   380 ps
clk_rx skew                        18.4 ps   12.7 ps   60 ps
clk_tx insertion, min to max       145-180   89-109    650 ps
butterfly gate clock pin           123.8 ps  73.3 ps   150 ps
canceller gate clock pin           123.8 ps  73.3 ps   150 ps
tap-update gate clock pin          124.0 ps  73.5 ps   150 ps
gated registers                    95.1%     95.1%     45%
worst enable setup slack           116.8 ps  362.2 ps  0
worst enable hold slack            239.8 ps  131.0 ps  0
=================================  ========  ========  ========

The report was seen to fail on the placed layout, which has no tree
(``make clock-report CLOCK_STAGE=3_3_dpl``: 16 targets missed, exit 1), and on a
missing corner report.

Not checked
-----------

The whole sign-off was not run, so drc on the GDS, LVS, antenna, power, IR
drop and the other groups are open. The abstract and timing views are still
written from the placed database, and the top has not yet seen the routed
partition's clock latencies.
