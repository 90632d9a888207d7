eq_channel route-8: decks, structure and crossings
==================================================

We ran sign-off's drc, lvs, antenna, parasitics, structure and crossings
groups on the routed partition of run ``eq_channel-route-8`` (the layout that
the flow of commit 84ccad8 builds, with its GDS from ``make gds``), in a
session of its own::

  signoff run signoff/eq_channel.toml -D layout=build/eq_channel_route/5_route \
    -D synth=build/eq_channel_route/synth/eq_channel.v -D gds=build/eq_channel_route/6_final.gds \
    --only drc,lvs,antenna,parasitics,structure,crossings --out build/lead_so_decks

It took 14.3 minutes. Structure (6 of 6 items) and crossings (7 of 7) pass.
LVS, antenna and parasitics pass every item of their own. They failed only
on the pending rows that had stood for them since placement, which are now
removed. The slack, electrical, clocks and routing groups had passed on the
same layout before (``runs/eq_channel-first-route.rst``).

DRC
---

The GDS holds every cell, wire and via of the database, and the deck ran its
258 rules. One rule fails that stock blocks do not break::

  fail rule/V1.S.2: 3130 of 'Min. corner-to-corner spacing between two V1
  instances, both with a 5 nm M2 end-cap : 23nm' at (153.56, 65.44),
  (153.54, 65.44), (153.38, 65.78) and 3127 more; stock blocks have none

A further 16,226 markers lie in 12 rules that stock blocks break too, and are
not judged. The V1.S.2 markers are spread over the whole partition, with no
single hot spot (the densest 10 um window holds 218). The router's own checker
found no violation on this layout, so its rules do not cover this corner
spacing. The cause is not found yet. It stands in ``signoff/pending`` with
this figure and is the next layout work.

Not run
-------

The whole sign-off (power, IR drop, gate-level simulation, equivalence and the
remaining groups) has not been run on this layout.
