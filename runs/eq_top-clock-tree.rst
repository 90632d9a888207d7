eq_top clock trees
==================

These runs took the placed top (ideal clocks, +13.0 ps at SS in run
``eq_top-repair-round``) through its first clock trees, on the partition's
views from its routed layout. Each figure is at SS with estimated parasitics
unless it says otherwise.

First tree
----------

The tree builder was given every source at once, as at the partition. After
repair the top missed setup by 366 ps and hold by 217 ps, and the clock
figures were far off:

===================================  ===============  ==========================
Figure                               First tree       Target
===================================  ===============  ==========================
clk_tx port buffer and mux           146 and 148 ps   a few tens of ps
clk_cfg registers from clk_tx pin    about 1,086 ps   450 ps
clk_rx0 strip registers              603 to 702 ps    partition's registers
                                                      (about 490 ps), 30 ps spread
===================================  ===============  ==========================

Three causes were read from the paths and the placement:

* The clock port buffers were placed on the first row segment at the pin's
  height, which at the top is cut by the partitions and SRAMs, so the clk_tx
  buffer sat 300 um from its pin. ``place_on_row`` now takes the nearest
  segment.
* The port strips and the clock-root box are placement regions, and the
  legalizer moved every clock buffer out of them. The strips' tree then had
  its root in the spine, 100 um from both strips, and up to ten levels.
  The regions are dropped before the tree.
* The divider flop was balanced with the other clk_tx registers, which wait
  for the partitions' insertion, so clk_cfg started about 700 ps after the
  clk_tx pin.

Designed branches
-----------------

The divider flop is now clocked from the clk_tx root, and each clk_rxN strip
gets branches of its own from the clock mux, built by the tree builder and
delayed by buffers ahead of them until their mean arrival meets the partition
pin's arrival plus 305 ps. The first delay rounds guessed 10 ps a buffer where
the buffers gave 25 ps, and overshot by 330 ps; the rounds now measure the step
and go two thirds of the way first.

==============================  ===========  ===========  ===========
Figure (SS, estimated)          First tree   Branches     Target
==============================  ===========  ===========  ===========
clk_rx0 strips                  603 to 702   370 to 385   partition + 305
clk_rx3 strips                  647 to 799   471 to 485   partition + 305
clk_cfg registers               about 1,086  411 to 418   450
Setup WNS after repair          -366         -44          0
Hold WNS after repair           -217         +5           0
==============================  ===========  ===========  ===========

The remaining setup miss was on the soft outputs, whose inverter between the
strip register and the pin had been placed outside the strip. The strips now
take every cell between a register and its pin, and the placed top met setup
at +18.5 ps after the tree.

Channel gates
-------------

The four channel gates must be at most 150 ps after the clk_tx pin. At the
centre of their sinks they came 191 to 197 ps after it on the first routed
top, and beside the clk_tx root 194 to 207 ps, four tree levels down, while
repair had made them SLVT ``ICGx8DC`` cells. Held at the wrapper's LVT
``ICGx2`` by dont_touch, they come 47 to 60 ps after the pin (run
``eq_top-route-10``, ``runs/eq_top-route.rst``).

Shift mode
----------

With scan_clk left to the repairs, the first routed top had the strip
registers about 700 ps ahead of the clk_tx registers in shift mode, and the
shift hold repair gave each soft output up to 25 buffers (900 ps), which then
missed functional setup by up to 600 ps. After a scan_clk tree into the six
muxes and delay buffers ahead of each mux's scan_clk pins, every group of top
registers lay within 70 ps in shift mode at SS (estimated). The clk_cfg mux's
scan_clk pins are trimmed to the arrival of the divided clock at its other
input, so that clk_cfg keeps its functional offset from clk_tx in both modes.
Without that trim the clk_cfg registers were 100 ps ahead of the clk_tx
registers in shift mode, the opposite of the functional mode, and hold buffers
on the bulk-delay paths from clk_cfg to clk_tx cost 311 ps of functional setup.
