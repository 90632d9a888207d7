eq_channel placement, first runs
================================

These runs took the channel partition through synthesis, floorplan, scan swap,
global placement with chain stitching, repair and detailed placement, with
``make report`` and ``make ci-level``. Timing is at SS in the functional mode
with scan flops, clock gates, 5% derates and 20 ps setup uncertainty, on
placement-estimated wires and ideal clocks. Hold was not judged, since there is
no clock tree yet.

First synthesis of the channel RTL
----------------------------------

The channel RTL as it landed (``TAPS`` = 3) gave these counts in our synthesis,
with LVT, RVT and SLVT cells, flops from LVT alone and register names kept.

==================  =======  ==========
Module              Cells    Area (um2)
==================  =======  ==========
``tap_update``      39,129   5,268.9
``butterfly_fir``   17,290   2,299.8
``echo_canceller``  16,868   2,193.9
``error_unit``      3,161    426.5
``tx_window_fifo``  792      114.4
``chan_regs``       347      47.7
``adapt_control``   263      35.5
``chan_input``      241      36.5
``eq_channel``      235      19.4
total               78,326   10,442.5
==================  =======  ==========

``TAPS`` = 3 is the smallest value of the range and already 12% over the
planned 70,000 cells, so it is the nearest. ``tap_update`` and ``butterfly_fir``
grow with ``TAPS``, and an earlier trial of the same RTL at ``TAPS`` = 7 came
to about 114,000 cells. The later timing edits of the RTL brought the count to
80,221.

Threshold voltages and setup repair
-----------------------------------

The first placements, on a copy of the RTL taken shortly before it landed, used
LVT and RVT cells and no setup repair, and missed by 90.6 ps. The worst paths
ran from the tap registers through the error mapping's energy sums and the
butterfly's product sums. Two changes were tried on that same copy.

====================================  ========  ==========  ======  =======  ======
Run                                   WNS (ps)  TNS (ps)    Cells   Util.    SLVT
====================================  ========  ==========  ======  =======  ======
LVT, RVT, no setup repair             -90.6     -48,136     88,450  67.4%    0%
LVT, RVT, SLVT, no setup repair       -67.1     -29,339     82,908  67.3%    15.5%
LVT, RVT, setup repair                -10.7     -164        90,975  70.1%    0%
LVT, RVT, SLVT, setup repair          +2.4      0           82,921  68.3%    23.3%
====================================  ========  ==========  ======  =======  ======

These are the rows ``eq_channel-vt-1`` to ``eq_channel-vt-4`` of ``runs.csv``.
The flow now synthesizes with all three and repairs setup after
``repair_design``. SLVT cells stay well under the specification's 35%, which
``make report`` now checks, but setup repair raises their share (23% from 16%),
and the clock tree and routing stages will add more.

Constraint findings of the early runs
-------------------------------------

Sign-off's early run first failed ``constrained`` on ``scan_clk`` in the
functional mode and on ``clk_rx`` and ``clk_tx`` in shift mode, which had no
input delay. Giving them one made the timer put a clock gating check on the
clock mux: the ``clock_mux`` wrapper maps to an ``OA222`` in the hazard-free
form of a mux, whose third term keeps the unselected clock as an input under
case analysis on ``scan_mode``. In shift mode it read::

  Startpoint: clk_tx (input port clocked by scan_clk)
  Endpoint: _54526_ (falling clock gating-check end-point clocked by scan_clk)
                              476.7   slack (MET)

Each mode now holds its unused clock ports at 0 by case analysis, with the
reason in the constraints.

Once the chains were stitched, the early run wanted a delay on ``scan_in`` and
``scan_out`` in the functional mode as well. ``scan_in`` has an input delay of
half a period there (listed as its budget in ``signoff/eq_channel.toml``), and
``scan_out``, whose chains end on either clock, a bound like an asynchronous
output. The early run then passed every check it makes (lock, placement,
constrained, exceptions, sdc).

Legality and the floorplan check
--------------------------------

After the bus pins were spread along their edges, two regional gates came out
with the same centre row on the trunk, and the detailed placement stage stopped
on its legality check::

  u_canceller_gate.u_icg (ICGx2_ASAP7_75t_L) overlaps u_butterfly_gate.u_icg (ICGx2_ASAP7_75t_L)

Gates that share a row are now put on the next free row of the trunk.

The floorplan check was run on the first stage's DEF, from before the scan
swap, and failed as it should::

  FAIL  utilization 61.8% of the scan netlist, target 66% within 1 point
  FAIL  0 scan flops, 9778 plain flops that should be scan ...
  2 failed

Result
------

The last run (``eq_channel-spread-pins``) is the RTL with its timing edits,
with the bus pins spread, beside the landed RTL (``eq_channel-rtl-base``). The
core is 191.81 x 90.72 um at 65.9% before placement.

=======================  ==========  ==========
Figure                   Landed RTL  Last run
=======================  ==========  ==========
Setup WNS (ps)           +12.0       +8.6
Setup TNS (ps)           0           0
Cells after placement    81,641      82,724
Utilization              68.3%       67.4%
SLVT cells               29.8%       20.4%
Scan flops, chains       9,778, 8    9,778, 8
Equivalence with RTL     not run     proved
Early sign-off run       not run     partial, no miss
=======================  ==========  ==========

The worst paths of the last run have under 10 ps each (slack in ps)::

  u_tap_update.c_i[1][1][8][6]               -> u_echo_canceller.partial_i[1][8][12]              8.6
  u_tap_update.u_error_mapping.copy_i[1][3]  -> u_tap_update.u_error_mapping.product[1][1][3][19]  8.7
  u_error_unit.delayed[0][2]                 -> u_error_unit.product_low[0][24]                    8.9
  u_echo_canceller.decoded_line[1][4][9]     -> u_echo_canceller.partial_q[1][9][11]               9.3
  u_tap_update.u_reflection_point.delay_sum[0] -> u_tap_update.u_reflection_point.point[0]         9.3

The first carries 615 ps of logic on ideal clocks, from a canceller tap
register through eleven stages of adders of the estimate, and the second a
42-load enable net of the error mapping. With the clock tree's skew and
extracted wires these are the likely misses of the next stage.

Not checked yet: hold (no clock tree), the clock insertion and skew targets,
routing, the drop analysis and everything else that needs a routed layout. Two
bench runs (``same_symbol`` at the phases c+1 and c-1) failed against the RTL of
these runs, which is for the RTL and the bench to settle.
