Reference model and test cases
==============================

The reference model in ``model/`` is the executable form of the data path page.
``model/eq_model.py`` steps ``eq_channel`` one clk_rx cycle at a time and keeps
the tap registers exactly as the RTL writes them, so each tap read sees the
registers of the cycle that the pipeline offsets name. It takes the four ADC
words of every receive symbol and the window entry paired with it, and returns
the soft symbols with traces of ``x``, ``y``, the errors used, the mode of every
update, and optionally the taps after every update. A 24,000-symbol run at
``TAPS = 7`` takes about 10 s. The same code runs in floating point without
rounding or saturation (``exact=False``), which we use as the ideal reference
for the word widths.

Two more options serve the loss study and leave the default bit-exact.
``ideal`` names quantization points (listed in ``POINTS``) that are computed
without rounding or saturation while the rest stays integer. ``rounding``
sets the rounding of chosen shifts to floor, or to nearest with ties up, to
even or away from zero. Its default, ``UNBIASED_ROUNDING``, is the design's
rounding of the canceller step and the echo estimate (see Implementation
loss), and ``TRUNCATING`` takes both as floors, as the studies below began.

``model/check_model.py`` compares the model with a plain scalar rewrite of the
data path page over 1,600 symbols at ``TAPS`` = 7, 8, 3 and 4, with invalid
window entries, a strong echo and short acquisition counts so that all three
modes and the saturations are reached. ``MU_CANC`` is 0, 2, 2 and 1 in the
four runs, so the rounding of the canceller step is exercised in three. Its
sample grid search uses trials of 32 updates instead of 512, so that switches
and restores fall inside the run. It prints the number of grid changes, 3
at ``TAPS`` = 3 (two switches and a restore) and 2 at the other lengths. On
commit cf888c2 all nine runs below pass, and each fails as expected with
``--corrupt``, which flips one soft bit. Before the grid search it also failed, from symbol 27 to
800 of each run, on the model run with
``TRUNCATING``, with only the step as a floor, and with the step rounded with
ties up. Note that both were written
from the same reading of the page, so the check catches coding slips but not a
shared misreading.

A fifth run at ``TAPS`` = 3 holds ``chan_on`` clear for the first 301 cycles
(``chan_on_from``), and two more, at ``TAPS`` = 8 and 3, clear it in cycles 560
to 582 and again up to cycle 996 or 999, the cycle before the sample line takes
the oldest sample of the candidate from symbol 1,000. Both sides follow the
selection and soft-symbol rule of the data path page, and the runs pass. With
the model's window fixed at ``t - 2`` these three runs fail, from symbols 301,
585 and 583. The four other runs keep ``chan_on`` set.

Two last runs at ``TAPS`` = 8 start tracking 40 updates after release
(``DD_START`` 160), on channels where output 2 ends its free acquisition a
symbol after and a symbol before output 1, so that row 2 moves once each way
(data path page, Output 2 at the start of tracking). The check also prints
the slaved updates whose ``S`` the bound changed, 78 at ``TAPS`` = 7, 3 at 4
and 24 and 98 in the last two runs. With the model's move taken out, the last
two runs fail from symbol 1,039, and with the bound taken out as well the runs
at ``TAPS`` = 7 and 4 fail from symbols 531 and 51.

Test channel
------------

``model/channel.py`` builds the ADC words. The far end sends uniform random
DP-16QAM through a 2x2 unitary rotation (angle ``theta``, retardation ``phi``
and a common phase), a short T/2-spaced line response, and a raised-cosine
pulse (roll-off 0.2) sampled at a fractional ADC phase. Our own window symbols
come back through a 12-tap T/2-spaced complex response per transmit-to-receive
path, laid out exactly as the canceller taps, so the canceller can reach all
of it. White noise is added, the sum is scaled to 5 ADC steps per 16QAM level
(``LEVEL_STEPS``), and the result is rounded and clipped to 6 bits. The far end
enters with a gain of 0.9, so one of its levels is 4.5 ADC steps, while the
echo is scaled with the full 5.

====================  ================================================
Parameter             Default
====================  ================================================
Line response         1, 0.15 + 0.1j, -0.05 (T/2 spacing)
Echo                  -12 dB against the far-end signal, taps decaying by 0.7
SNR at the ADC        24 dB
ADC steps per level   5
Far-end gain          0.9
====================  ================================================

Test cases
----------

The cases are regenerated with::

   python3 model/gen_cases.py --lag 9 --top-lag 9 9 9 9

``--lag`` is the window lag ``L``: receive symbol ``t`` is paired with window
entry ``t - L``, and entries before the FIFO starts count as zero. It depends
on the testbench's clock phases and must be measured on the RTL, after which
the cases are written again with the measured value. The measured value is 9
for every channel, which is also the default, so ``python3 model/gen_cases.py``
alone writes the committed cases. ``--only`` writes single cases. Every file
begins with a comment line naming its generator.

==============  =========================================================
File            Contents, one line per symbol
==============  =========================================================
``adc.hex``     48 bits ``{adc_y_q, adc_y_i, adc_x_q, adc_x_i}``, earlier sample in the low 6 bits of each
``txw.hex``     9 bits ``{txw_valid, txw_sym}``, the window stream from its first entry
``soft.hex``    24 bits ``{soft_y_q, soft_y_i, soft_x_q, soft_x_i}`` of receive symbol ``t``
``sent.hex``    8 bits, far-end levels expected at receive symbol ``t``: output 1 in [3:0], output 2 in [7:4], coded as ``txw_sym``
``params.txt``  ``name value`` lines: symbols, ``TAPS``, ``L``, register values, ``S`` at release, alignment and model error counts
==============  =========================================================

The testbench counts symbol errors from ``count_from`` to the end. A soft
value decides as 3 if it is at least 16, 1 if at least 0, -1 if at least -16
and -3 otherwise, and the decision is compared with ``sent.hex``. Blind
acquisition leaves each output with a source polarization, a delay and a
multiple of 90 degrees that the model finds over the counting window. These
are given as ``outN_pol``, ``outN_delay`` and ``outN_turns``, and
``outN_errors`` is the model's own count, which a bit-exact RTL run must equal.
Both outputs carry the same transmitted symbol in one clock only where
``out1_delay`` equals ``out2_delay``.

The channel cases of the first table below are run with the reset values of
the interface page, so a channel that is enabled with default registers
behaves as they show:

==============  =====  =========================================
Register        Value  Effect
==============  =====  =========================================
``MU_MMA``      3      acquisition within about 6,000 symbols
``MU_DD``       4
``MU_CANC``     2      canceller settles within the run
``RELEASE``     1024   output 2 slaved for 4,096 symbols after
                       the sample grid search (symbol 10,240)
``DD_START``    3072   tracking from symbol 18,432
==============  =====  =========================================

