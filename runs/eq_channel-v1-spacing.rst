eq_channel V1 corner spacing
============================

Sign-off's DRC group found 3,130 markers of one rule on the routed partition of
run ``eq_channel-route-8`` that stock blocks do not break, while the router's
own checker found none (``runs/eq_channel-route8-checks.rst``)::

  fail rule/V1.S.2: 3130 of 'Min. corner-to-corner spacing between two V1
  instances, both with a 5 nm M2 end-cap : 23nm'

Cause
-----

Every marker is a router via (``VIA12``) one M2 track from a V1 that an
``FAx1`` cell draws inside its own layout, both on the same pin. On pins ``A``
and ``CON`` the cell's own V1 sits 8 to 9 nm off its M1 bar, and the router
reaches the pin by dropping its via on the same bar one track away. The two
cuts then overlap by 8 to 9 nm with an 18 nm gap. The technology LEF gives V1
only ``SPACING 0.018``, and the design rules ask 23 nm between cuts that are not
fully aligned. All 3,130 markers involve ``FAx1`` (1,965 on ``CON``, 1,165 on
``A``). The router's checker, given the rule, finds 5,504 such pairs on the
same layout, as many as a count over every via pair of its DEF; sign-off's
deck samples windows.

======================================  ===========================  ===========================
Router via                              Cell V1                      Cell, pin
======================================  ===========================  ===========================
(153.538 to 153.556, 65.448 to 65.466)  (153.547 to 153.565,         ``u_tap_update._53351_``
                                        65.412 to 65.430)            ``FAx1``, ``CON``
======================================  ===========================  ===========================

Fix
---

``flow/common/v1_spacing.lef`` gives V1 a LEF58 cut spacing table that the
router reads before detailed routing: 18 nm between cuts that run alongside
each other for their whole 18 nm, 23 nm between all others. A plain 23 nm
spacing was tried first and gave 1.8 million false markers on the power rails'
V1 via arrays. The router then enters ``CON`` through the cell's own M2 with a
``VIA23`` and uses no V1 there. The rerouted copy is run ``eq_channel-v1-table``.

======================================  ==============  ================
Routed partition, same database         route-8         v1-table
======================================  ==============  ================
V1.S.2 markers (sign-off, judged)       3,130           0
Markers of stock-block rules (sampled)  16,226          16,081
Router markers after route and fill     0 and 0         0 and 0
Setup at SS, hold at FF (flow)          +3.79, +10.50   +3.79, +10.50
Vias onto M1                            276,607         269,321
Wire length                             360,238 um      360,524 um
======================================  ==============  ================

The DRC group passed on the rerouted copy (``signoff run ... --only drc``), and
on a second sample of windows (``--seed 2``). The other rules' counts cannot be
compared one for one, because each run samples slightly different windows; in
the areas that both runs judged, every rule of the cells is unchanged.
