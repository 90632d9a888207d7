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

``model/check_model.py`` compares the model with a plain scalar rewrite of the
data path page over 1,600 symbols at ``TAPS`` = 7, 8, 3 and 4, with invalid
window entries, a strong echo and short acquisition counts so that all three
modes and the saturations are reached. It passes, and it fails as expected
with ``--corrupt``, which flips one soft bit. Note that both were written
from the same reading of the page, so the check catches coding slips but not a
shared misreading.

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

All channel cases are run with these register values, which differ from the
reset values in the interface page:

==============  =====  =========================================
Register        Value  Effect
==============  =====  =========================================
``MU_MMA``      3      acquisition within about 6,000 symbols
``MU_DD``       4
``MU_CANC``     2      canceller settles within the run
``RELEASE``     1024   output 2 slaved for 4,096 symbols
``DD_START``    3072   tracking from symbol 12,288
==============  =====  =========================================

With the reset values of the interface page (step shifts 8, 6 and 8, counts
1024 and 4096) the workload ends at 11 dB slicer SNR, with 6,132 and 6,104
symbol errors in its 8,000-symbol counting window. With ``RELEASE`` 512, a
channel with ``theta`` 1.1 and ADC phase 0.5625 ended with both outputs on the
same polarization, because output 1 had not settled when output 2 was
released. With 1,024 free updates instead of 2,048, output 2 stayed near
11.7 dB at ADC phases 0.4 and 0.7, because it leaves slaving with the phase
error described under Polarization rotation and tracking began before that
error was gone.

================  =======  =====================================  ===  ==========
Case              Symbols  Channel                                S    Errors
================  =======  =====================================  ===  ==========
``workload``      24,000   rotation, line response, echo, noise,  2    0 and 0
                           ADC phase 0.1
``phase_c1``      16,000   as workload, ADC phase 0.5             1    377 and 0
``phase_cm1``     16,000   as workload, ADC phase 0.594           0    15 and 0
``rotation``      12,000   rotation only, no echo, 60 dB SNR      2    0 and 0
``saturation``    3,000    far end at gain 0.15, ten times        2    422 and 414
                           stronger from symbol 2,000
``top``           3,000    four channels, bulk delays 32, 45,
                           64 and 100
``top_tracking``  4,000    as top, ``RELEASE`` 256 and
                           ``DD_START`` 512
================  =======  =====================================  ===  ==========

``S`` is the reflection point at release and the errors are those of outputs
1 and 2 in the counting window, all at ``TAPS`` = 3. The top cases are compared
bit for bit only.

The ``saturation`` case is there for the saturating arithmetic. The weak far
end lets the taps grow a little during acquisition, and the step then drives
the butterfly output past 256 in magnitude and the errors to their 8-bit
limits. The case does not converge in its 3,000 symbols, so the testbench
checks it bit for bit and against the model's error counts only. Channel's
``step`` argument gives the symbol of the step and the factors for the far end
and the echo from that symbol on.

``top_tracking`` reaches the decision-directed mode on every channel within a
short run. Its counts differ from the reset values, so the testbench writes
``RELEASE`` and ``DD_START`` over AXI after the channels start. The model runs
with the new counts from symbol 0, which matches the RTL as long as both
writes land before ``UPDATES`` reaches 256 (the testbench reads ``UPDATES``
to check this). Tracking starts at update 512, that is symbol 2,048.

At ``TAPS`` = 3 the main tap of output 1 lies on the last tap of the filter in
``phase_c1`` and on the first in ``phase_cm1``, so output 1 converges poorly
and both cases miss the 1e-3 rule. Both outputs carry the same symbol in both
cases (equal ``outN_delay``).

The workload's slicer SNR per 2,000 symbols rises from 11 dB to 17 dB (output
1) within 6,000 symbols, and both outputs reach 23 dB from symbol 14,000 on.
Between symbols 16,000 and 24,000 there are no symbol errors on either output.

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
fixes it, with output 2 reflected about twice the DC group delay of output 1
and the phase-B tap chosen per output, unless an option says otherwise. Only
the phase sweep takes ``TAPS`` as an option. The rotation study is fixed at
``TAPS`` = 7 and 8 and the canceller and width studies at 7, so at the
design's ``TAPS`` = 3 the rotation is covered by the bench's ``rotation`` case
alone, and the canceller and width findings have not been repeated.

