eq_channel power grid and static drop
=====================================

The partition's first whole sign-off run (``eq_channel-signoff-1``, on the
layout of route-8) failed its drop share of 1%, with ideal supplies on its M6
supply pins::

  fail drop/VDD: 1.3083 % (at most 1), 9.16 mV at clkbuf_leaf_172__0005_ (181.764, 89.91)
  fail drop/VSS: 1.4646 % (at most 1), 10.3 mV at clkbuf_leaf_172__0005_ (181.764, 89.64)

Cause
-----

The drop sat in the M5 straps, not in the M1 and M2 rails. In the segment
voltages of that run the mean drop was about 0.8 mV at each M6 pair and rose to
about 4.1 mV halfway between pairs, 15.1 um apart, while across the 5.4 um
between M5 straps it changed by only about 0.2 mV. Above the top pair the M5
straps were fed from one end only, over 9.75 um to the core's top edge, and the
worst drop was there, in the busy tap-update area near the east edge.

Fix
---

Every band period now holds two M6 pairs, one just under its band and one just
over the band below, each 0.5 um clear of the bands. Pairs are then at most
about 7.3 um apart, and the top section fed from one end is 5.6 um long. The
lowest period keeps its one pair at the old place: a pair at its foot took the
M6 tracks that the ADC bus uses along the south edge, pushed those nets down
to M4 and M2, and missed setup by 0.24 ps on an ADC input path (run
``eq_channel-grid-1``). A grid of half-width pairs kept more tracks and missed
by 1.03 ps (``eq_channel-grid-2``).

====================================  ==================  ==================
Partition                             route-8             grid-3
====================================  ==================  ==================
Drop, VDD                             1.31%               0.54%
Drop, VSS                             1.46%               0.68%
Mean drop, VDD and VSS                2.85, 2.89 mV       1.09, 1.14 mV
M6 supply pins per net                6                   12
Power (TT, workload)                  66.0 mW             66.2 mW
Setup at SS, hold at FF (flow)        +3.79, +10.50 ps    +0.58, +10.72 ps
Router markers, overflow              0, 0                0, 0
====================================  ==================  ==================

Setup is now met by only 0.58 ps, on an internal path from ``u_tap_update``
into ``u_butterfly_fir``. The figures come from ``signoff run --only
power,ir`` on each build at 4 threads; the grid of ``grid-3`` is the one in
``flow/eq_channel/pdn.tcl``, and the 8-thread flow gives the same layout
timing (+0.58 and +10.72 ps).