The reset values were once 8, 6 and 8 for the step shifts and 1024 and 4096
for the counts. With those the workload ends at 11 dB slicer SNR, with 6,831
and 6,955 symbol errors in its 8,000-symbol counting window (model run of the
workload case with those registers and the grid search). With ``RELEASE`` 512, a
channel with ``theta`` 1.1 and ADC phase 0.5625 ended with both outputs on the
same polarization, because output 1 had not settled when output 2 was
released. With 1,024 free updates instead of 2,048, output 2 stayed near
11.7 dB at ADC phases 0.4 and 0.7, because it leaves slaving with the phase
error described under Polarization rotation and tracking began before that
error was gone.

====================  =======  =====================================  ===  ====  ==========
Case                  Symbols  Channel                                S    Grid  Errors
====================  =======  =====================================  ===  ====  ==========
``workload``          30,000   rotation, line response, echo, noise,  2    0     0 and 0
                               ADC phase 0.1
``phase_c1``          22,000   as workload, ADC phase 0.5             2    1     0 and 0
``phase_cm1``         22,000   as workload, ADC phase 0.594           2    1     0 and 0
``rotation_restore``  26,000   theta 0.87, phi 0.9, no common         2    0     0 and 0
                               phase, ADC phase 0, seed 21
``rotation``          18,000   rotation only, no echo, 60 dB SNR      2    0     0 and 0
``saturation``        3,000    far end at gain 0.15, ten times        3    1     399 and 377
                               stronger from symbol 2,000
``taps8_align``       26,144   as workload, theta 0.551, ADC phase    8    0     0 and 0
                               0.281, seed 4, ``TAPS`` = 8
``top``               3,000    four channels, bulk delays 32, 45,
                               64 and 100
``top_tracking``      8,000    as top, ``RELEASE`` 64 and
                               ``DD_START`` 256
``top_restore``       6,600    as top, ADC phase 0.5, theta 0.3,            1
                               0.6, 1.2 and 1.2
``top_limits``        4,000    1,200 silent symbols, a constant             1
                               level to 2,400, then the far end
====================  =======  =====================================  ===  ====  ==========

``S`` is the reflection point at release (for ``saturation``, which ends
before release, that of its last update), Grid the final grid offset
(``grid_offset`` in ``params.txt``), and the errors are those of outputs 1
and 2 in the counting window, all at ``TAPS`` = 3 except ``taps8_align``.
That case is written at ``TAPS`` = 8 whatever ``--taps`` says, and only a
copy of the RTL whose ``TAPS`` is 8 can run it. Output 2 of its channel ends
the free acquisition a symbol after output 1, and the move of row 2 at symbol
18,432 aligns the two. The top cases are compared
bit for bit only. The 3,000 symbols of ``top`` include the first switch of the
grid search at symbol 2,044 but not its end. The ``saturation`` case ends in
the grid-1 trial, hence its grid offset of 1.

``rotation_restore`` is a channel of the rotation sweep (see Rotation sweep)
on which the grid search as first built restored grid 0 and then released
output 2 from its start taps, so that both outputs ended on polarization 1
(model of that version on the same case data). With the present rules it
ends on grid 0 with output 1 on polarization 1 and output 2 on polarization
0, both turned by 90 degrees (``outN_turns`` 1), and with no errors. The
testbench's ``same_symbol`` test checks both. Before a switch kept output 1's
taps (design review, F8) the case ended with output 1 on polarization 0 and
no turn.

The ``saturation`` case is there for the saturating arithmetic. The weak far
end lets the taps grow a little during acquisition, and the step then drives
the butterfly output past 256 in magnitude and the errors to their 8-bit
limits. The case does not converge in its 3,000 symbols, so the testbench
checks it bit for bit and against the model's error counts only. Channel's
``step`` argument gives the symbol of the step and the factors for the far end
and the echo from that symbol on.

Five more cases change ``chan_on`` (``PROGRAM_CASES`` in
``model/gen_cases.py``). Three hold it clear from the release and set it in
cycle ``chan_on_from``, and two clear it in traffic over the ``(clear, set)``
cycle pairs of ``pauses``. ``EqChannel.run`` takes both as arguments. It uses
no candidate and marks no soft symbol valid unless ``chan_on`` is set in every
cycle from ``t + 1 - c`` to ``t + 7`` (data path page, Selection of updates),
and writes zero soft symbols where ``soft_valid`` is low. After a set in cycle
``W`` the first update therefore comes from the first multiple of 4 at or after
``W + c - 1``. The settings, written by the testbench while ``chan_on`` is
clear, stand in ``params.txt`` like those of the other cases, and so do the
pauses.

==================  =======  ====  ========================================  ============  ========  ===========
Case                Symbols  TAPS  Channel                                   Settings      From      Errors
==================  =======  ====  ========================================  ============  ========  ===========
``chan_on_start``   4,000    3     as workload                               reset values  1,002     773 and 832
``canceller_step``  3,000    3     as workload                               ``MU_CANC``   103       395 and 442
                                                                             0
``surge``           3,000    3     far end at gain 0.6, ADC phase 0.5, six   ``R_MMA``     103       448 and 452
                                   times stronger from symbol 2,000, seed    65535,
                                   17                                        ``MU_MMA`` 1
``chan_on_pauses``  3,200    3     as workload                               reset values  8 pauses  387 and 438
``taps8_pauses``    2,600    8     as workload                               reset values  3 pauses  364 and 443
==================  =======  ====  ========================================  ============  ========  ===========

From is ``chan_on_from`` or the number of pauses, and the errors are those of
outputs 1 and 2 over the last 1,000 or 500 symbols. None of the five converges
within its length. ``chan_on_start`` runs 749 updates from symbol 1,004,
including the first switch of the grid search. In ``canceller_step`` every
canceller step keeps its lowest bit. ``surge`` is there for the limits that
``saturation`` does not reach. With ``R_MMA`` at its largest value the MMA asks
for outputs about 2.8 times larger than with the reset value, so the taps grow
toward their limit during acquisition. The step then takes the butterfly output
to -1,342 and 1,241 (the 10-bit output saturates at -512 and 511) and the
phase-B error mapped through the side taps to 288 and -287 against its limits
of 127 and -128. The four output components fall below -512 at 36 candidate
values in all, each component at six or more, and the I part of the mapped
phase-B error passes 127 at 36 to 115 candidates for each output and input
(model run of the case).

``chan_on_pauses`` clears ``chan_on`` for 20 to 31 cycles at eight points. The
sets take every offset modulo 4 from the first candidate after them, so a set
one cycle late or early moves an update. One pause begins while the update from
symbol 1,600 is in flight, and the last two fall on grid 1, after the first
switch (the update from symbol 2,240). ``taps8_pauses`` runs at ``TAPS`` = 8,
with a pause on grid 0 and two on grid 1, after the first switch (the update
from symbol 2,076). The first sets ``chan_on`` again from cycle 2,198, ``t - 2``
of the candidate from symbol 2,200, which is not used because its update reads
``x[2t - 7]``, taken in cycle ``t - 3``. The second sets it from cycle 2,337,
``t - 3`` of the candidate from symbol 2,340, which is used.

``top_tracking`` reaches the decision-directed mode on every channel within a
short run. Its counts differ from the reset values, so the testbench writes
``RELEASE`` and ``DD_START`` over AXI after the channels start. The model runs
with the new counts from symbol 0, which matches the RTL as long as both
writes land before the grid search ends at ``UPDATES`` 1536 (the testbench
reads ``UPDATES`` to check this). Tracking starts at update 1792, that is
symbol 7,168.

