eq_channel whole sign-off
=========================

The partition had been judged group by group (``runs/eq_channel-route8-checks.rst``).
These are its first two whole runs of ``signoff run signoff/eq_channel.toml``,
each alone on the machine with ``-j 4``.

Run signoff-1, on route-8
-------------------------

On the layout of route-8 (the flow before the V1 spacing table and the new
grid) the run took 54 minutes and ended ``SIGNOFF FAIL``. Twenty groups passed,
power among them (66.0 mW on the workload at TT), and four failed:

* ``ir``: 1.31% on VDD and 1.46% on VSS against 1% (``runs/eq_channel-ir-grid.rst``).
* ``gatesim``: the synthesized and the routed netlists give the bench runs'
  own misses on the two sampling-phase cases (377 and 15 symbol errors in
  3,000, as the RTL and the model), from three random starts and from all ones.
* ``rtl``: 67 of 8,220 registers' next states differ in the random comparison,
  all in ``u_tap_update.u_error_mapping``, whose registers that are equal or
  complementary from reset synthesis joins. The equivalence proof of the routed
  netlist against the RTL covers them, and the module is listed under
  ``[[retimed]]``.
* ``record``: no row in ``runs/signoff.csv`` yet.

``drc`` stayed open on the V1.S.2 markers, and bench, coverage and mutants
open on the two sampling-phase runs.

Run signoff-2, on grid-3
------------------------

On the layout that the flow of commit ae3fd78 builds (V1 spacing table,
grid-3), with ``--record``, the run took 58 minutes and ended
``SIGNOFF OPEN``: 23 groups pass and the four open ones fail only on rows of
``signoff/pending``.

=================  ==========================================================
Group              Result
=================  ==========================================================
slack              setup +8.7 ps, hold +4.8 ps, every mode and corner
ir                 0.54% on VDD, 0.68% on VSS (1% share)
power              66.2 mW on the workload at TT
drc                no judged marker in 40 of the 200 windows; 17,183 markers
                   of 14 rules that stock blocks break too, not judged
lvs, routing       pass
rtl, equiv         pass, with the error mapping under ``[[retimed]]``
bench              12 of 14 runs; the two sampling-phase runs miss their
                   error-rate bound at ``TAPS`` = 3 (pending)
gatesim            14 of 18; the same two runs on both netlists (pending)
coverage, mutants  cannot run while those two runs fail (pending)
=================  ==========================================================

The figures went to ``runs/signoff.csv``. Not run: the DRC deck on the other
160 windows (``--seed`` draws others).
