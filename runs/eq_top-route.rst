eq_top routes
=============

These runs took the top from its clock trees (``runs/eq_top-clock-tree.rst``)
through shift hold repair, routing and the GDS, on the partition's routed
views. Setup is at SS and hold at FF in the functional mode, from the routed
layout's extracted parasitics; from route-5 on, the shift mode is timed on the
same parasitics (``make LEVEL=eq_top routed``).

==========  ====================================  =========  ==========  ===============
Run         Change                                Setup      Hold (FF)   Shift hold
                                                  (func)                 (SS, FF)
==========  ====================================  =========  ==========  ===============
route-1     first route                           -666.6     +10.2       not timed
route-2     channel gates beside the clk_tx       -311.1     +12.0       not timed
            root, scan_clk tree into the muxes
route-3     clk_cfg mux's scan_clk trimmed,       +2.4       +10.2       not timed
            partition scan_clk branches
route-4     scan_clk distribution dont_touch      0.0        +10.4       -34.9, -22.4
route-5     strips 40 ps ahead in shift mode      +9.2       +10.1       +9.5, -8.2
route-6     strips 32 ps ahead                    +5.5       +10.2       -23.5, -11.8
route-7     partition grid-3, strips at the       -86.2      +10.3       -14.6, +2.6
            mean, 40 ps more port hold margin
route-8     strips at the mean                    -7.7       +10.2       -35.4, -5.5
route-9     strips 32 ps ahead                    -36.7      +10.2       -10.0, +0.6
route-10    channel gates dont_touch              +3.2       +10.5       -51.5, -39.4
route-11    synthesis on the partition's new      -24.5      +10.8       -51.6, -39.0
            views (grid-3)
route-12    clk_tx port branch, partition         +11.9      +10.8       -49.6, -31.1
            scan_clk branches from the root
==========  ====================================  =========  ==========  ===============

Functional setup
----------------

Route-1 missed setup by a whole period, on the soft outputs and on paths from
the clk_cfg registers into the histories. Both carried chains of hold buffers
from the shift hold repair, up to 25 on a soft output::

     1    0.6   15.1   38.9  474.9 v hold10766/Y (BUFx4_ASAP7_75t_R)
     ...
     1   10.4   41.6   56.3 1330.5 v hold11526/Y (BUFx4_ASAP7_75t_R)
                41.8    1.5 1332.0 v soft0_y_i[4] (out)
                           -602.3   slack (VIOLATED)

In shift mode scan_clk reached the six clock muxes through the repairs'
buffers, and the clk_tx registers came about 700 ps after the strip
registers. The scan_clk tree and the trims of ``flow/eq_top/shift_clock.tcl``
(route-2 and route-3) bring every group of top registers to the same arrival
in shift mode, and route-4 keeps the later repairs off the distribution.

Shift hold on the port paths
----------------------------

The ADC inputs and the soft outputs count from the mean arrival of every top
register in shift mode, and their strip registers take scan_clk through the
clk_rx muxes. After routing, a strip's shift arrival lay up to about 50 ps
from the estimate that set its mux's trim, either way, and the hold buffers
that the shift repair adds on these paths are the same paths' functional
setup. Three attempts each moved the miss to the other side:

* Strips at the others' mean (route-8): the ADC inputs of channels 1 and 2
  missed shift hold by 35.4 ps.
* Strips 32 ps ahead (route-9): the soft outputs' hold buffers cost them
  36.7 ps of functional setup.
* 40 ps more hold margin on the port paths in the shift repair (route-7): the
  ADC inputs got seven hold buffers each and missed functional setup by
  86.2 ps.

Route-10 kept the strips at the mean and met functional setup, and its ADC
inputs of channel 3 missed shift hold by 51.5 ps at SS and 39.4 ps at FF.
Synthesis had not been run again when the partition's views changed with its
new grid, because the views were no input of that stage; with them as inputs,
route-11 is the same flow on a freshly synthesized top, and its ADC inputs of
channels 0 and 2 miss functional setup by 24.5 ps and shift hold by 51.6 ps at
SS and 39.0 ps at FF. While scan_en is high no D pin captures, so these are D-pin checks that
the shift itself does not need, but sign-off times them and they stand in
``signoff/pending`` (``eq_top.route_hold``).