The other top cases give each partition a channel of its own
(``SCRIPTED_TOP_CASES`` in ``model/gen_cases.py``). In ``top_restore`` every
channel ends the grid search with a restore at update 1535, and its
``params.txt`` carries ``chanN_restores``. In ``top_limits`` the ADC words are
zero for the first 1,200 symbols, in which the testbench writes ``canc_on`` 0,
``MU_MMA`` 0 and ``R_MMA`` 65535. With a zero input ``y`` and every error are
exactly zero, so no tap moves whatever the registers hold, and the model may
run with the written values from symbol 0. Each channel's samples are then
held at a constant level of 2 ADC steps in X and 2 steps times +1, -1, +j or
-j in Y, which drives output 1's h11 to +2 and its h12 to +2, -2, -2j and +2j
on all three taps, and a far end without echo follows from symbol 2,400.
``chanN_upper_limits`` and ``chanN_lower_limits`` count the parts of row 1's
taps that the model stored at +131071 or -131072.

At ``TAPS`` = 3, while the butterfly stayed on one sample grid, output 1's
main tap ended beside the centre in ``phase_c1`` and ``phase_cm1`` and output 1
converged poorly. With floors in the canceller step and the estimate it made
377 and 15 errors, and with the rounding alone 186 and 0, against the 1e-3
rule. With the sample grid search both cases end on the offset grid and make
no errors on either output, and both outputs carry the same symbol (equal
``outN_delay``). Between symbols 22,000 and 30,000 the workload makes no
symbol errors on either output (``model/gen_cases.py``).

Top-level case
--------------

``model/top_model.py`` models one channel's history window. In clk_tx cycle
``n``, ``txw_sym`` is the symbol that was on ``txsN_sym`` in cycle ``n - D``,
and ``txw_valid`` is low after a clk_tx reset, a write of ``BULK_DELAY``, a
rise of ``CHAN_EN[N]`` or a transmit gap, until ``D`` symbols have been
written since. The top case enables all four channels at once, with bulk delays
32, 45, 64 and 100, and counts clk_tx cycles from the first transmit symbol.
``chanN_txw.hex`` holds the expected window entries (``txw_sym`` 0 while not
valid, which the testbench must not compare), ``chanN_txs.hex`` the port
stream, and ``chanN_adc.hex`` and ``chanN_soft.hex`` the partition's stream.
The window lag of each channel is again a measured value (``--top-lag``), and
the soft outputs appear one cycle later at the top's ports.

Studies
-------

Each study is a script in ``model/`` that prints its table and ends with PASS
or FAIL against its own bound. The studies run the model as the data path page
fixes it, with output 2 reflected about twice the DC group delay of output 1,
the phase-B tap chosen per output and the sample grid search, unless an option
says otherwise. Every study takes ``--taps``. Its default is the length each
study was first run at (7 and 8 for the rotation, 7 for the others, 3 for the
loss study), so the runs at the design's ``TAPS`` = 3 below give ``--taps 3``.
Every study also takes ``--truncate``, which takes the canceller step and the
echo estimate as floors instead of the design's rounding, and the phase sweep
takes ``--no-grid-search``, which keeps the butterfly on the first grid. Many
figures below were made before the rounding or before the grid search. Each
table says which, and only the runs of the present model can be repeated with
the options named. All runs used the default 4 worker processes.

At the design's length the results are these. The first two columns are from
the model before the grid search, with floors and with the rounding, and the
last is the present model, with both. Its rotation and phase sweeps ran on
commit 2edf605, and its width and loss figures come from the search before a
switch kept output 1's taps (design review, F8):

=====================  ===============================  =========================  =========================  ===========================
Study                  Bound                            Floors, no grid search     Rounding, no grid search   ``--taps 3``, the design
=====================  ===============================  =========================  =========================  ===========================
Polarization rotation  no run with misaligned outputs   0 of 7 misaligned, PASS    0 of 7 misaligned, PASS    not run
ADC phase              echo under -30 dB, outputs       -22.7 dB, 1 phase          -30.1 dB, 1 phase          -33.2 dB, 32 of 32
                       aligned, at most 1% symbol       misaligned, 2 over 1%,     misaligned, 1 over 1%,     aligned, none over 1%,
                       errors, at every phase           FAIL                       FAIL                       PASS
Rotation sweep         no channel on one polarization,  not run                    0 of 36, PASS              0 of 36, PASS
                       misaligned or over 1%
Canceller error        residual echo of each            -20.7 dB, PASS             -21.7 dB, PASS             not run
                       polarization under -20 dB
Word widths            loss against floating point      2.82 dB, FAIL              0.35 dB, PASS              0.46 dB, PASS
                       at most 1 dB
Implementation loss    as word widths                   2.82 dB, FAIL              0.35 dB, PASS              0.36 dB, PASS, not
                                                                                                                  run since the search
                                                                                                                  changed
=====================  ===============================  =========================  =========================  ===========================

At the longer lengths the rotation study fails at ``TAPS`` = 8, the
canceller and width studies fail at 7, and the phase sweep misses its echo
bound at 4, 5 and 8 (see each study). The loss against
floating point and most of the residual echo of the truncating model have one
cause, a bias in the floor of the canceller's step, which the design's
rounding removes (see Implementation loss). The misaligned phase and the
error-rate misses of the phase sweep had another, the sample grid at
``TAPS`` = 3, which the grid search removes (see ADC phase).

Polarization rotation
~~~~~~~~~~~~~~~~~~~~~

``python3 model/study_rotation.py --truncate`` runs a rotation with no line response,
echo or canceller error, at 30 dB SNR, 16,000 symbols and ADC phase 0. The
symbol error rate of output 2 is taken over the second half of acquisition
(slaved) and over the first 2,000 symbols after release, at the mapping that
output 2 ends on.

=====  =======  ======  ================  ======================  ====================
TAPS   theta    common  out2 SER, slaved  out2 SER, 2,000 after   outputs
=====  =======  ======  ================  ======================  ====================
7      0        0       0.7842            0.0480                  aligned
7      0.393    0       0.8213            0.2190                  aligned
7      0.785    0       0.8389            0.7760                  aligned
7      1.178    0       0.8940            0.8370                  aligned
7      1.539    0       0.9297            0.8240                  aligned
7      0.785    0.20    0.8511            0.7980                  aligned
7      0.785    0.39    0.8472            0.8370                  aligned
8      0        0       0.0103            0.0000                  aligned
8      0.393    0       0.1885            0.0000                  aligned
8      0.785    0       0.7686            0.8090                  aligned
8      1.178    0       0.9404            0.8980                  aligned
8      1.539    0       0.6196            0.0280                  aligned
8      0.785    0.20    0.8286            0.8510                  aligned
8      0.785    0.39    0.8906            0.8900                  aligned
=====  =======  ======  ================  ======================  ====================

