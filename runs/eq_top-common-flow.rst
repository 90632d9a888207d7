eq_top in the common flow
=========================

These runs took the top through the common flow with the partition's own
views (193.968 x 92.880 um at TAPS=3, placed, no clock tree), from synthesis to
detailed placement, then the reports, sign-off's early run, the floorplan check
and the port-register paths. The outline came out at 406.08 x 339.12 um (core
403.92 x 336.96 um at 62.0%), with an 11.88 um central channel and a 140.2 um
spine. Timing is at SS with scan flops, 5% derates and 20 ps setup uncertainty,
on placement-estimated wires and ideal clocks.

Legalization and the soft outputs
---------------------------------

The first clean-clone CI run (``eq_top-ci-trial``) missed setup by 379 ps on
``soft2_valid``::

  soft_valid[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   18.1 fF  179.1  130.8  130.8
  _1276_/Y (INVx1_ASAP7_75t_R)                     33.9 fF  542.0  302.3  433.1
  rebuffer2217/Y (BUFx3_ASAP7_75t_R)               28.3 fF  162.7  262.7  695.8
  soft2_valid (out)                                         237.1   60.1  755.9
  data required time 376.7, slack -379.2 (VIOLATED)

After the resize stage the worst slack had been +11.0 ps. Detailed placement
then moved cells by up to 103.4 um (HPWL up 21%), and left the soft register of
channel 2 far from its pin behind an ``INVx1`` that repair had sized for a short
net. The
two slew misses of that run (611 ps and 542 ps against 320 ps) are on the same
net.

The detailed placement stage now has a repair round where
``REPAIR_AFTER_PLACEMENT`` is 1, which the top sets: design rules, setup,
detailed placement again. With one pass of ``repair_design`` the slack came to
+13.0 ps, but eight slew misses appeared on the partitions' soft outputs::

  u_chan1/soft_x_i[3]    320.00  358.19  -38.19 (VIOLATED)
  u_chan0/soft_x_i[3]    320.00  349.02  -29.02 (VIOLATED)
  u_chan0/soft_x_i[4]    320.00  328.13   -8.13 (VIOLATED)
  u_chan1/soft_x_i[4]    320.00  322.23   -2.23 (VIOLATED)

with the same figures at the first buffer behind each. ``repair_design``
itself found one slew miss, and setup repair then took out the buffers next to
these pins (615 removed, 877 inserted). The round now repairs design rules a
second time after setup repair, and setup once more. A trial with only the
second ``repair_design`` cleared the slew but left -1.8 ps.

Sign-off's early run
--------------------

In the CI trial the early run stopped on ``sdc``, ``constrained`` and
``exceptions`` because the partition had no typical view
(``eq_channel_typical.lib``). An earlier trial with a typical view copied from
the fast one failed ``derate/func`` and ``derate/shift``::

  u_chan0, u_chan1, u_chan2 and 1 more: derated 5%, with a typical view only (at least 10% each way)

Renaming the copied views' libraries to the kit's corner names (``eq_channel_SS``,
``_TT``, ``_FF``) did not change that. ``make abstract`` now writes a typical
view from the TT cell libraries, in a session of its own like the slow and fast
ones, and with it the early run on the placed DEF passes every item: lock,
placement (taps), constrained (19 of 19), exceptions (3 of 3) and sdc (25 of
25), for SIGNOFF PARTIAL. No derate was changed.

Floorplan check
---------------

The CI trial's floorplan check failed on utilization (0.8%, because it counted
standard cells only) and on 140 supply shapes above M7. It now counts the
partitions, SRAMs and top cells over the core (62.0% against 62 within 1 point,
62.4% after placement) and takes the higher of ``MAX_ROUTING_LAYER`` and
``SUPPLY_PIN_LAYER`` (M9) as the top supply layer. It also fails a level that
stitches no chain unless ``signoff/pending`` lists ``LEVEL.scan_chains``, which
it did once before the row was added. On a copy of the placed DEF with
``u_chan1`` turned from MY to R0 it fails as it should::

  FAIL  20 macros in their orientation, 20 listed ({u_chan1 R0})

