eq_channel on the outline of release 1.1
========================================

Release 1.0 started the partition at 69.2% of the outline fixed at RTL
freeze, because the RTL changes after the freeze had added about 4% of cells.
The outline was derived again from the scan netlist of release 1.0 (12,034.4
um2) at 66%: a core of 196.128 x 92.880 um, 66.1% at the floorplan, and a die
of 198.288 x 95.040 um (18,845 um2 against the limit of 19,000). Everything
else of the floorplan follows the outline, and the M6 bands came out at 5.184
um every 15.480 um. These runs were made in a working tree at 8 threads, each
from the floorplan on.

outline-1: the new outline alone
--------------------------------

The routed partition met functional setup with +5.4 ps at SS, but shift hold
missed at SS on the transmit-window inputs::

  func  setup +5.37 ps SS, hold +36.16 ps SS, +10.93 ps FF
  shift hold -6.28 ps SS, +5.87 ps FF
  txw_sym[5] -> u_tx_window_fifo.entries[8][5]   -6.3 ps (VIOLATED), slow

The same path reads +35.2 ps at SS on the shift stage's estimated wires. The
launch reference there is a clk_rx register at 377.8 ps, routed 326.0 ps, and
the capture clk_tx register at 449.6 ps, routed 434.1 ps. The estimate puts
the clock mux's output net about 30 ps slow (81.9 against 50.3 ps on
``_2618_``), so it reads the clk_rx tree about 50 ps late in shift mode and the
clk_tx tree 16 ps late, and the repair left these paths 41 ps short of what it
saw. Sign-off's timing group on this layout (``--only timing``, stopped during
its constraint audit) passed its slack items::

  PASS  slack        39 of 39 items passed, 582 s

The project's own route check reads the flow's routed reports, though, and
would fail on the -6.3 ps.

outline-2: shift repair margin 30 ps
------------------------------------

With ``SHIFT_HOLD_SLACK_MARGIN`` at 30 ps the shift stage inserted 9,971 hold
buffers (767 before), most of them on scan chains, and functional setup fell to
-29.1 ps at SS (TNS -376 ps). The margin went back to 10 ps.

outline-3: delay cells behind the transmit-window inputs
--------------------------------------------------------

``SHIFT_HOLD_PORTS`` now names ``txw_*``, and every register that these ports
reach with less than ``SHIFT_HOLD_PORT_MARGIN`` (50 ps) of estimated slack gets
an ``HB1xp67`` ahead of its D pin (143 registers). Their functional setup had
over 120 ps to spare. Shift hold then met at +3.9 ps at SS and +5.4 ps at FF,
now limited by the clk_rx to clk_tx pointer synchronizers
(``read_gray[0]`` to ``g_pointer_sync[0].u_read_sync.first_stage``), whose
first stages take a delay cell only below ``SYNC_HOLD_MARGIN`` (30 ps) and
carry the same error of the estimate.

outline-4: synchronizer margin 60 ps and a repair margin of 10 ps
-----------------------------------------------------------------

The partition's ``SYNC_HOLD_MARGIN`` is 60 ps. At the same time the setup
repair margin went back from 20 to 10 ps, since the 26 ps that the flat timing
had read on an error-unit path came from the layout timer's joint-input delay
and not from the layout (record flat-1).

=========================================  ==========  ==========  ==========  ==========
Routed figure (flow's reports)             outline-1   outline-2   outline-3   outline-4
=========================================  ==========  ==========  ==========  ==========
Functional setup, SS                       +5.4 ps     -29.1 ps    +7.1 ps     +12.0 ps
Functional hold, FF                        +10.9 ps    +17.9 ps    +12.9 ps    +6.3 ps
Shift hold, SS                             -6.3 ps     +3.0 ps     +3.9 ps     +30.6 ps
Shift hold, FF                             +5.9 ps     +7.5 ps     +5.4 ps     +13.1 ps
=========================================  ==========  ==========  ==========  ==========

Placed, outline-4 has 86,840 cells at 67.6% of the core with 24.0% SLVT cells
and setup +9.8 ps at SS. The router left 0 markers in every run. The worst
functional setup paths in all four runs are ADC inputs into their registers,
which carry hold buffers for the fast corner, where the ungated clk_rx branch
to those registers arrives later than the mean arrival that the input budget
counts from. The partition's sign-off on outline-4 is part of the release run
of release 1.1 (runs.csv).

outline-5: the regional gates above the tree's leaves
------------------------------------------------------

The first release run of release 1.1 (clean clone of c4a3658,
``eq_channel-signoff-11``) ended ``SIGNOFF PASS`` at the partition, but the
partition's clock report in the same ``make signoff`` missed three targets::

  slow: u_butterfly_gate.u_icg clock pin at 158.5 ps, over 150.0 ps
  slow: u_canceller_gate.u_icg clock pin at 152.4 ps, over 150.0 ps
  slow: u_update_gate.u_icg clock pin at 159.2 ps, over 150.0 ps

The clock path of ``u_butterfly_gate.u_icg`` at SS, read from the routed
layout (arrival at each input, with the input driver of the constraints) in
release 1.0 and in outline-4::

  release 1.0                                    outline-4
  clk_rx_buffer   BUFx12f  A     26.6 ps         clk_rx_buffer        BUFx12f  A     26.6 ps
  _2618_ (mux)    OA222x2  C2    47.3            _2618_ (mux)         OA222x2  C2    47.4
  clkbuf_0        BUFx12f  A    105.1 (y 47.5)   clkbuf_0             BUFx12f  A     90.4 (y 4.0)
  clkbuf_leaf_0   BUFx12f  A    127.1            clkbuf_2_0_0         BUFx8    A    113.8 (y 51.3)
  u_icg                    CLK  142.1            clkbuf_3_1__f        BUFx12f  A    140.3
                                                 clkbuf_leaf_2        BUFx6f   A    156.9
                                                 u_icg                         CLK  178.0

The tree under the clock mux serves the same 384 ungated registers and the
three gates in both layouts, but the builder made it 74 buffers deep in four
levels, where it had made 51 in two, and it hangs each gate on a leaf buffer
beside ungated registers, as deep as any register. The cells on the way were
already SLVT (closure-17). ``flow/eq_channel/cts_tree_built.tcl`` now moves
each gate from its leaf buffer onto the net that drives that buffer, one level
up, and removes a leaf buffer left without loads, before the SLVT swap and the
timing repair. The gated registers then come that buffer earlier than the
ungated ones, which the repair sees. Routed, at 8 threads (flow's reports and
``make LEVEL=eq_channel clock-report`` on the working tree)::

  gate                     clock     flops   min ps   max ps  enable setup ps  enable hold ps
  u_butterfly_gate.u_icg   clk_rx     3851    109.8    139.4            125.8           351.1
  u_canceller_gate.u_icg   clk_rx     3747    108.9    138.6            100.0           362.1
  u_update_gate.u_icg      clk_rx     2185    108.9    138.6            148.7           320.2
  PASS: every target met

=====================================  ==================  ==================
Routed figure (flow's reports, clock   outline-4           outline-5
report at SS)
=====================================  ==================  ==================
Regional gate clock pins, SS           152.4 to 159.2 ps   138.6 to 139.4 ps
clk_rx insertion, SS                   348.7 ps            343.6 ps
clk_rx skew in the partition, SS       14.2 ps             30.6 ps
Functional setup, SS                   +12.0 ps            +8.6 ps
Functional hold, FF                    +6.3 ps             +11.4 ps
=====================================  ==================  ==================

The skew of 30.6 ps (60 at most) is the ungated registers against the gated
ones.