With the grid search the second half of acquisition is the second trial,
which restarts from the start taps, and a restore at the end of it releases
output 2 from its start taps. Both error rates are therefore those of an
output 2 that is still acquiring, and they are far above the figures from
before the search (0.0000 to 0.0469 slaved at ``TAPS`` = 7 without a common
phase). What the study checks is the singularity. Every run ends with the two
outputs on different polarizations and the same symbol, where before the
search the ``TAPS`` = 8 run at common phase 0.39 ended with the outputs a
symbol apart. At ``TAPS`` = 3 the bench's ``rotation`` case (theta 0.7, no
common phase) ends with 0 and 1 errors in 4,000 symbols on the present model.

Before the grid search, ``python3 model/study_rotation.py --taps 3
--truncate`` ran the same seven channels at the design's length and passed,
with no run misaligned.

=======  ======  ================  ======================  ========
theta    common  out2 SER, slaved  out2 SER, 2,000 after   outputs
=======  ======  ================  ======================  ========
0        0       0.0000            0.0000                  aligned
0.393    0       0.0000            0.0000                  aligned
0.785    0       0.0166            0.0060                  aligned
1.178    0       0.0278            0.0050                  aligned
1.539    0       0.0059            0.0020                  aligned
0.785    0.20    0.5293            0.2980                  aligned
0.785    0.39    0.8491            0.8670                  aligned
=======  ======  ================  ======================  ========

The pattern is that of ``TAPS`` = 7. Output 2 is good while slaved without a
common phase and poor with one, and it recovers slowly after release at a
common phase of 0.39. With the rounding, still before the grid search, the
seven runs also passed with no run misaligned. The slaved error rates stayed
within 0.005 of the table, and those after release within 0.017. Neither run
has been repeated with the grid search at ``TAPS`` = 3.

Rotation sweep
~~~~~~~~~~~~~~

``python3 model/study_grid.py`` runs 36 channels through the grid search at
``TAPS`` = 3 with the default registers: ADC phases 0, 0.125 and 0.9375,
``theta`` 0.785, 0.7 and 0.87, ``phi`` 0 and 0.9, and common phase 0 and 0.3,
with echo and noise as in the workload. It scores the last 4,000 symbols as
the phase sweep does and fails a channel whose outputs carry one polarization
or different symbols, or make more than 40 errors. Its default length of
26,144 symbols is the 20,000 of the phase sweep plus the 6,144 symbols that
the search adds ahead of ``RELEASE``, so that each channel has as long after
the search as the runs without it. ``--symbols`` and ``--no-grid-search``
change the length and keep the butterfly on the first grid.

====================================  =======  ================  ==========  =======  ========
Run                                   Symbols  One polarization  Misaligned  Over 1%  Failed
====================================  =======  ================  ==========  =======  ========
first version of the search           20,000   10                2           5        17 of 36
first version of the search           26,144   5                 1           3        9 of 36
no search (``--no-grid-search``)      20,000   0                 0           5        5 of 36
no search (``--no-grid-search``)      26,144   0                 0           0        0 of 36
trials from the start taps            26,144   1                 0           0        1 of 36
present search                        20,000   0                 0           13       13 of 36
present search, the default           26,144   0                 0           0        0 of 36
====================================  =======  ================  ==========  =======  ========

The first version tried grid 0 and then grid 1, with the canceller starting
from zero in the first trial, and released output 2 at the end of the search.
Its rows come from that model with the same channels and scoring. The next
version had the present order and counts but started each trial from the
start taps. Its one failure was phase 0, ``theta`` 0.7, ``phi`` 0, common
0.3, where grid 1 was kept with error powers of 600,860 against 655,983 and
both outputs ended on polarization 0. The two rows of the present search ran
on commit 2edf605. At 20,000 symbols it puts no channel on one polarization
or misaligned, but tracking starts at symbol 18,432, inside the scoring
window, and 13 channels end with 43 to 320 errors on output 2. At the default
length every channel passes and keeps grid 0.

The miss came from the trials, not from the grids. Near ``theta`` = pi/4 a
trial of 512 updates from the start taps can end before output 1 has
separated the two polarizations. On the failing channel the share of
polarization 0 in output 1 wandered between 0.35 and 0.78 in both trials, so
the error powers measured how far the separation had got. Grid 1 is the
poorer grid there (a decision-directed error power of about 150 to 280 on
output 1, against 33 to 45 on grid 0), and with the search forced to grid 0
the channel passes. Three changes were tried on both sweeps:

================================================  ==============  =====================================
Change                                            Rotation sweep  Phase sweep at ``TAPS`` = 3
================================================  ==============  =====================================
none (trials from the start taps)                 1 of 36         PASS, -31.8 dB
power over the last quarter of each trial         1 of 36         PASS
grid 0 kept unless grid 1 is lower by 1/8         0 of 36         PASS, but grid 1 at only 4 phases,
                                                                  main tap off centre at 7, and 4 and
                                                                  10 errors at phase 0.5
a switch keeps output 1's taps, row 2 restarts    0 of 36         PASS, -33.2 dB, grid 1 at 14 phases,
                                                                  main tap on centre at every phase
================================================  ==============  =====================================

With the last quarter the failing channel's ratio ``P[0] / P[1]`` only rose
to 0.963. The margin passed the sweep only narrowly, with the failing
channel's ratio at 0.916 against a threshold of 0.889, and it moved the phase
sweep's main tap off the centre.
With output 1 going on from its own taps the failing channel's ratio is
1.405, and the lowest of the 36 is 1.025 (phase 0.125, ``theta`` 0.87,
``phi`` 0.9, no common phase), so the design takes that change. The rows of
the three changes are model trials on the search before it. The search
before it, the margin and the kept taps also passed all 36 channels with
channel seed 22 instead of 21.

ADC phase
~~~~~~~~~

``python3 model/study_phase.py --taps T`` sweeps the ADC phase over one symbol
in 1/32 steps on the workload channel (26,144 symbols, the 20,000 of the
earlier runs plus the 6,144 that the grid search adds ahead of ``RELEASE``
and ``DD_START``). The residual echo is
taken at the butterfly output, on the grid that the butterfly ends on, where
echo outside the signal band no longer counts, against one 16QAM level. The
bound is -30 dB, 6 dB under the channel noise, so that the echo costs at most
1 dB of SNR. Outputs are aligned when they carry the two polarizations of the
same symbol, and a phase fails on errors when either output makes more than 40
symbol errors in the last 4,000. ``--no-grid-search`` keeps the butterfly on
the first grid, ``--float`` runs the floating-point form, and
``--reflection``, ``--release`` and ``--dd-start`` change the reflection rule
and the two counts.

The first row is the present model at the design's length, run on commit
2edf605. The second is the search with trials from the start taps, and the
third the first version of the search (grid 0 tried first, output 2 released
at the end of the search) at 20,000 symbols. The rows with floors come from
the model before the rounding, and those without the search from the model
before the grid search, all at 20,000 symbols. Only the first row and the
``TAPS`` = 8 rows with the rounding were run on the present model, the
``TAPS`` = 8 rows on commit 6341308.

