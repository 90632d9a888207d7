eq_channel RTL timing at 667 ps
===============================

These runs took the channel partition at ``TAPS = 3`` through synthesis and
detailed placement at SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV
and 20 ps of setup uncertainty, under ideal clocks. Every RTL change kept the
soft outputs and the tap values bit-exact with the model, checked on the
workload, rotation, phase_c1 and phase_cm1 cases. The taps written at each
update were also compared with those of the previous RTL over the first 2,000
cycles.

Cause
-----

With the placement flow of the first runs (LVT and RVT cells, electrical repair
only) the partition missed by 90.5 ps with 54 ns of TNS. Almost every stage
held a whole multiplier or a long sum followed by a carry-propagate adder, so
the worst stages were spread over the design rather than being one path::

  Startpoint  u_butterfly_fir.half_i[0][0][0][8]   Endpoint  u_butterfly_fir.y_i[10]
       693.9   data arrival time
       603.4   data required time
       -90.5   slack (VIOLATED)

  -73.0  u_tap_update.h_q      <- u_tap_update.h_q        (tap update, reflection mux)
  -69.7  u_error_unit.square_less_r <- u_chan_regs.r_mma   (v * v - R)
  -67.3  u_butterfly_fir.product <- u_tap_update.h_i       (12x8 product)
  -66.3  u_error_unit.cubic    <- u_error_unit.delayed     (v times v * v - R)
  -64.2  u_error_mapping.unshifted_i <- entry_b            (canceller step sum)
  -63.9  u_echo_canceller.partial_q <- u_tap_update.c_i    (canceller tap products)

The butterfly stage into ``y`` added four 23-bit half sums, then shifted and
saturated, and its last net ran to the error unit near the north edge.

Fix
---

The butterfly now reduces each complex product from its partial products to a
sum word and a carry word in the product cycle, reduces all 4 x ``TAPS`` words
of one output component to one pair in the next cycle, and only adds that pair
in the third. Full adders are written out in the new module
``carry_save_adder``. The taps are still read in cycle ``t + 2``.

The saturation of ``y`` moved into the first stage of the error unit. There the
square is taken of the low ten bits of the unsaturated sum while a range check
runs beside it, and the check only picks among ``v * v - R``, ``511^2 - R`` and
``512^2 - R``. ``R_MMA`` is still sampled in cycle ``t + 5``. The product
``v * (v * v - R)`` is formed as two partial products on the low and high five
bits of ``v``, and the third stage adds them before it saturates and picks the
error. The soft symbol still reaches the ports in cycle ``t + 8``, from the
same register with only the flop's output inverter in front of the port.

Each tap index of the butterfly updaters has its own copy of the error, which
had driven 33 loads. The echo estimate reads a decoded copy of the first six
window entries per receive polarization (magnitude and sign flags, zero for a
symbol that is not valid), which removes the valid bit's fan-out of several
hundred pins from the tap-product stage. No pipeline offset moved, so the model
and the cases are unchanged.

Results
-------

The flow gained SLVT cells and setup repair after global placement while this
work went on, so the RTL before the change was placed again with the new flow.

=========================  ================  ========  ========  ========  ======  ======
Run                        Flow and RTL      WNS (ps)  TNS (ns)  Hold WNS  Cells   SLVT
=========================  ================  ========  ========  ========  ======  ======
                           old flow, before  -90.5     -54.1     -7.2      86,751
                           old flow, split   -56.5     -7.0      -8.6      91,555
``eq_channel-rtl-base``    new flow, before  +12.0     0         -6.3      81,641  29.8%
``eq_channel-rtl-timing``  new flow, after   +6.2      0         -6.2      82,465  22.9%
=========================  ================  ========  ========  ========  ======  ======

The second row had only the first butterfly change, with each real product
split on the halves of the sample. The old flow's runs are not in the table of
runs, because that flow no longer exists.

Placement repair stops once the setup slack is met, so the WNS of the last two
rows does not rank them. The RTL after the change needs 7 points less of the
SLVT share (the specification's limit is 35%). Synthesis now estimates every
logic path within the clock less 25 ps, against 36 ps before (then at the
reflection point's products), and the only path that it names is the soft
output described below. The worst placed paths after the change::

  +6.2  u_butterfly_fir.product_sum <- u_butterfly_fir.line_i
  +8.5  u_echo_canceller.partial_q  <- u_tap_update.c_q
  +10.4 u_error_mapping.energy      <- u_tap_update.h_q

Synthesis cells per module after the change (80,221 in all): ``tap_update``
with the error mapping and the reflection point 40,032, ``echo_canceller``
17,246, ``butterfly_fir`` 16,954, ``error_unit`` 4,036, ``tx_window_fifo`` 781,
``chan_regs`` 338, ``eq_channel`` 324, ``adapt_control`` 269 and
``chan_input`` 241.

Port and handshake paths
------------------------

After placement the soft outputs have 143 ps of slack, the register handshake
inputs (worst ``reg_addr`` to ``dd_start``) 164 ps under their one-period bound,
and the tap-update gate's enable 357 ps. No change was made
to ``chan_regs``.

Synthesis alone misses the soft outputs by 34 ps, on a path that is a flop and
its output inverter::

  soft_y_q[5] flop, clock to QN     70.0
  output inverter                   98.3
  needed at                         64.2

Before a clock tree exists, the port budget against the mean clock arrival
falls back to a plain clock, and synthesis then takes the output to lose the
whole estimated tree depth. It spends that miss on every other path too. A
private copy of the constraints that put the soft-output budget on a virtual
clock for synthesis alone gave a netlist that met the clock in synthesis, and
+10.1 ps with 18.9% SLVT after placement. The constraints were not changed.

Not checked
-----------

No clock tree or routing was run, so the skew, the gate enables at full
insertion and hold after the tree are open. Placement shows hold misses of
6 to 7 ps before and after the change, which the tree will move. The sign-off
command was not run. The partition testbench was run outside it: workload,
rotation, registers and resets pass. phase_c1 and phase_cm1 fail on their
symbol error rate limit while matching the model bit for bit, and fifo_sweep
and fifo_random fail with 1,330 and 1,328 errors, all exactly as with the RTL
before the change. The saturation of ``y`` is not reached by the cases, so the
new error unit was compared with the previous one on 400,000 cycles of random
sums, most of them out of range. The butterfly was compared the same way over
300,000 cycles with random taps and samples that include -2048 and -128.
Equivalence of the placed netlist with this RTL was proved.
