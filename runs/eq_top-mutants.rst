eq_top mutants in the partition
===============================

The release run ``eq_top-signoff-6`` left six of the top bench's mutants
alive, all of them in the partition's RTL. The mutant check caught 26 of 30
over all modules and 18 of 20 in control logic::

   1,all,survived,,"rtl/tap_update.sv:82: bit 4 of a constant inverted ..., in the logic of u_chan3.u_tap_update.free_q"
   18,all,survived,,"rtl/grid_search.sv:54: bit 0 of a constant inverted in 'if (reset) begin', ... u_chan2.u_grid_search.switch_a"
   26,all,survived,,"rtl/tap_update.sv:268: u_chan3.u_adapt_control.grid_restore inverted in '!grid_restore', ... kept_i"
   30,all,survived,,"bit 0 of a constant inverted in 'memwr_v2', in the logic of u_chan2.u_tap_update.u_error_mapping.held_a_i"
   91,control,survived,,"rtl/grid_search.sv:50: u_chan2.u_adapt_control.used inverted in 'used && update_count == SECOND_END', ..."
   105,control,survived,,"rtl/grid_search.sv:54: bit 0 of a constant inverted in 'if (reset) begin', ... u_chan3.u_grid_search.end_a"

Cause
-----

Mutants 26 and 91 break only a restore at the end of the sample grid search.
The verification page said that channels 2 and 3 of ``top_tracking`` end the
search with a restore, but a model run of that case shows two switches and no
restore on every channel. The case was last written after review row F8,
which keeps row 1's taps across a switch and so changed the error powers that
the search compares. Channel 2 of the case (rotation 0.9, close to pi/4) kept
grid 0 at all 32 ADC phases in the model, and channel 3 restored only at
phases 0.5 and 0.625, while the case runs it at 0.375.

Mutant 1 stores 131055 in place of the upper limit 131071 of the imaginary
part of h12's tap 2. Both give the same 12-bit tap, so the change shows only
after the tap has been at the limit and comes back from it. No top case drives
a tap that far. With the reset values of ``MU_MMA`` and ``R_MMA`` the taps
grow too slowly on a weak input, and a model run with a weak far end (gain
0.15) and the reset values reached no limit in 3,000 symbols.

Mutants 18, 30 and 105 change reset values that the first update phase after
a channel reset overwrites, before the tap-update gate first opens. They are
listed as unreachable in the verification page, with the rule in the data
path page (Start values). A scratch copy of the RTL with each of them passed
both new tests.

Fix
---

Two top cases and tests, with the RTL unchanged:

* ``top_restore`` puts every channel at ADC phase 0.5 with a rotation that
  prefers grid 1 (model error powers of the two trials 428,060 against
  712,953 in channel 0, and 555,415 against 700,928 in channel 2, the
  closest), so all four channels
  restore at update 1535. The ``restore`` test checks every soft symbol
  against the model.
* ``top_limits`` starts with 1,200 symbols of zero ADC words, in which the
  bench clears ``canc_on`` and writes ``MU_MMA`` 0 and ``R_MMA`` 65535. With
  a zero input no tap moves, so the model runs with those values from symbol
  0, and ``UPDATES`` read after the writes (80 to 98) shows that they landed
  in time. A constant level of 2 ADC steps then drives h11 and h12 of output
  1 into their limits (from symbol 2,232 on), and a far end from symbol 2,400
  brings them back. The model stores h12's tap 2 at +131071 in channel 3.

On a scratch copy of the RTL with each mutant applied to all four channels,
``restore`` failed for mutants 26 and 91 from symbol 6,155 of channel 0, and
``tap_limits`` failed for mutant 1 from symbol 2,682 of channel 3. At 3,000
symbols the first difference of mutant 1 came at symbol 2,854, so the case
was lengthened to 4,000.

Result
------

The mutant check alone, with the two tests in the tracking run
(``eq_top-mutants-1``)::

   signoff run signoff/eq_top.toml --only mutants -j 2 --out BUILD/so_mut

   PASS  mutants      2 of 2 items passed, 1660 s
   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

==============================  ======================  ======================
Figure                          ``eq_top-signoff-6``    ``eq_top-mutants-1``
==============================  ======================  ======================
Mutants caught, all modules     26 of 30                28 of 30
Mutants caught, control logic   18 of 20                19 of 20
Survivors                       1, 18, 26, 30, 91, 105  18, 30, 105
Tracking run, simulated time    6 us                    15 us
Tracking run, wall time         1.6 s                   2.8 s
==============================  ======================  ======================

Mutants 1, 26 and 91 were caught in the tracking run. The run passed with no
mutant on, as did every other top run. Not run: the bench, coverage and
gate-level checks of the sign-off command on these tests, the four-state
simulator, and the channel level.