=====  ===========================================  ===========  ==========  ================  ==============
TAPS   Run                                          Aligned      Worst echo  Phases over 1%    Echo under
                                                                                               -30 dB
=====  ===========================================  ===========  ==========  ================  ==============
3      rounding and grid search, the design         32 of 32     -33.2 dB    0                 32 phases
3      rounding, trials from the start taps         32 of 32     -31.8 dB    0                 32 phases
3      rounding, first version of the search        32 of 32     -32.1 dB    0                 32 phases
3      floors, grid search                          32 of 32     -25.6 dB    0                 17 phases
3      rounding, no search                          31 of 32     -30.1 dB    1 (0.562)         32 phases
3      floating point, no search                    31 of 32     -32.1 dB    0                 32 phases
3      floors, no search                            31 of 32     -22.7 dB    2 (0.531, 0.562)  7 phases
3      floors, search, ``RELEASE`` 1536,            32 of 32     -24.7 dB    3 (0.156, 0.188,  13 phases
       ``DD_START`` 3584                                                     0.688)
7      floors, grid search                          32 of 32     -27.2 dB    0                 9 phases
8      rounding and grid search, the design         32 of 32     -29.2 dB    0                 30 phases
8      rounding, no search                          32 of 32     -29.9 dB    0                 30 phases
8      floors, grid search                          31 of 32     -24.3 dB    1 (0.375)         5 phases
=====  ===========================================  ===========  ==========  ================  ==============

The group-delay rule of the reflection point is the design's. Runs from
before the grid search with the energy-centre rule (``--reflection energy``)
aligned the outputs at only 18 of 32 phases at ``TAPS`` = 3 and 17 at 7. The
energy centre of row 1 stays at ``c`` at every phase, so that rule gives ``S``
= ``2c`` throughout and behaves exactly like a fixed reflection. From about
phase 0.31 to 0.75 output 1 then took the symbol beside the centre sample by
a phase slope across taps ``c - 1`` to ``c + 1`` whose energy is symmetric
about ``c``. Reflecting those taps about ``c`` reverses the slope, so output 2
took the symbol on the other side. These runs were not repeated.

In the design run the search keeps the first grid at 18 phases (0 to 0.312
and 0.781 to 0.969) and the second at 14, output 1's main tap ends on the
centre at every phase, and no output makes a symbol error in the last 4,000
symbols. The worst echo is at phase 0.375. With trials from the start taps
the search kept the first grid at 16 phases, and phase 0.906 ended with 12
errors on output 2 and the worst echo of -31.8 dB. That model at 20,000
symbols also aligned all 32 phases, but 9 phases ended with 43 to 226 errors
on output 2 and the worst echo was -27.4 dB, because tracking then starts at
symbol 18,432. Without the search and with floors the main tap ended
on tap 2 from phase 0.438 to 0.531 and on tap 0 from 0.562 to 0.656, and at
0.562 the outputs were misaligned with 156 and 210 errors. With the rounding
but no search, phase 0.562 still ended misaligned with 28 and 108 errors, and
the floating-point form did the same with 38 and 16, so the misalignment is
not a word-width effect. Longer slaving after the first version of the search
(the floors row with ``RELEASE`` 1536) left output 2 with more errors at three
phases. That row moved ``RELEASE`` alone, so the chosen grid had 512 slaved
updates and 2048 free ones, where the present rule gives 1024 and 2048.

The other lengths that the RTL accepts were swept at three rotations with
``python3 model/study_phase.py --taps T --theta THETA`` on commit 6341308
(``phi`` 0.9 and common phase 0.3 as in the default channel). Every run
aligns all 32 phases, and no output makes more than 40 errors in the last
4,000 symbols. Moved is the number of phases at which the first tracking
update moved row 2 (data path page, Output 2 at the start of tracking).

=====  =======  ===========  ==============  ============  ==================  =====
TAPS   theta    Aligned      Phases over 1%  Worst echo    Echo under -30 dB   Moved
=====  =======  ===========  ==============  ============  ==================  =====
4      0.6      32 of 32     0               -28.8 dB      29 phases           4
4      0.551    32 of 32     0               -28.9 dB      29 phases           4
4      1.406    32 of 32     0               -33.9 dB      32 phases           5
5      0.6      32 of 32     0               -29.9 dB      31 phases           0
5      0.551    32 of 32     0               -30.4 dB      32 phases           0
5      1.406    32 of 32     0               -31.6 dB      32 phases           0
6      0.6      32 of 32     0               -31.1 dB      32 phases           0
6      0.551    32 of 32     0               -31.4 dB      32 phases           0
6      1.406    32 of 32     0               -32.2 dB      32 phases           0
7      0.6      32 of 32     0               -32.1 dB      32 phases           0
7      0.551    32 of 32     0               -32.1 dB      32 phases           0
7      1.406    32 of 32     0               -34.5 dB      32 phases           0
8      0.6      32 of 32     0               -29.2 dB      30 phases           1
8      0.551    32 of 32     0               -30.6 dB      32 phases           1
8      1.406    32 of 32     0               -29.5 dB      31 phases           0
=====  =======  ===========  ==============  ============  ==================  =====

At ``TAPS`` = 3 the rules do not act, and the three rotations give -33.2,
-34.2 and -34.6 dB with every phase aligned and no errors. The echo bound is
still missed at ``TAPS`` = 4 (phases 0.812 to 0.875, after row 2 has moved a
symbol later), at 5 (-29.9 dB at phase 0.875, theta 0.6) and at 8 (-29.9 and
-29.2 dB at phases 0.719 and 0.750 with theta 0.6, -29.5 dB at 0.031 with
1.406). The worst ``TAPS`` = 8 echo is the same as before the rules, and we
have not changed the canceller for these lengths. At ``TAPS`` =
8 the move acts at phase 0.781 of the default channel, and without the
search all 32 phases are aligned with the echo at -29.9 dB at phase 0.906.

