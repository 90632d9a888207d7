eq_top first placements
=======================

These runs placed the top's own cells around a stand-in for ``eq_channel``,
because the partition had not been placed yet. The stand-in is a LEF abstract
of the planned outline (172.824 x 82.080 um, pins on the planned edges, M6
supply straps outside six open M6 bands) with a Liberty model of made-up
figures: 330 ps of clk_rx insertion at SS, inputs needing 55 ps after the
internal register's clock and outputs 70 ps after it. Every figure that
crosses a partition pin is therefore an estimate. The fakeram view is typical
only, as always. Synthesis was the real top RTL with the partition's Liberty
cell standing for its RTL: 6,474 cells of its own besides the 20 macros,
covering 1,120 um2 once the flops are counted as scan flops.

The floorplan of the last runs came out at 368.06 x 306.72 um (core 365.90 x
304.56 um at 62.0%), with an 11.74 um central channel and a 129.5 um spine.

Ideal clocks and the partition's insertion
------------------------------------------

The first placement missed by 466 ps, on the soft outputs of the two south
partitions::

  Endpoint                                    Required  Actual
  soft_y_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  608.74 1075.17 -466.43 (VIOLATED)
  soft_y_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  608.70 1063.61 -454.91 (VIOLATED)

The partition's Liberty arcs start at its clk_rx pin and include its whole
insertion delay, while the top's clocks are ideal before the tree. The path
from a partition output to a north-strip register then carries about 400 ps
that the tree will later give back, when it balances the strip registers
against the partition's registers. The functional constraints now take each
partition's clk_rx pin 380 ps early (the partition's insertion budget) until
the tree is built. Sign-off reads them with the tree built and never sees it.

Clock mux consensus term
------------------------

With every input given a delay, scan_clk became data at each clock mux and
the timer made a clock-gating check of it against clk_tx (-374 ps). The
``clock_mux`` wrapper synthesizes to an ``OA222`` in the hazard-free form of a
mux, whose third term keeps the unselected clock as an input even under case
analysis on ``scan_mode``. The functional mode now holds ``scan_clk`` at 0, and
the shift mode holds the functional clock ports at 0 and takes the clk_cfg mux
out of clock-gating inference (its divided clock still toggles while the
divider flop shifts).

The transmit-symbol port registers then sat far from their east-edge pins. In
that run the synchronous clk_tx reset reached ``txs_valid[1]`` through 600 ps of
buffers (-49.4 ps), and a later one had ``txs0_valid`` reach its register 300 ps
after the pin (-4.1 ps against its 300 ps budget). Those registers are now kept
at the east end of the spine.

Results
-------

Timing is at SS with scan flops, 5% derates and 20 ps setup uncertainty, on
placement-estimated wires, in the functional mode.

====================  ==================================================  ========  =========  ===========
Run                   Change                                              WNS (ps)  TNS (ps)   Slew misses
====================  ==================================================  ========  =========  ===========
``eq_top-standin-1``  first placement                                     -466.4    -2,124.6
``eq_top-standin-2``  partition clk_rx pins taken 380 ps early            -374.2    -1,232.3
``eq_top-standin-3``  scan_clk held at 0 in the functional mode           -49.4     -98.6      7
``eq_top-standin-4``  transmit port registers kept at the east edge       +47.2     0          7
``eq_top-standin-5``  same, with a repair round after detailed placement  +112.5    0          0
====================  ==================================================  ========  =========  ===========