Channel gates and router markers
--------------------------------

Until route-9 the channel gates' clock pins came 191 to 207 ps after the
clk_tx pin at SS, against 150 ps, and repair had made them SLVT ``ICGx8DC``
cells. Held at the wrapper's LVT ``ICGx2`` (route-10), they come 47 to 60 ps
after it, and the tree builder puts no levels ahead of them. Every route to
route-9 that was checked left three router markers on one net into
``u_chan2``'s pin ``soft_y_i[2]``, an M5 short and two end-of-line keep-outs
against the partition's obstruction over the pin; route-10 has none.

Whole sign-off of route-11
--------------------------

The first whole ``signoff run signoff/eq_top.toml`` ran on route-11 and found
what the flow's checks had not:

* ``clocks``: the 37 clk_tx port registers (transmit symbols and cfg_phase),
  ungated at the root, came 61 ps ahead of the mean clk_tx arrival that the
  gated history registers set, against 33 ps. Their input paths had carried
  hold buffers for it.
* ``electrical``: 373 ps of slew, against 320 ps, at the first delay buffer of
  each partition's scan_clk branch, which sat beside the partition pin at the
  end of a 300 um wire from the scan_clk port buffer.
* ``routing``: 564 end-of-line keep-out markers on M4 and M5 between the top's
  wires and the partitions' obstructions at their pins, which the router's own
  check at the end of routing did not report.
* ``ir``: 5.5% on VDD and 7.0% on VSS, fed at the bump positions, against the
  top's 2% share, worst at ``u_chan1``.
* ``drc``: 596 markers of the M6 maximum width (640 nm) in the spine, in 279
  of the die's 1,394 windows, where the stacked vias from the SRAM grid's M5
  straps to the M8 mesh land on M6 as wide as the strap above.

LVS, grid, crossings, structure, equivalence, gate-level simulation, power
(372 mW on the workload at TT, the partitions included) and the design checks
passed. The run took 105 minutes, most of it in the DRC deck, and ended
``SIGNOFF FAIL`` with ``levels`` open on the partition's own ``OPEN``.

Route-12
--------

The clk_tx port registers now leave the root net before the tree, get a
branch of their own and are delayed to the mean of the other clk_tx registers,
and each partition's scan_clk branch starts beside the scan_clk port buffer,
so that its branch buffer drives the long wire. Sign-off's slack, electrical
and clocks groups on route-12 (``--only``) pass the port skew and the slew,
meet functional setup at every corner, and keep the shift hold misses on the
ADC inputs of channel 3 (-61.6 ps at SS); two AXI4-Lite inputs
(``s_axi_awvalid``, ``s_axi_wvalid``) reach logic without a port buffer, which
repair took out.

==========================================  ============================
Figure (route-12, the layout that landed)   Result
==========================================  ============================
Setup at SS, hold at SS and FF (func)       +11.9, +25.7, +10.8 ps
Hold at SS and FF (shift)                   -49.6, -31.1 ps
Router markers, wiring faults, overflow     0, 0, 0
Top's own cells (without fillers, taps)     19,176, SLVT 6.9%
Die SLVT share (top and four partitions)    31.2%
Scan shift simulation, four top chains      pass (567 cycles)
Routed netlist against the RTL              equivalent
Clock report                                every target met but the
                                            clk_tx skew across both
                                            levels, 138.7 ps against 120
==========================================  ============================

The flat timing of the whole die (``make LEVEL=eq_top flat-timing``) on
route-12 meets functional hold and misses functional setup by 0.4 ps on one
path inside a partition's error unit. In shift mode it misses hold by up to
83.3 ps at SS, on the ADC inputs above and on the partitions' scan and reset
inputs, whose shift clock the top's views do not show.