Before the bound of ``S`` and the move of row 2 (main at b695ada, the same
commands), ``TAPS`` = 6 and 7 passed on alignment and errors, and the other
lengths did not. At ``TAPS`` = 8 phase 0.781 ended with output 2 a symbol
before output 1 at theta 0.6 and 0.551. Output 1 held its delay throughout,
and output 2, released from the reflection, slid a whole symbol in its free
acquisition. It starts from a reflection that is right only to half a tap
(``S`` 8 where output 1's DC group delay was 3.75 taps) and with a phase error
of twice the common phase, and an 8-tap filter leaves it room to slide. The
channel at phase 9/32 did the same at theta 0.551 and 1.406 with channel
seeds 4, 20, 24 and 25 of the 40 tried, and aligned at all four with no common
phase. At ``TAPS`` = 4 and 5, 1 to 5 phases a rotation ended with output 2 on
the edge of its filter (``S`` 2 with output 1's main tap at 2, its DC group
delay 1.2) and 1,148 to 3,429 errors, with the echo up to -17.9 dB. Each rule
alone leaves misses. In model trials whose code was not kept, the bound alone
left 4 of the 80 seeded channels at ``TAPS`` = 8 and phase 9/32 misaligned,
and a move alone left output 2 on the edge in 12 of the 192 runs at ``TAPS``
= 4 and 5. A move at every free or tracking update swung row 2 back and
forth while output 2 was still acquiring, hence the single move.

We chose the search over a slip that moves the taps when output 1's energy or
DC group delay sits beside the centre. Runs of a slip on the side-tap energy
(16 updates in a row, then one tap and the other grid) left 4 of the 32 phases
misaligned or over 1%, because the slips came only after 9,000 to 12,000
symbols. A slip on
the group delay moved the taps the wrong way at phase 0.594, where output 1
had taps of about 4, 46 and -19 (``S`` = 0) with its energy on the centre.
In model runs with each grid held fixed, the better grid ended 1 to 8 dB above
the other in slicer SNR at 12,000 symbols, and output 1's error power already
differed by 10 to 50% between the grids from symbol 1,000 on wherever the
choice mattered. These slip and fixed-grid runs were model trials with floors
whose code was not kept.

The two changes act on different misses. The rounding removes most of the
residual echo, and the grid search removes the misaligned phase and the error
rates over 1%. With both, the echo lies between -31.8 dB (phase 0.906) and
-43.0 dB (phase 0) in the design run. With floors the search alone
moved the worst echo from -22.7 to -25.6 dB, and the rounding alone moved it
to -30.1 dB.

Canceller error while slaved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/study_canceller.py --truncate`` keeps output 2 slaved for a whole run of
12,000 symbols at ``TAPS`` = 7 and compares the per-output phase-B tap with one
choice shared by both outputs (the larger 2x2 tap matrix). The residual echo of
each receive polarization is measured alone at the butterfly output, on the
grid that the butterfly ends on.

======  ==========  ============  ============  ==============================
Phase   Phase B     Residual X    Residual Y    ``(j1, j2)``, last 200 updates
======  ==========  ============  ============  ==============================
0       per output  -24.5 dB      -24.3 dB      (2, 4), (4, 2), (4, 4)
0       shared      -24.6 dB      -23.9 dB      (2, 2), (4, 4)
0.25    per output  -26.0 dB      -24.8 dB      (2, 2), (2, 4), (4, 2)
0.25    shared      -26.1 dB      -25.2 dB      (2, 2), (4, 4)
0.5     per output  -24.2 dB      -24.4 dB      (2, 4), (4, 2), (4, 4)
0.5     shared      -24.2 dB      -24.2 dB      (2, 2), (4, 4)
0.75    per output  -25.0 dB      -21.9 dB      (2, 2), (4, 2)
0.75    shared      -25.0 dB      -22.4 dB      (2, 2)
======  ==========  ============  ============  ==============================

The per-output choice is not better than the shared one at these phases, and
the two differ by at most 0.5 dB. With the shared choice both outputs always
map through the same side, while with the per-output choice the two outputs
took different sides at every phase. What it keeps is a phase-B error term for
both receive polarizations when the energies tie. The differences stay small
because the canceller error also flows through tap ``c`` on phase A. Before the
grid search the study failed its -20 dB bound on Y at phases 0.25 and 0.5
(-17.3 to -19.1 dB). With the search the worst residual is -21.9 dB.

Before the grid search, at the design's length (``python3
model/study_canceller.py --taps 3 --truncate``, and without ``--truncate`` for
the rounding), the study passed with either choice. It has not been repeated
with the search.

======  ==========  ==========  ==========  ==============  ==========  ==========
Phase   Phase B     Residual X  Residual Y  ``(j1, j2)``    X, design   Y, design
======  ==========  ==========  ==========  ==============  ==========  ==========
0       per output  -28.4 dB    -26.0 dB    (2, 0), (2, 2)  -30.1 dB    -28.3 dB
0       shared      -28.3 dB    -26.0 dB    (2, 2)          -30.0 dB    -28.2 dB
0.25    per output  -23.9 dB    -21.8 dB    (2, 2)          -26.1 dB    -23.4 dB
0.25    shared      -23.9 dB    -21.9 dB    (2, 2)          -26.1 dB    -23.4 dB
0.5     per output  -22.1 dB    -20.7 dB    (2, 2)          -24.3 dB    -21.7 dB
0.5     shared      -22.6 dB    -21.2 dB    (2, 2)          -24.0 dB    -22.2 dB
0.75    per output  -25.9 dB    -27.4 dB    (0, 0)          -28.6 dB    -28.6 dB
0.75    shared      -25.9 dB    -27.9 dB    (0, 0)          -28.9 dB    -28.5 dB
======  ==========  ==========  ==========  ==============  ==========  ==========

With only taps 0 and 2 beside the centre, both outputs nearly always take the
same side, so the two choices differ by at most 0.5 dB. The rounding lowers the
residual by 1.0 to 3.0 dB here, much less than in the phase sweep, where
output 2 is released.

Word widths
~~~~~~~~~~~

``python3 model/study_widths.py --truncate`` runs the integer model and its floating-point
form on the same ADC words (workload channel, ``TAPS`` = 7, 20,000 symbols) and
compares the slicer SNR of each output over the last 4,000 symbols.

======  ================  ================  =======  ======================
Phase   Integer SNR       Float SNR         Loss     Saturated ``e``
======  ================  ================  =======  ======================
0       22.6, 23.8 dB     25.4, 25.5 dB     2.79 dB  2.5e-3
0.25    22.2, 23.4 dB     22.9, 19.2 dB     0.70 dB  2.5e-3
0.75    20.8, 22.7 dB     23.3, 24.0 dB     2.53 dB  2.2e-3
======  ================  ================  =======  ======================

No ``x``, ``y``, ``h_reg`` or ``c_reg`` value reaches its limit, and the error
saturates only in acquisition, where the multimodulus error of a large ``y``
exceeds 8 bits. With floors the integer model loses up to 2.8 dB against
floating point, above the 1 dB bound, so the study fails, as it did before the
grid search (2.93 dB). The two forms choose their grid each from their own
error power, and at phase 0.25, where the grids are about equally good, the
floating-point form ended with output 2 at 19.2 dB, so that row's loss says
little. Trials without echo, and with rounding to nearest in the butterfly
update, the ``hm`` view and ``y``, did not remove the loss (they were not kept
as scripts). The loss study below finds the cause in the canceller.

At ``TAPS`` = 3 the present model (``python3 model/study_widths.py --taps 3``)
passes with a loss of 0.46 dB. At 20,000 symbols output 2 has tracked for
only 1,568 symbols, and it ends near 15.5 dB with up to 55 errors in the last
4,000. With ``--symbols 26144``, as long after the search as the earlier
runs, the loss is 0.68 dB (outputs 1 and 2 at 24.2 to 24.9 and 19.4 to 24.6
dB, echo -35.5 to -41.4 dB, no symbol errors), and the study passes. The
table below is from the first version of the search at 20,000 symbols, which
passed with 0.36 dB. It gives outputs 1 and 2, and the residual echo at the
butterfly output as in the phase sweep. No ``x``, ``y``, ``h_reg`` or
``c_reg`` value saturates, and 2.3e-3 to 2.5e-3 of the errors do.

