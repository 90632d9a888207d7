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
