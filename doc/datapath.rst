Channel data path and adaptation
================================

This part of the specification fixes every word width, rounding and pipeline
offset of ``eq_channel``, so that the RTL and the Python model in ``model/``
agree bit for bit. The model is the executable form of this page. Where the two
disagree, the page is corrected first and then both are made to follow it.

Notation
--------

All arithmetic is two's complement. ``a >>> n`` is an arithmetic right shift
(floor division by 2^n). ``rne(a, n)`` is ``a / 2^n`` rounded to nearest with
ties to even. It is ``a >>> n`` plus one when the dropped bits ``a mod 2^n``
are more than ``2^(n-1)``, or equal to it and ``a >>> n`` is odd, and it is
``a`` at ``n = 0``. For example ``rne(6, 2)`` is 2, ``rne(10, 2)`` is 2,
``rne(-6, 2)`` is -2 and ``rne(-5, 2)`` is -1. ``sat_w(a)`` clips ``a`` to the
signed range of ``w`` bits, ``[-2^(w-1), 2^(w-1)-1]``. Complex values are pairs
(I, Q) of integers. For complex ``a`` and ``b``:

* ``a * b`` is ``(aI*bI - aQ*bQ, aI*bQ + aQ*bI)``
* ``conj(a)`` is ``(aI, -aQ)``; where a stored register value is conjugated or
  negated, the negation saturates (``-(-2^(w-1))`` becomes ``2^(w-1)-1``). This
  holds for every conjugated or negated operand below (``x``, ``hm`` and
  ``h_reg``), at the operand's own width.
* ``-conj(a)`` is ``(-aI, aQ)``, with the negation of ``aI`` saturating.
* a shift or a saturation applies to I and Q separately.

Symbols are counted in clk_rx cycles. Symbol ``t = 0`` is the sample pair that
the input register takes at the first clk_rx edge at which the partition's
internal reset is low (the fourth rising edge after ``rst_rx_n`` rises, see the
interface). Sample and symbol values before ``t = 0`` are zero.

Sizing parameter
----------------

``TAPS`` is the number of half-symbol taps per butterfly filter, 3 to 8. The
centre index is ``c = TAPS / 2`` rounded down (3 at ``TAPS = 7``).

Word widths
-----------

============================  ======  ==========================================
Quantity                      Bits    Scale
============================  ======  ==========================================
ADC sample                    6       one ADC step
Echo-free sample ``x``        8       half an ADC step
Canceller tap register        16      ``c_reg``; multiplier view ``cm = c_reg >>> 6``, 10 bits
Butterfly tap register        18      ``h_reg``; multiplier view ``hm = h_reg >>> 6``, 12 bits, 1.0 = 1024
Butterfly output ``y``        10      one 16QAM level = 32
Soft symbol                   6       one level = 8
Error ``e``                   8       MMA: one cubic level = 4; DD: one level = 32
Mapped error ``ec``           8       as ``e``
MMA constant ``R``            16      unsigned (0 to 65535), one squared level = 1024, reset 8397 (8.2)
============================  ======  ==========================================

Input samples
-------------

Each ADC bus carries two samples per clock, the earlier in bits [5:0]. Sample
index ``q = 2t`` is the earlier sample of symbol ``t`` and ``q = 2t + 1`` the
later one. Receive polarizations are ``r`` in {X, Y}, with ``adc_x_i`` and
``adc_x_q`` forming ``X``.

Transmit window
---------------

A window symbol ``txw_sym`` carries one DP-16QAM symbol: bits [1:0] X I, [3:2]
X Q, [5:4] Y I, [7:6] Y Q. Each 2-bit field maps to a level:

=====  =====
Code   Level
=====  =====
00     -3
01     -1
10     +1
11     +3
=====  =====

``s_p[u]`` is the complex symbol of transmit polarization ``p`` paired with
receive symbol ``u``. It is zero when the window entry is not valid, before
the FIFO has started, and while ``CTRL.canc_on`` is 0.

Echo canceller
--------------