======  ==============  ==============  =======  ==========  ==========
Phase   Integer SNR     Float SNR       Loss     Echo        Echo, float
======  ==============  ==============  =======  ==========  ==========
0       24.1, 24.5 dB   24.5, 24.8 dB   0.36 dB  -43.2 dB    -43.6 dB
0.25    20.4, 20.6 dB   20.7, 20.8 dB   0.34 dB  -31.1 dB    -31.5 dB
0.75    23.1, 19.4 dB   23.4, 19.6 dB   0.36 dB  -32.1 dB    -32.9 dB
======  ==============  ==============  =======  ==========  ==========

Before the grid search the same study failed with floors
(``--truncate``) and passed with the rounding:

======  ==============  ==============  =======  ==========  ==============  =======  ==========
Phase   Integer SNR     Float SNR       Loss     Echo        Design SNR      Loss     Echo
======  ==============  ==============  =======  ==========  ==============  =======  ==========
0       22.8, 23.9 dB   24.9, 25.0 dB   2.13 dB  -31.8 dB    24.6, 24.7 dB   0.33 dB  -44.2 dB
0.25    21.4, 18.3 dB   24.2, 18.9 dB   2.79 dB  -26.5 dB    23.8, 18.7 dB   0.33 dB  -31.2 dB
0.75    19.6, 19.9 dB   22.4, 20.9 dB   2.82 dB  -26.6 dB    22.1, 20.5 dB   0.35 dB  -38.0 dB
======  ==============  ==============  =======  ==========  ==============  =======  ==========

The floating-point model then left -45.3, -32.1 and -39.3 dB of echo at the
three phases. No saturation changed with the rounding.

Implementation loss
~~~~~~~~~~~~~~~~~~~

``python3 model/study_loss.py`` runs the width study's channel (seed 51, ADC
phases 0, 0.25 and 0.75, 20,000 symbols) at ``TAPS`` = 3 and makes one
quantization point ideal at a time, that is computed without rounding or
saturation while every other point stays as the model has it. The loss is
that of the worse output against floating point over the last 4,000 symbols,
and the residual echo is taken at the butterfly output as in the phase sweep.
The soft output row is the integer run measured on the 6-bit soft symbols
instead of ``y``. With ``--truncate`` every row starts from floors of the
canceller step and the echo estimate. The table below is that run on the
model before the grid search, which found the cause of the loss. The
design's own run follows under Rounding fix.

====================  =====================================  ================  ===================
Point made ideal      Quantization with ``--truncate``       Loss (dB) at 0,   Residual echo (dB)
                                                             0.25, 0.75
====================  =====================================  ================  ===================
none (truncating)                                            2.13, 2.79, 2.82  -31.8, -26.5, -26.6
soft output           ``sat_6((v + 2) >>> 2)``               2.49, 3.04, 2.99
``canceller_taps``    ``cm = c_reg >>> 6``                   2.11, 2.81, 2.82  -30.7, -26.0, -25.9
``echo``              ``acc >>> 6`` of the estimate          1.50, 2.42, 2.60  -31.8, -26.4, -26.6
``x``                 ``sat_8`` and saturating negation      2.13, 2.79, 2.82  -31.8, -26.5, -26.6
``butterfly_taps``    ``hm = h_reg >>> 6``                   2.12, 2.80, 2.82  -31.6, -26.5, -26.5
``y``                 ``sat_10(acc >>> 8)``                  2.34, 2.91, 2.91  -31.5, -26.4, -26.6
``error``             MMA ``>>> 13``, ``sat_8`` of errors    2.07, 2.69, 2.76  -31.8, -26.8, -26.6
``update``            butterfly step ``>>> mu``              2.20, 2.79, 2.92  -31.6, -26.7, -26.6
``h_reg``             ``sat_18``                             2.13, 2.79, 2.82  -31.8, -26.5, -26.6
``energy``            ``a = hm >>> 4`` for ``S`` and ``j``   2.13, 2.78, 2.82  -31.8, -26.6, -26.6
``mapped_error``      ``eA``, ``eB``: ``>>> 10``, ``sat_8``  2.86, 3.81, 4.00  -29.3, -24.9, -24.4
``canceller_update``  canceller step ``>>> muc``             0.88, 0.77, 0.59  -43.7, -31.2, -38.2
``c_reg``             ``sat_16``                             2.13, 2.79, 2.82  -31.8, -26.5, -26.6
all (floating point)                                         0, 0, 0           -45.3, -32.1, -39.3
====================  =====================================  ================  ===================

Only two points matter. The larger is the canceller step,
``(eA * conj(s)) >>> muc``, which truncates toward minus infinity. Every step
is then low by 3/8 of a ``c_reg`` LSB on average at ``MU_CANC`` = 2, on I and
Q of all 48 canceller taps, whatever the error. The taps drift down until the
mean step balances the drift, and that needs a mean error correlated with the
transmit symbols, which is residual echo. We expect the offset to be largest
where the loop gain is low, such as on the phase-B taps, whose error comes
through the small side taps of the butterfly (``eB``). Making the step exact recovers 1.2 to
2.2 dB and lowers the echo by 5 to 12 dB. Making the mapped error exact
instead makes things worse (4.0 dB), because a fractional error gives the
step a uniform fraction, and the floor then drops nearly half an LSB.

The second is the canceller's estimate ``acc >>> 6``, which is low by half an
LSB on average. ``x`` then carries a DC offset of about +0.5 (a quarter ADC
step) on I and Q of both polarizations. The butterfly passes it at its DC gain
of about 3.5, which puts an offset of about 1.8 on ``y``, against a level of
32 and a noise of about 16 per component at 25 dB SNR. Making the estimate
exact recovers 0.2 to 0.6 dB. The floor of ``y`` gives an offset of -0.5 that
partly cancels it, which is why making ``y`` alone exact adds 0.1 to 0.2 dB of
loss. No other point moves the loss by more than about 0.1 dB, which is the
spread of one 4,000-symbol window.

A drift of this kind does not average out with time and grows with the step
shift, because a smaller step needs a larger error to balance the same
drift. The width study shows both (``--mu-canc`` sets ``MU_CANC`` and
``--symbols`` the run length):

================================================  ================  ==================  ===================
Run (``python3 model/study_widths.py --taps 3``)  Loss              Worst echo          Worst echo, float
================================================  ================  ==================  ===================
``--mu-canc 1 --truncate``                        1.87 dB           -34.1 dB            -38.9 dB
``--truncate`` (``MU_CANC`` = 2)                  2.82 dB           -26.5 dB            -32.1 dB
``--mu-canc 3 --truncate``                        6.17 dB           -19.4 dB            -26.6 dB
``--mu-canc 4 --truncate``                        7.38 dB           -13.8 dB            -22.3 dB
``--symbols 40000 --truncate``                    4.62 dB           -26.5 dB            -42.7 dB
================================================  ================  ==================  ===================