Every study ends in FAIL at present:

=========================  ==========================================  =========================================
Study                      Bound                                       Result
=========================  ==========================================  =========================================
Polarization rotation      no run with misaligned outputs              1 of 14 runs misaligned (``TAPS`` = 8)
ADC phase, ``TAPS`` = 3    echo under -30 dB, outputs aligned, at      -22.7 dB, 1 phase misaligned, 2 phases
                           most 1% symbol errors, at every phase       over 1%
Canceller error            residual echo of each polarization under    over at 2 of 4 phases
                           -20 dB
Word widths                loss against floating point at most 1 dB    2.93 dB
=========================  ==========================================  =========================================

Two of them are open findings whose cause has not been found: the residual
echo of the phase sweep and the loss of the word-width study.

Polarization rotation
~~~~~~~~~~~~~~~~~~~~~

``python3 model/study_rotation.py`` runs a rotation with no line response,
echo or canceller error, at 30 dB SNR, 16,000 symbols and ADC phase 0. The
symbol error rate of output 2 is taken over the second half of acquisition
(slaved) and over the first 2,000 symbols after release, at the mapping that
output 2 ends on.

=====  =======  ======  ================  ======================  ====================
TAPS   theta    common  out2 SER, slaved  out2 SER, 2,000 after   outputs
=====  =======  ======  ================  ======================  ====================
7      0        0       0.0000            0.0000                  aligned
7      0.393    0       0.0005            0.0000                  aligned
7      0.785    0       0.0225            0.0010                  aligned
7      1.178    0       0.0469            0.0010                  aligned
7      1.539    0       0.0029            0.0000                  aligned
7      0.785    0.20    0.5444            0.2900                  aligned
7      0.785    0.39    0.8804            0.8850                  aligned
8      0        0       0.5815            0.6570                  aligned
8      0.393    0       0.7021            0.1390                  aligned
8      0.785    0       0.7563            0.1640                  aligned
8      1.178    0       0.8496            0.7410                  aligned
8      1.539    0       0.8271            0.6610                  aligned
8      0.785    0.20    0.7983            0.7080                  aligned
8      0.785    0.39    0.8257            0.6270                  one symbol apart
=====  =======  ======  ================  ======================  ====================

At ``TAPS`` = 7 the slaved output 2 is good when the rotation has no common
phase. A common phase ``g`` (the receiver's carrier phase) leaves the slaved
output 2 turned by ``2g`` against output 1, because conjugating row 1 also
conjugates that phase. The multimodulus error then has to turn it back after
release, which is slow near 45 degrees (``g`` = 0.39). At ``TAPS`` = 8 output 2
is poor both while slaved and after release, and the last run ends with the
outputs a symbol apart, so the study fails. We have not looked further into
``TAPS`` = 8, which is not the design's length. At ``TAPS`` = 3 the bench's
``rotation`` case (theta 0.7, no common phase) ends with 0 errors on both
outputs.

ADC phase
~~~~~~~~~

``python3 model/study_phase.py --taps T --reflection R`` sweeps the ADC phase
over one symbol in 1/32 steps on the workload channel (20,000 symbols). The
residual echo is taken at the butterfly output, where echo outside the signal
band no longer counts, against one 16QAM level. The bound is -30 dB, 6 dB
under the channel noise, so that the echo costs at most 1 dB of SNR. Outputs
are aligned when they carry the two polarizations of the same symbol, and a
phase fails on errors when either output makes more than 40 symbol errors in
the last 4,000.

=====  ==========================  ===========  ==========  =================
TAPS   Reflection (``R``)          Aligned      Worst echo  Phases over 1%
=====  ==========================  ===========  ==========  =================
3      DC group delay (``delay``)  31 of 32     -22.7 dB    2 (0.531, 0.562)
3      energy centre (``energy``)  18 of 32     -19.9 dB    14
7      DC group delay (``delay``)  31 of 32     -22.9 dB    0
7      energy centre (``energy``)  17 of 32     -24.5 dB    0
8      DC group delay (``delay``)  32 of 32     -21.6 dB    0
=====  ==========================  ===========  ==========  =================

The group-delay rule is the design's. Its reflection point moves across the
sweep (0 to 4 at ``TAPS`` = 3, 4 to 7 at 7 and 6 to 10 at 8). It keeps the
outputs aligned at every phase at ``TAPS`` = 8 and at every phase but one at
the other lengths, 0.562 at ``TAPS`` = 3 and 0.531 at ``TAPS`` = 7. At
``TAPS`` = 3 output 1 settles on tap 0 there, and the outputs make 156 and 210
errors. At ``TAPS`` = 7 the polarizations come out swapped with output 2 one
symbol early.

The energy centre of row 1 stays at ``c`` at every phase, so that rule gives
``S`` = ``2c`` throughout and behaves exactly like a fixed reflection. From
about phase 0.31 to 0.75 output 1 takes the symbol beside the centre sample by
a phase slope across taps ``c - 1`` to ``c + 1`` whose energy is symmetric
about ``c``. Reflecting those taps about ``c`` reverses the slope, so output 2
takes the symbol on the other side. This is why the design uses the group
delay.

Every run fails the echo bound. The echo is under -30 dB at only 2 to 10 of
the 32 phases in any run (7 at ``TAPS`` = 3 with the group-delay rule). At
``TAPS`` = 3 and 7 those phases lie mostly near phase 0 and the echo is worst
between phases 0.47 and 0.75, while at ``TAPS`` = 8 it is worst at 0.125. At
``TAPS`` = 3 the misaligned phase and the two error-rate failures lie between
the phases of the bench's ``phase_c1`` and ``phase_cm1`` cases (0.5 and
0.594), which miss their error-rate bound (Test cases).