``eq_top-standin-4`` is the flow as configured. Its worst path::

  soft_y_i[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   17.8 fF  144.4 ps  144.4
  _1266_/Y (INVx3_ASAP7_75t_R)                   26.1 fF  134.8 ps  279.2
  soft2_y_i[1] (out)                                        50.3 ps  329.5
  data required time 376.7, slack 47.2 (MET)

The soft register of channel 2 sits about 100 um from its pin along the strip,
and that wire takes about 150 ps of the path. The seven slew misses are on the scan outputs of
``u_chan2`` and ``u_chan3``, whose route to the west-edge scan pins crosses the
partition with 177 um between two buffers (a ``BUFx2`` driving 31 fF).
``eq_top-standin-5`` adds ``repair_design``, ``repair_timing`` and a second
detailed placement after the first one, and clears them. Its worst path is a
transmit-symbol port register into the history (``txs_sym[6]$_DFF_P_`` to
``history_sym[6]``, +112.5 ps). Cell area is 1,514 um2 (1,585 um2 with the extra
round), which with the partitions and SRAMs fills 62.3% of the core.

Port-register paths (P7, P8)
----------------------------

``flow/eq_top/port_paths.tcl`` reported these on ``eq_top-standin-4``, one
corner a session. Hold is with ideal clocks, so it is shown only to be read
again after the clock tree.

===================================  ==========  ==========  ==========  ==========
Path                                 Setup SS    Hold SS     Setup FF    Hold FF
===================================  ==========  ==========  ==========  ==========
soft register to ``soft0_x_i[0]``    +100.1      +231.8      +226.9      +123.2
``u_chan0/soft_x_i[0]`` to register  +335.2      +202.8      +633.7      -51.6
``adc2_x_i[0]`` to register          +285.2      -6.1        +300.4      -9.2
register to ``u_chan2/adc_x_i[0]``   +197.0      +377.8      +230.6      +375.1
``u_clock_div2`` phase to            +199.7
``cfg_phase``
===================================  ==========  ==========  ==========  ==========

The soft output leaves 100 ps of its 270 ps budget, and ``cfg_phase`` 200 ps,
so neither the miss of design review case P7 nor that of P8 shows with the
strips and the tighter budget in place. The fast-corner hold miss from ``u_chan0`` is the
single 380 ps pin latency meeting the stand-in's faster insertion (190 ps at
FF), and the ADC input holds want the hold buffers that repair adds after the
tree.

On the partition's first abstract
---------------------------------

The partition's flow then wrote its first abstract and views, from a placed
partition at the sizing run's TAPS=3 (130.896 x 64.800 um) with no clock tree,
so the views hold no insertion delay and the functional constraints took none
off the clk_rx pins. The same floorplan scripts gave a core of 300.67 x 248.40
um, an 11.78 um central channel and a 107.8 um spine, with every partition pin
of both orientations on its track.

====================  ============================================  ========  ========  ===========
Run                   Change                                        WNS (ps)  TNS (ps)  Slew misses
====================  ============================================  ========  ========  ===========
``eq_top-part-1``     the flow as configured                        +21.1     0         0
``eq_top-part-2``     with a repair round after detailed placement  +66.2     0         0
====================  ============================================  ========  ========  ===========

The worst path of ``eq_top-part-1`` is ``scan_in[0]`` into ``u_chan0``
(+21.1 ps), which the partition's functional view times against clk_tx, and of
``eq_top-part-2`` a bridge's ``reg_addr[7]`` into ``u_chan1`` (+66.2 ps). On
``eq_top-part-1`` the port-register paths gave these slacks:

===================================  ==========  ==========  ==========  ==========
Path                                 Setup SS    Hold SS     Setup FF    Hold FF
===================================  ==========  ==========  ==========  ==========
soft register to ``soft0_x_i[0]``    +190.7      +154.8      +279.7      +76.1
``u_chan0/soft_x_i[0]`` to register  +254.5      +306.4      +438.4      +157.8
``adc2_x_i[0]`` to register          +286.3      -7.0        +300.9      -9.7
register to ``u_chan2/adc_x_i[0]``   +277.8      +277.2      +442.7      +154.1
``u_clock_div2`` phase to            +196.4
``cfg_phase``
===================================  ==========  ==========  ==========  ==========

Sign-off's early run on this DEF could not read the partition, because the
views have no typical corner (``eq_channel_typical.lib``). With a typical view
made from the fast one for the trial only, it passed every item but
``derate/func`` and ``derate/shift``, which call the partitions typical-only
and want 10% on them. The stand-in's views, which passed, differ in having
scalar tables and an ``operating_conditions`` group, and adding the group alone
did not change the verdict.

Not checked
-----------

Nothing here was routed, and no clock tree was built. The top's four scan
chains are not stitched, because they cross six clock trees and the stitcher
has no lockup latches yet. The shift mode misses hold by up to 219 ps from the
register bridges into the partitions' handshake pins, which the stand-in model
checks against clk_rx in every mode. Sign-off's early run passed on the DEF of
``eq_top-standin-4`` (lock, placement taps, constrained, exceptions, sdc).