and with ``CORE_UTILIZATION=66`` on the scan stage's DEF::

  FAIL  utilization 62.0% of the scan netlist, target 66% within 1 point

Handshake pins in shift mode
----------------------------

The first placements on a stand-in view missed hold by up to 219 ps in shift
mode, from the register bridges into the partitions' ``reg_*`` pins. The real
view has setup checks on those pins against ``clk_rx`` and no hold checks,
because the partition cuts hold on its asynchronous handshake. Shift-mode hold
on the placed top is -6.6 ps at worst, on the ADC inputs (ideal clocks), and no
path to a ``reg_*`` pin fails.

Results
-------

=======================  ==========================================  ========  ========  ===========
Run                      Change                                      WNS (ps)  TNS (ps)  Slew misses
=======================  ==========================================  ========  ========  ===========
``eq_top-ci-trial``      the flow as committed                       -379.2    -445.4    2
(not kept)               repair round with one ``repair_design``     +13.0     0         8
``eq_top-repair-round``  design rules repaired again after setup     +13.0     0         0
=======================  ==========================================  ========  ========  ===========

The worst path of ``eq_top-repair-round`` is ``scan_in[24]`` into
``u_chan3/scan_in[0]`` in the functional mode (300 ps input delay against the
partition's clk_tx view, +13.0 ps). The shift mode has +2,557.8 ps. The top has
11,419 cells of its own (1,694 um2) and 7.2% SLVT cells.

Port-register paths (P7, P8)
----------------------------

From ``make ports LEVEL=eq_top CORNER=slow`` and ``CORNER=fast``, one corner a
session, on ``eq_top-repair-round``:

===================================  ========  ========  ========  ========
Path                                 Setup SS  Hold SS   Setup FF  Hold FF
===================================  ========  ========  ========  ========
soft register to ``soft0_x_i[0]``    +127.3    +209.6    +209.2    +137.3
``u_chan0/soft_x_i[0]`` to register  +130.3    +429.8    +340.7    +251.2
``adc2_x_i[0]`` to register          +285.1    -6.0      +300.3    -9.2
register to ``u_chan2/adc_x_i[0]``   +202.0    +344.2    +398.4    +193.2
``clock_div2`` phase to              +138.6
``cfg_phase``
===================================  ========  ========  ========  ========

The soft output of channel 0 leaves its register at 52.9 ps and reaches the pin
at 249.4 ps through four repeaters, against a required time of 376.7 ps::

  soft_x_i[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)     3.1 fF  23.5   52.9   52.9
  rebuffer6163/Y (BUFx16f_ASAP7_75t_SL)          27.7 fF  15.7   22.9  201.0
  soft0_x_i[0] (out)                                     147.3   48.4  249.4
  data required time 376.7, slack 127.3 (MET)

Hold is with ideal clocks. The ADC input holds want the buffers that hold
repair adds after the clock tree.

CI from a clean clone
---------------------

``.ci/run`` in a fresh clone with an empty ``build/`` then passed at both
levels (``levels: 2 passed, 0 failed``) in 10.8 minutes of wall time on a
shared machine, with eight threads for the layout steps. ``eq_channel``'s bench
still fails two runs, ``same_symbol`` on ``phase_c1`` (377 symbol errors in
3,000 on output 1) and on ``phase_cm1`` (15 in 3,000), where the model has the
same counts. Both stand in ``signoff/pending``, so its bench item is open.
The top's placement came out the same as above, at +13.0 ps.

Not checked
-----------

Nothing was routed and no clock tree was built, so hold, clock skew and every
path through a partition pin are figures on ideal clocks. Signal routing
layers are checked only at the pins, since there are no wires yet. The top's
four scan chains are not stitched (``eq_top.scan_chains`` in
``signoff/pending``).