Canceller error while slaved
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/study_canceller.py`` keeps output 2 slaved for a whole run of
12,000 symbols at ``TAPS`` = 7 and compares the per-output phase-B tap with one
choice shared by both outputs (the larger 2x2 tap matrix). The residual echo of
each receive polarization is measured alone at the butterfly output.

======  ==========  ============  ============  ==============================
Phase   Phase B     Residual X    Residual Y    ``(j1, j2)``, last 200 updates
======  ==========  ============  ============  ==============================
0       per output  -25.0 dB      -24.4 dB      all four pairs of 2 and 4
0       shared      -25.1 dB      -24.1 dB      (2, 2), (4, 4)
0.25    per output  -23.0 dB      -17.7 dB      (4, 2), (4, 4)
0.25    shared      -23.0 dB      -17.9 dB      (2, 2), (4, 4)
0.5     per output  -23.6 dB      -17.3 dB      (2, 4)
0.5     shared      -24.3 dB      -19.1 dB      (4, 4)
0.75    per output  -24.3 dB      -21.6 dB      (2, 2), (4, 2)
0.75    shared      -24.7 dB      -22.5 dB      (2, 2)
======  ==========  ============  ============  ==============================

The per-output choice is not better than the shared one at these phases. It
gains 0.3 dB on Y at phase 0 and loses up to 0.7 dB on X and 1.8 dB on Y at
phase 0.5. With the shared choice both outputs always map through the same
side, while with the per-output choice the two outputs took different sides at
every phase. What it keeps is a phase-B error term for both
receive polarizations when the energies tie. The differences stay small
because the canceller error also flows through tap ``c`` on phase A. The study
fails its -20 dB bound on Y at phases 0.25 and 0.5 with either choice.

Word widths
~~~~~~~~~~~

``python3 model/study_widths.py`` runs the integer model and its floating-point
form on the same ADC words (workload channel, ``TAPS`` = 7, 20,000 symbols) and
compares the slicer SNR of each output over the last 4,000 symbols.

======  ================  ================  =======  ======================
Phase   Integer SNR       Float SNR         Loss     Saturated ``e``
======  ================  ================  =======  ======================
0       22.5, 23.9 dB     25.5, 25.7 dB     2.93 dB  1.9e-3
0.25    22.2, 22.3 dB     24.8, 24.9 dB     2.63 dB  2.0e-3
0.75    21.2, 22.5 dB     23.7, 23.1 dB     2.53 dB  2.2e-3
======  ================  ================  =======  ======================

No ``x``, ``y``, ``h_reg`` or ``c_reg`` value reaches its limit, and the error
saturates only in acquisition, where the multimodulus error of a large ``y``
exceeds 8 bits. The integer model loses about 2.7 dB against floating point,
above the 1 dB bound, so the study fails. This finding is open. The cause has
not been found, and no width has been changed. Trials without echo, and with
rounding to nearest instead of truncation in the butterfly update, the ``hm``
view and ``y``, did not remove the loss, but they were not kept as scripts.