Four paths (receive ``r``, transmit ``p``) have 12 half-symbol taps ``j = 0..11``.
Tap ``j = 2k + ph`` serves sample phase ``ph`` and symbol lag ``k``. For sample
``q = 2t + ph``:

.. code-block:: text

   acc[r][q] = sum over p in {X, Y}, k in 0..5 of cm[r][p][2k + ph] * s_p[t - k]
   echo[r][q] = (acc[r][q] + 32) >>> 6                  (I and Q)
   x[r][q]    = sat_8(2 * adc[r][q] - echo[r][q])

The estimate is rounded to nearest, with ties up. A floor here would leave
``x`` with a mean offset of half an estimate LSB, which the butterfly passes at
its DC gain. ``acc + 32`` needs 17 bits and never overflows. The canceller taps
used for symbol ``t`` are those visible at cycle ``t - 1`` (see Pipeline
offsets).

Butterfly
---------

For output ``o`` in {1, 2}, with row ``o`` made of filters ``h[o][X]`` and
``h[o][Y]`` (``h11 = h[1][X]``, ``h12 = h[1][Y]``, ``h21 = h[2][X]``,
``h22 = h[2][Y]``):

.. code-block:: text

   acc[o][t] = sum over r, k in 0..TAPS-1 of hm[o][r][k] * x[r][2t + 1 - g - k]
   y[o][t]   = sat_10(acc[o][t] >>> 8)

Output 1 is soft X and output 2 soft Y. ``g`` is the grid offset in cycle
``t + 2``, when the taps are read. It is 0 from reset, and with ``g`` = 1
every tap reads the sample half a symbol earlier (see Sample grid search).

Slicer, soft symbols and errors
-------------------------------

Per component ``v`` of ``y``:

* decision ``d(v)``: 96 if ``v >= 64``, 32 if ``0 <= v < 64``, -32 if
  ``-64 <= v < 0``, -96 if ``v < -64``
* soft symbol: ``sat_6((v + 2) >>> 2)``
* DD error: ``sat_8(v - d(v))``
* MMA error: ``sat_8((v * (v*v - R)) >>> 13)``

Selection of updates
--------------------

Symbols with ``t mod 4 = 0`` are update candidates. A candidate is used when
``CTRL.adapt_on`` is 1 at its error stage (cycle ``t + 7``) and
``CTRL.chan_on`` has been 1 in every cycle from ``t + 1 - c`` to ``t + 7``. The
butterfly's sample line takes the samples of symbol ``u`` at the edge that
ends cycle ``u + 1``, which its gate passes when ``chan_on`` is 1 in that cycle.
Cycle ``t + 1 - c`` is the one in which it takes ``x[2t + 1 - TAPS]``, the
oldest sample that ``y[t]`` and its update read on grid 1, so the butterfly has
read no sample from before its gate last closed. Grid 0 reads back to
``2t + 2 - TAPS``, which at even ``TAPS`` is taken one cycle later. The window
of grid 1 holds on both grids, which keeps it a constant of ``TAPS``:

======  ================  ================  ===============
TAPS    Oldest sample     Taken in cycle    Window from
        (grid 0, 1)       (grid 0, 1)
======  ================  ================  ===============
3       2t - 1, 2t - 2    t, t              t
4       2t - 2, 2t - 3    t, t - 1          t - 1
5       2t - 3, 2t - 4    t - 1, t - 1      t - 1
6       2t - 4, 2t - 5    t - 1, t - 2      t - 2
7       2t - 5, 2t - 6    t - 2, t - 2      t - 2
8       2t - 6, 2t - 7    t - 2, t - 3      t - 3
======  ================  ================  ===============

The soft symbol of ``t`` is marked valid by the same rule (interface page,
Ports of ``eq_channel``). After a clk_rx reset the line holds the zero samples
of the symbols before the first, so the rule counts ``chan_on`` as 1 before
cycle 0. A used candidate is written whatever the two bits do after its error
stage, except for the three candidates after a grid change. Used candidates
are numbered ``k = 0, 1, 2, ...`` from reset, and the count stops at 65535 like
``UPDATES``. The mode of update ``k``:

================================  =============================================
Condition                         Mode
================================  =============================================
``k < RELEASE + 1536``            acquisition, output 2 slaved, MMA error
``k < DD_START + 1536``           acquisition, both outputs free, MMA error
otherwise                         tracking, both outputs free, DD error
================================  =============================================

The first row that holds applies. The 1536 updates are those of the sample
grid search. The sums are formed 17 bits wide, so they never wrap.

Register sampling
-----------------

The data path samples the registers at fixed pipeline stages of the symbol it
is working on. ``R_MMA`` is sampled in cycle ``t + 5``. The mode, the step
shifts, ``adapt_on`` and ``canc_on`` for the update from symbol ``t`` are
sampled in cycle ``t + 7``, together with the FIFO's started state, which
with ``canc_on`` decides whether that update writes the canceller taps. For the
echo estimate, ``canc_on`` is sampled when
the window entry paired with symbol ``u`` leaves the FIFO, in cycle ``u - 2``,
so ``s_p[u]`` is zero when ``canc_on`` was 0 then. The canceller taps are only
updated while the FIFO is running, so after a FIFO restart the updates wait
for the new start (the model does not model a restart).

Butterfly update
----------------

For update ``k`` from symbol ``t``, with step shift ``mu`` (``MU_MMA`` or
``MU_DD`` by mode) and error ``e[o] = e[o][t]``:

.. code-block:: text

   d[o][r][k'] = (e[o] * conj(x[r][2t + 1 - g - k'])) >>> mu
   h_reg[o][r][k'] := sat_18(h_reg[o][r][k'] - d[o][r][k'])

with ``g`` the grid offset that ``y[t]`` was formed with.

While output 2 is slaved, row 2 is not updated from ``e[2]``. It is written
instead, on the same edge, from row 1's new values reflected about the point
``S / 2``:

.. code-block:: text

   h_reg[2][Y][k'] := conj(h_reg_new[1][X][S - k'])
   h_reg[2][X][k'] := -conj(h_reg_new[1][Y][S - k'])
   (zero where S - k' lies outside 0..TAPS-1)

``S`` is twice the DC group delay of row 1, rounded. With ``a = hm >>> 4``
(8 bits, complex) for the two filters ``h[1][r]`` of row 1:

.. code-block:: text

   T[r] = sum over k' of a[1][r][k']            (the filter's DC gain)
   M[r] = sum over k' of k' * a[1][r][k']
   N = sum over r of (M[r]I * T[r]I + M[r]Q * T[r]Q)
   D = sum over r of (T[r]I^2 + T[r]Q^2)
   S = number of s in 1..2*TAPS-2 with 4N >= (2s - 1) * D
   S = 2c where D <= 0
   S = min(max(S, m + 1), m + TAPS - 2)          (TAPS >= 4 only)

``N / D`` is the group delay of row 1 at zero frequency, which is the symbol
delay that output 1 has settled on. Reflecting about half of ``S`` gives
output 2 the same delay, so both outputs carry the same transmitted symbol in
one clock. A fixed reflection about ``c`` puts output 2 a whole symbol away from
output 1 when output 1 settles beside ``c`` (design review, S1). The energy
centre of row 1 does not help, because near a half-symbol sampling phase the
energy on both sides of ``c`` stays equal while the phase slope across the taps
decides the delay. The model study of this choice is in the model page.

From ``TAPS`` = 4 on, ``S`` is held between ``m + 1`` and ``m + TAPS - 2``, where
``m`` is row 1's main tap, the lowest ``k'`` with the largest ``E[1][k']`` (row
energy as under Canceller update). The reflection ``S - m`` of the main tap is
then never the first or the last tap of row 2. In a filter of four or five
taps the DC group delay can lie most of a tap away from the main tap, and
without the bound output 2 was released with its main tap on the edge of the
filter and did not converge. At ``TAPS`` = 3 the only inner tap is ``c``, so
the bound would be the fixed reflection of S1, and ``S`` is not bounded.

Output 2 at the start of tracking
---------------------------------

After release output 2 acquires on its own. A filter of two or more symbols
(``TAPS`` >= 4) leaves it room to settle a whole symbol before or after output
1, and it does so at some channels, because it starts from the reflection,
which is only right to half a tap, with a phase error of twice the channel's
common phase. From ``TAPS`` = 4 on, the first tracking update that is written
therefore compares the two rows. ``P[o]`` is ``S`` of row ``o`` without the
bound, that is the count above formed from ``h[o][X]`` and ``h[o][Y]``, both
from the taps read for the update. On the edge of that update row 2 is
written as:

.. code-block:: text

   P[2] - P[1] >= 3:    h_reg[2][r][k'] := h_reg_new[2][r][k' + 2]   (0 where k' + 2 > TAPS - 1)
   P[2] - P[1] <= -3:   h_reg[2][r][k'] := h_reg_new[2][r][k' - 2]   (0 where k' < 2)
   otherwise:           h_reg[2][r][k'] := h_reg_new[2][r][k']

``h_reg_new[2]`` is row 2 after the update itself. Moving the row by two taps
moves output 2 by one symbol. A difference of 3 in ``P`` is about 1.5 taps
of DC group delay. Aligned outputs stay within about 0.7 taps of each other
and outputs a symbol apart differ by about 2 taps, so an aligned pair is left
as it is. No later update moves row 2, and the updates after the move are
written as usual.

Canceller update
----------------

The canceller learns from the error mapped back to the butterfly input through
the conjugate of one 2x2 tap matrix per sample phase. Phase A is the phase of
the sample that tap ``c`` multiplies, ``qA = 2t + 1 - g - c``. The other phase, B,
is mapped for each output ``o`` through tap ``j[o]``, which is ``c + 1`` when
``E[o][c+1] >= E[o][c-1]`` and ``c - 1`` otherwise, with ``E[o]`` the row
energy of output ``o``, ``E[o][k'] = aI^2 + aQ^2`` with ``a = hm >>> 4``
summed over ``h[o][X][k']`` and ``h[o][Y][k']``. Each output's share is paired
with the transmit symbols of its own sample ``qB[o] = 2t + 1 - g - j[o]``.

.. code-block:: text

   eA[r]    = sat_8((sum over o of conj(hm[o][r][c]) * e[o]) >>> 10)
   eB[o][r] = sat_8((conj(hm[o][r][j[o]]) * e[o]) >>> 10)

   uA = qA >>> 1, phA = qA mod 2, uB[o] = qB[o] >>> 1, phB = 1 - phA

   dA = rne(eA[r] * conj(s_p[uA - k]), muc)
   dB = rne(sum over o of eB[o][r] * conj(s_p[uB[o] - k]), muc)
   c_reg[r][p][2k + phA] := sat_16(c_reg[r][p][2k + phA] + dA)
   c_reg[r][p][2k + phB] := sat_16(c_reg[r][p][2k + phB] + dB)

for every ``r``, ``p`` and ``k`` in 0..5, with ``muc = MU_CANC``. The steps are
rounded to nearest with ties to even, because a floor would lower every
canceller tap by a mean 3/8 LSB per update at ``MU_CANC`` = 2 whatever the
error, and the taps would settle where residual echo balances that drift. Ties
are frequent, since the products are integers, so ties up would still drift.
The RTL keeps ``>>> muc`` in its step pipeline and adds the rounding increment
as the carry-in of the ``c_reg`` adder. The canceller is updated at every
butterfly update while ``CTRL.canc_on`` is 1 and the FIFO has started. Choosing ``j`` per output keeps the error of both receive
polarizations in the update while output 2 is slaved, when the two tap matrices
beside ``c`` always have equal energy (design review, S2).

Sample grid search
------------------

At ``TAPS`` = 3 a filter spans only one and a half symbols, and at some ADC
phases the centre tap's sample falls near the midpoint between two symbol
peaks. Output 1 then settles on a poor solution that no later adaptation
leaves. During slaved acquisition the butterfly therefore acquires once on
each sample grid and keeps the grid on which output 1's error is smaller. A
trial is 512 updates:

1. Updates 0 to 511 run with ``g`` = 0 while the canceller settles. Update
   511 is a switch.
2. Updates 512 to 1023 run with ``g`` = 1, with row 1 going on from its taps
   of update 511. Update 1023 is a switch when ``g`` is 1 at its error stage
   (so the first switch has been written).
3. Updates 1024 to 1535 run with ``g`` = 0, with row 1 going on from its taps
   of update 1023. Update 1535 is a restore when ``g`` is 0 at its error
   stage, the second switch has been written, and ``P[0] < P[1]``. Otherwise
   the butterfly stays on grid 0.

``P[0]`` is the error power of output 1 over updates 768 to 1023 (grid 1) and
``P[1]`` over updates 1280 to 1535 (grid 0), summed over every used update as
``eI[1]^2 + eQ[1]^2``. Both sums start at 0, are 24 bits wide and cannot
overflow. ``P[1]`` includes the error of update 1535 itself.

A switch or a restore is written on the edge of its own update, which is
otherwise applied as usual to both tap sets. A switch then keeps row 1's new
values ``h_reg_new[1]`` both in row 1 and as the kept values, and loads the
start values into row 2. A restore loads the kept values into row 1 and the
start values into row 2. Row 1 therefore goes on across a switch, because a
trial from the start taps can end before output 1 has separated the two
polarizations (design review, F8). Row 2 is slaved throughout the search
and for ``RELEASE`` updates after it, so the first written update after a
change loads row 2 with the reflection of row 1.
The grid offset ``g`` toggles on the same edge. The next three update
candidates (symbols ``t + 4``, ``t + 8`` and ``t + 12``) are not written,
because their errors, regressors or taps come from the old grid. They still
count in ``k``.

For example, in the workload case the switches are the updates from symbols
2,044 and 4,092, and grid 0 is kept. In ``phase_c1`` the restore is the update
from symbol 6,140, and every ``y[t]`` from ``t`` = 6,155 on is formed with
``g`` = 1. With ``g`` = 1 the newest sample that ``y[t]`` reads is ``2t``,
which enters the input register in cycle ``t`` like ``2t + 1``, so the search
adds no cycle to the 18-cycle bound.

Start values
------------

At reset, ``h_reg[1][X][c]`` and ``h_reg[2][Y][c]`` are 65536 (1.0), all other
butterfly taps and all canceller taps are 0, and the update count ``k`` is 0.
The grid offset ``g`` is 0, both error power sums are 0, and no switch has
taken place.

After a clk_rx reset the first used candidate is symbol 0, so the tap-update
gate first opens at the edge that ends cycle 16. The grid search's pending
switch and restore and the error mapping's held errors are loaded again at the
first update phase after the release. Whatever their reset values start in the
pipeline has left it before that edge, so it never reaches a tap register or
``g``, and those reset values are not visible at any port.

Pipeline offsets
----------------

Offsets count clk_rx cycles from the cycle in which symbol ``t`` is in the
input register (cycle ``t``).

=================================================  =========
Event                                              Cycle
=================================================  =========
Canceller taps read for the estimate of ``t``      ``t - 1``
Samples of ``t`` taken by the butterfly line       ``t + 1``
Butterfly taps and ``g`` read for ``y[t]``         ``t + 2``
Taps read for mapping, ``S``, ``P`` and ``j[o]``   ``t + 8``
Update from ``t`` visible in the tap registers     ``t + 17``
Grid change of update ``t`` visible                ``t + 17``
Soft symbol of ``t`` on the output ports           ``t + 8``
=================================================  =========

"Visible at cycle ``n``" means that every update whose visible cycle is ``n`` or
earlier has been applied. The update from symbol ``t`` is written at the clock
edge that ends cycle ``t + 16``, which is 16 cycles after its sample entered
the input register, inside the 18-cycle bound.