Over 40,000 symbols the floating-point echo keeps falling, to between -42.7
and -46.0 dB, while the integer echo stays between -26.5 and -31.0 dB and the
loss grows. Note that the reset value of ``MU_CANC`` (8) is far beyond this
range. The test channel builds its echo from the same window entries that the
model is given, so the pairing of transmit symbols with the window is right by
construction, and we did not vary it.

Rounding fix
^^^^^^^^^^^^

The design removes both biases where they arise:

* The canceller step is rounded to nearest with ties to even,
  ``round(eA * conj(s) / 2^muc)``, and likewise for ``dB``. Ties are
  frequent, because the products are integers, so rounding with ties up
  would still leave a drift of 1/8 LSB at ``MU_CANC`` = 2. With ties to even
  the mean error is zero whatever the distribution of the products.
* The estimate becomes ``echo = (acc + 32) >>> 6``.

In the model this is ``UNBIASED_ROUNDING``, the default, which the data path
page, the RTL and ``model/check_model.py`` follow. ``python3 model/study_loss.py``
repeats the table on the design, with the grid search:

====================  ================  ===================
Point made ideal      Loss (dB) at 0,   Residual echo (dB)
                      0.25, 0.75
====================  ================  ===================
none (the design)     0.36, 0.34, 0.36  -43.2, -31.1, -32.1
soft output           0.57, 0.45, 0.51
``canceller_taps``    0.34, 0.32, 0.33  -44.1, -31.0, -32.2
``echo``              0.18, 0.28, 0.25  -43.7, -31.0, -32.2
``x``                 0.36, 0.34, 0.36  -43.2, -31.1, -32.1
``butterfly_taps``    0.37, 0.35, 0.37  -43.4, -31.1, -32.1
``y``                 0.27, 0.30, 0.30  -43.6, -31.1, -32.1
``error``             0.29, 0.34, 0.38  -44.0, -31.0, -31.8
``update``            0.41, 0.38, 0.41  -43.3, -31.0, -32.1
``h_reg``             0.36, 0.34, 0.36  -43.2, -31.1, -32.1
``energy``            0.39, 0.32, 0.30  -43.6, -31.2, -32.3
``mapped_error``      0.35, 0.34, 0.28  -43.4, -31.1, -32.2
``canceller_update``  0.39, 0.35, 0.37  -43.2, -31.1, -32.0
``c_reg``             0.36, 0.34, 0.36  -43.2, -31.1, -32.1
all (floating point)  0, 0, 0           -43.6, -31.5, -32.9
====================  ================  ===================

The loss is at most 0.36 dB, and the echo lies within 0.8 dB of floating
point. Before the grid search the same run gave 0.33, 0.33 and 0.35 dB and
-44.2, -31.2 and -38.0 dB. The floating-point reference moved as much (at
phase 0.25 from 24.2 and 18.9 dB to 20.7 and 20.8 dB, and its echo at 0.75
from -39.3 to -32.9 dB), because the search is its only change, so the loss
stays where it was.
No point made ideal changes the loss by more than 0.18 dB (the estimate's own
rounding at phase 0), so no further width is worth changing. The soft output
costs another 0.1 to 0.2 dB, which is the 6-bit soft symbol's own rounding
and lies outside the adaptation loop.

The runs below, of the width study at other step shifts and lengths, were
made before the grid search and have not been repeated.

================================================  ================  ===================
Run (``python3 model/study_widths.py --taps 3``)  Loss              Worst echo
================================================  ================  ===================
``--mu-canc 1``                                   1.80 dB           -37.4 dB
(default, ``MU_CANC`` = 2)                        0.35 dB           -31.2 dB
``--mu-canc 3``                                   0.75 dB           -25.8 dB
``--mu-canc 4``                                   1.01 dB           -22.0 dB
``--symbols 40000``                               0.40 dB           -42.7 dB
================================================  ================  ===================

With the rounding the echo stays within 0.3 to 2.3 dB of floating point at every
step shift. Two losses are over 1 dB. At ``MU_CANC`` = 4 output 2 at phase 0
ends 1.01 dB short, while both models are still converging (the float run
ends at 21.9 dB). At ``MU_CANC`` = 1 output 2 at phase 0.25 ends at 19.4 dB
against 21.2 dB, with the echo within 2.1 dB of floating point. We have not
looked into either further.

At ``TAPS`` = 7 the rounding removes the loss as well, but one run shows how
much a single acquisition can move the figure. With ``--taps 7`` output 2 at
phase 0 acquired late and was still converging at the end of the 20,000
symbols (21.3 dB against 25.7 dB), so that run fails at 4.47 dB while the
other phases lose 0.62 and 0.48 dB. Over 32,000 symbols the truncating model
loses 3.26 dB and the design 0.65 dB:

==================================================  =========  ================  ===================
Run (``python3 model/study_widths.py --taps 7``)    Loss       Echo              Echo, float
==================================================  =========  ================  ===================
``--symbols 32000 --truncate``                      3.26 dB    -28.3 to -31.6    -32.4 to -38.9
``--symbols 32000``                                 0.65 dB    -32.1 to -40.6    -32.4 to -38.9
==================================================  =========  ================  ===================

The RTL leaves every width as it is:

====================  ==================================  ==========================================================
Module                Signal                              Change
====================  ==================================  ==========================================================
``error_mapping``     ``round_i``, ``round_q``            A round bit beside each step of ``chain_i[0]`` and
                                                          ``chain_q[0]``, which keep ``unshifted_i >>>
                                                          canceller_shift`` of the product that the grid offset
                                                          selects for each tap phase. It is 1 when the dropped bits exceed
                                                          half an LSB, or equal it and the kept LSB is 1, and 0 at
                                                          a shift of 0. It moves down the step chain with its step
                                                          and leaves as ``step_round_i`` and ``step_round_q``.
``tap_update``        ``c_i``, ``c_q``                    The round bit is the carry-in of the tap adder, so the
                                                          17-bit sum is ``c_reg + rne(step, muc)``.
``echo_canceller``    ``total_i``, ``total_q``            The sum over the symbol lags starts at 32 instead of 0,
                                                          so ``echo_i = total_i[16:6]`` is ``(acc + 32) >>> 6``.
                                                          The 17 bits hold, because ``acc`` stays within 36,864.
====================  ==================================  ==========================================================

We carry the round bit to the tap adder instead of adding it after the shift,
because an increment there would follow the barrel shifter in the same cycle.
In trial placements of ``eq_channel`` (``make report`` in a build folder of
its own, functional mode at SS) the partition still meets setup at 1.5 GHz:

=========================================  ==================  ==================
Figure                                     Before the change   With the rounding
=========================================  ==================  ==================
Setup WNS                                  8.2 ps              8.7 ps
Worst slack into ``c_i``, ``c_q``          14.7 ps             22.4 ps
Worst slack into the round bits                                38.3 ps
Worst slack into ``echo_i``, ``echo_q``    10.7 ps             13.2 ps
Placed cells                               82,724              85,330
=========================================  ==================  ==================

With the sample grid search as well, a trial placement made in the same way
meets setup with 9.7 ps to spare at 85,765 cells and 67.4% utilization (82,803 cells after
synthesis). Its worst paths run from the canceller taps into the estimate's
partial sums.
