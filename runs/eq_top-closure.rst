Closure of both levels
======================

These runs took the routed levels of ``runs/eq_top-route.rst`` (route-12) and
``runs/eq_channel-signoff.rst`` towards a clean sign-off: the tester's shift
timing in the constraints, the top's grid and its via stacks, the partition's
abstract and views, the clock trees of both levels in both modes, and the port
buffers. Each is a full flow of both levels from synthesis to GDS in a trial
build folder. Setup is at SS and hold at FF from the flow's routed timing
(``make routed``), unless a row says otherwise.

============  =========================================  ============  ============  ==========  ========
Run           Change                                     Top setup,    Top shift     Partition   Router
                                                         hold (func)   hold (SS,FF)  setup       markers
============  =========================================  ============  ============  ==========  ========
closure-1     shift inputs from 1.0 ns, port buffers     +4.9, +11.0   +32.6, +8.2   not read    272
              dont_touch, clk_tx root registers on one
              branch, functional trees held during the
              scan_clk tree, M8 and M9 straps 1.8 um
              at 5.4 um, partition pins without their
              own obstructions
closure-2     M8 and M9 straps 1.6 um with 1.1 um        -20.1, +5.2   -34.2, -28.7  +5.7        0
              gaps, shift arcs of every partition pin
              in its view
closure-3     shift arcs of the scan and reset pins      +28.7, +11.5  +29.6, +9.0   -33.2       0
              only, trims measured on a global route
closure-4     partition's clk_tx mux trimmed in shift    +28.8, +8.4   +30.7, +9.3   +2.0        0
              mode, clk_cfg tree in SLVT, partition
              clock pins closed at 45 ps
signoff-3,    the release run, ``make signoff`` from a   +34.7, +8.8   met           +22.2       0
signoff-2     clean clone of 192561c: core M5 at 5.4     (sign-off)    (sign-off)    (sign-off)
              um, partition supply pins in pieces,
              partition repair margin of 10 ps, the
              rounding and the grid search
closure-5     partition only: clock pins driven by an    not run       not run       +19.0       0
              HB1xp67
closure-6     outlines fixed at RTL freeze, shift hold   +22.7, +8.5   +27.9, +6.0   -3.9        0
              margin 20 ps in the partition
closure-7     partition only: shift hold margin 10 ps    not run       not run       +14.7       0
closure-8     partition only: delayed synchronizer       not run       not run       +11.0       0
              first stages
closure-9     top on closure-8's partition               +30.5, +9.7   +4.7, -10.4   +11.0       0
closure-10    top's shift hold margin 25 ps              +27.5, +11.3  +8.8, -7.2    +11.0       0
closure-11    clk_cfg registers at the mean in shift     +22.4, +7.7   +30.8, +9.6   +11.0       0
              mode, top's shift margin back at 10 ps
abstract-1    reg_rdata without reset, partition         +6.1, +3.7    +24.3, +10.1  +11.8       0
              abstract with cut obstructions
closure-12    grid search keeps output 1's taps          -360.6, +6.0  +32.0, +10.8  +10.1       0
              (partition RTL)
closure-13    clk_cfg shift trim measured at FF          -121.2, +9.9  +27.6, +9.9   +10.1       0
closure-14    clk_cfg to clk_tx D pins without shift     +26.7, +7.8   +28.0, +10.4  +10.1       0
              hold (trim at SS again)
closure-15    partition repair margin 30 ps              +14.5, +9.5   +30.7, +9.5   +20.1       0
closure-16    partition repair margin 25 ps, gates'      +8.2, +0.5    +25.8, +10.4  +16.5       6
              clock path in SLVT
closure-17    partition repair margin 20 ps              +19.7, +2.8   +29.3, +11.4  +20.1       2
closure-18    top's M5 straps cut back from the          +20.1, +8.3   +34.1, +11.7  +20.1       0
              partition pins' columns
============  =========================================  ============  ============  ==========  ========

The release run is named eq_channel-signoff-3 for the partition and
eq_top-signoff-2 for the top. The partition's shift hold in closure-5 to
closure-7 missed at FF by 1.5 to 1.6 ps in the flow (a synchronizer's first
stage), and closure-6's wider shift margin met it at 18 ps of functional
setup. On closure-5, sign-off's sdc, electrical and clocks groups pass, and
its slack group finds the same shift hold short by 2.9 ps at TT and 6.2 ps at
FF; closure-8 gives those stages delay cells. On closure-11 the top's lvs
group, run alone, passes.

Shift mode and the tester
-------------------------

The ADC inputs missed hold in shift mode by up to 61.6 ps at SS on route-12,
because the constraints gave them a minimum of 0. The tester moves every input
1.0 to 1.5 ns after the scan_clk edge (doc/integration.rst, Scan), so the top's
shift constraints now start every input at 1.0 ns, and the partition's scan and
reset inputs, which come straight from those ports, at 0.9 ns. The partition's
other inputs leave the top's registers, and their minimum of 25 ps is the top
flop's clock to output at FF less the skew between the levels.

The top's shift stage builds scan_clk's own tree with the tree builder, and on
route-12 that tree builder also resized the functional trees behind the clock
muxes, to SLVT and larger cells. The clk_tx branches lost 65 ps after their
trims had been set, which is where most of the clk_tx skew and the port skew of
route-12 came from::

    4_cts      estimate: tx_gated0=459.6 tx_ports=458.1 chan0_tx=293.7
    4_2_shift  estimate: tx_gated0=394.9 tx_ports=452.3 chan0_tx=269.1

From closure-1 on the functional trees are dont_touch while scan_clk's tree is
built, and their arrivals stay where the clock stage set them.

Top clock trees
---------------

The clk_tx root registers that were neither port registers nor gated (the reset
synchronizer and the window control) clocked 120 ps ahead of the partitions'
registers. All 56 ungated registers of the root now share the port branch,
which is delayed to the gated registers' mean less 20 ps. The gated trees are
mostly wire and came out 26 ps faster after routing than their estimate,
relative to the branch of delay buffers (route-12). The clock report of
closure-3 gives a clk_tx skew of 27.4 ps across both levels at SS, against
138.7 ps on route-12 and a target of 120 ps.

Holding the functional trees at their LVT cells made clk_cfg slower: its
insertion from the clk_tx pin came to 485.9 ps at SS in closure-3 against
450 ps. The clk_cfg tree is in SLVT from closure-4 on (46 cells).

Partition views in shift mode
-----------------------------

The partition's Liberty views now also carry its shift-mode arcs, from a
second model per corner written with the shift constraints and joined into the
functional one (``flow/common/merge_views.py``). In closure-2 every pin's
shift arcs went in, and the top's shift hold repair then buffered the register
handshake into the partitions for a capture that never happens, since those
inputs reach only D pins that the scan enable deselects::

     1    0.9   15.8   39.6  106.7 v hold10878/Y (BUFx4_ASAP7_75t_R)
     ...
     1    2.1   18.3   34.9  355.3 v hold10884/Y (BUFx2_ASAP7_75t_R)
                18.3    0.4  355.7 v u_chan0/reg_addr[5] (eq_channel)
                             -20.1   slack (VIOLATED)

From closure-3 the views carry the shift arcs of the scan and reset pins
only, which are the ones that shift.

The same run showed the partitions' scan_clk pins 205 ps earlier after
routing than the placement estimate that trimmed them: their branches are long
plain wires from the scan_clk port. The trims now measure on a global route
(``estimate_global_route`` in ``flow/common/procs.tcl``), which put the same
pin 21 ps from its extracted arrival.

The partition's own shift mode
------------------------------

Closure-3 missed functional setup by 33.2 ps inside the partition, on the
window FIFO's read path, which carried eight hold buffers of the shift repair::

  412.7 ^ u_tx_window_fifo.read_pointer[1]$_SDFFE_PP0P_/CLK
   ...
 1065.1 v u_tx_window_fifo.window_sym[6]$_SDFF_PP0_/D
        -33.2   slack (VIOLATED)

In shift mode scan_clk enters both of the partition's clock muxes, and the
clk_tx tree is about 155 ps shorter than the gated clk_rx trees, so every path
from a clk_tx register (the FIFO words) into clk_rx needed hold buffers on
wires that its functional paths share. The partition's shift stage now delays
scan_clk into the clk_tx mux to the clk_rx registers' mean
(``flow/eq_channel/shift_clock.tcl``), 361 against 372 ps in closure-4, and
the functional setup came back to +2.0 ps.

Partition clock pins
--------------------

The partition was closed with the driving cell of its data inputs on its
clock pins, about 19 ps of transition, while the top's tree reached them with
up to 38.7 ps in closure-1. Closure-4 closed the clock pins at a transition
of 45 ps set on them, which sign-off's constraint check refused in the
whole run of eq_channel-signoff-3 (every input needs a driving cell). They are now driven by an
``HB1xp67``, 54 ps rising at SS, the budget that the top's tree must meet at
them (doc/integration.rst, Clocks).

Grid and via stacks
-------------------

Route-11 had 596 markers of M6.W.2 (640 nm maximum height of M6) where stacked
vias from M5 straps land on the M8 straps: the stack drew its M6 landing as
tall as the 1.6 um M8 strap. The M5 to M8 stacks now keep to six rows of cuts,
an M6 landing of 454 nm.

The M8 and M9 straps went from 1.6 um at 10.8 um to 1.8 um at 5.4 um in
closure-1, which broke the technology's spacing table (1.0 um between wires
of 1.0 um and wider over a run of 1.8 um) between VDD and VSS: 272 router
markers, each a whole strap. From closure-2 they are 1.6 um with 1.1 um gaps.

Partition abstract
------------------

Route-11's 564 end-of-line keep-out markers lay where the top's wires end on
the partitions' pins: the abstract drew the pin's own wire, a stub that
overlaps the pin, as an obstruction. ``flow/common/abstract_pins.py`` moves
each obstruction shape that overlaps one signal pin, and no other, into that
pin; 79 shapes moved into 77 pins of the partition in closure-4.

Port buffers
------------

Setup repair took out the port buffers of s_axi_awvalid and s_axi_wvalid on
route-12. The clock stage now sets the buffer or inverter of every port other
than a clock source dont_touch (520 at the top), and the routed report counts
the ports that reach logic without one, which the route check fails on
(``scripts/check_route.py``, key ``LEVEL.port_buffers``). On route-12 it finds
the two lost buffers; closure-1 to closure-4 have none.

Static drop
-----------

Route-11 read 5.5% on VDD and 7.0% on VSS against the top's 2%. The grid of
closure-1 on (M8 and M9 at 5.4 um a rail, M7 over the partitions at 5.4 um)
was judged on closure-4 by sign-off's ir group alone. A run of that group
alone finds no whole run of the partition and counts the partitions at 0 W
(105 mW in all), so these runs gave the partition its 66.2 mW through an own
copy of the configuration (370 mW in all); the figures below are from those
runs, not from a whole run.

=====================================  ===========  ===========  ================================
Layout and abstract                    VDD          VSS          Worst place
=====================================  ===========  ===========  ================================
route-11                               5.5%         7.0%         u_chan1's supply pins
closure-4                              3.18%        3.01%        top cells under the partitions'
                                                                 middles, u_chan1 (2.3%)
closure-4, partition supply pins in    2.21%        not read     the south strip, 15.5 mV at
5.4 um pieces                                                    rx2_north_root
=====================================  ===========  ===========  ================================

Sign-off's analysis draws a hardened block's current at the centre of each of
its supply pin shapes. The partition's abstract had one shape for each of its
twelve M6 straps a rail, so each partition's 94.6 mA went in at the middle of
the partition, and the current ran along 97 um of M6 to get there::

    M6,297.4800,12.6880,M6,305.9040,12.6880,2.331e-03
    M6,305.9040,12.6880,M6,308.2800,12.6880,4.204e-03

The abstract now writes each supply strap in pieces of 5.4 um, the pitch at
which the partition's M5 straps take current off it. The metal is the same,
and the top's floorplan draws the same M6 to M7 vias (compared in the DEF).
The partitions then read 0.25%. The worst place became the top's own cells in
the south strip, whose M1 and M2 rails run up to 5.4 um to an M5 strap at
10.8 um: the clock buffers and delay chains beside the clk_rx muxes draw their
current there. The core M5 straps are at 5.4 um from here on.

The release run
---------------

``make signoff`` from a clean clone of commit 192561c took 127 minutes and
ended with exit 2. The partition's whole run (eq_channel-signoff-3) passed 25
groups and failed three:

* ``sdc``: no driving cell on clk_rx, clk_tx and scan_clk, where closure-4's
  set transition had replaced it. Mended by the ``HB1xp67`` driver (closure-5).
* ``goals``: the die had grown to 198.72 x 95.04 um (18,886 um2) from the
  netlist's area, against the outline of the RTL freeze. Both levels now keep
  that outline (closure-6 on).
* ``record``: the figures moved with the RTL changes (83,510 synthesized cells
  against 80,221, 70.5 mW against 66.2). They are recorded by the next whole
  run.

The top's whole run (eq_top-signoff-2) passed 24 groups, among them slack in
both modes (+34.7 ps setup, +8.8 ps hold), clocks, electrical, ir (1.65% and
1.64% against 2%) and routing, with no end-of-line marker left. It failed:

* ``lvs``: four shorts, rst_rx_n to adc_y_i[8] of every partition. The
  partition's abstract had moved an obstruction shape into adc_y_i[8]'s pin
  that also held the reset net's own wire beside it, and the top's wire
  landed on it::

      fail shorts: 4 shorts: net4061 to net4763, net506 to net5466, ...
      - net4061 ( rebuffer4061 Y ) ( u_chan2 rst_rx_n )
      - net4763 ( rebuffer4763 Y ) ( u_chan2 adc_y_i[8] )

  Only straight stubs on the pin's own track are moved from closure-9 on.
* ``drc``: 17 markers of V4.S.1-2-3 in the 294 of 1,470 windows that the
  deck ran, along the south edge of u_chan0 and the spine beside it; M6.W.2 is
  gone. Not yet diagnosed, listed.
* ``mutants``: 25 of 30 caught (83.3% against 85%), with survivors in the grid
  search, the adaptation control and the register read path.
* ``goals`` and ``record``, as at the partition (die 143,477 um2 against
  138,400), and ``levels`` open on the partition's run.

The route check of the top failed on rst_cfg_n, whose net placement's repair
had split between two buffers, so that the port buffering passed it by
(mended in closure-6). The flat timing met every check (setup +16.5 ps at SS,
shift hold +7.2 ps at FF), so its listed row had nothing under it; the
partition's 10 ps repair margin had closed it. The clock report, the SLVT
share (32.5% of the die), the scan shift simulations and the four-state reset
check passed.

After the release run
---------------------

The trials after the release run change the partition's RTL twice and its
abstract once, and they were read in the flow's routed timing, in the flat
timing and in sign-off groups run alone.

``abstract-1`` mends the top bench's ``access_reset`` run (``reg_rdata`` keeps
the value read through a channel reset) and draws the partition's cuts beside
its pins and its edge as cut obstructions of the abstract. Every V4.S.1-2-3
marker of eq_top-signoff-2 was a top via 24 nm from the partition's own via on
the same pin, which the abstract had not shown. The top's GDS of
``abstract-1`` has no pair of V4 cuts under 33 nm (69 on closure-11), and
sign-off's drc group on it, run alone, finds no V4.S.1-2-3 marker in its 279
windows. Its flat timing met every check (setup +5.7 ps, hold +3.1 ps at FF,
shift hold +5.2 ps at FF).

``closure-12`` builds the partition with the grid search that keeps output
1's taps at a switch (review row F8). The top's functional setup fell to
-360.6 ps on paths from ``u_top_regs.bulk_delay`` (clk_cfg) to
``u_tx_history.delay_offset`` (clk_tx), each with up to 20 hold buffers::

    u_top_regs.bulk_delay[18]   launch 413.0 ps (clk_cfg)
    hold10306 ... hold10312     7 buffers, 43 ps each
    hold9464 ... hold9469       6 buffers, 41 ps each
    g_channel[1].u_tx_history.delay_offset[7]/D   slack -360.6 ps

The shift stage had found 271 endpoints with hold violations and inserted
1,527 hold buffers (19 endpoints and 689 buffers on ``abstract-1``). In shift
mode at FF the clk_cfg registers, on their SLVT tree, came about 120 ps ahead
of the transmit history on its LVT gated trees, although the trim had put both
at the same mean at SS. ``closure-13`` measured the clk_cfg trim at FF, which
moved the misses to the paths the other way (``gap_before`` to ``gap_seen``,
-121.2 ps). In shift mode every scan flop loads SI, so these D pins capture
nothing: ``closure-14`` keeps the trim at SS and takes the D pins between the
clk_cfg and clk_tx registers out of shift hold
(``constraints/eq_top/shift.sdc``, with the scan shift testbench's cell check
as its evidence). The top then met +26.7 ps setup with 856 shift hold
buffers, and sign-off's slack, sdc, exceptions and constrained groups on it,
run alone, pass (setup +23.1 ps, hold +10.4 ps).

The flat timing of ``closure-14`` missed setup by 10.0 ps on three paths in
u_chan3's error unit that the partition alone meets by 15.8 ps. The clock
sides agree to the picosecond, and three cells of the data path
(``_4804_`` OA33x2, ``_4809_`` OA222x2, ``_4813_`` AO32x1) read 8 to 9 ps slower
in the flat session with the same input slew and load. The cause was not
found. ``closure-15`` gives the partition a repair margin of 30 ps, and its
flat timing meets every check (setup +14.5 ps, hold +9.5 ps at FF, shift hold
+9.5 ps at FF). Sign-off's slack, sdc and clocks groups on its partition, run
alone, pass (setup +18.0 ps, hold +2.2 ps). But the SLVT share of the
partition rose to 35.6% (27.6% on closure-14) against 35%, and the clock
report found the partition's three regional gates clocked 157.7 to 161.4 ps
after the clk_rx pin at SS, against 150 ps. closure-14 gives the same 157.6
to 161.2 ps, and the release run gave 140 ps: the gates moved with the
``HB1xp67`` driver on the clk_rx pin (closure-5 on), whose 58 ps of slew slows
the clk_rx buffer and the path behind it.

``closure-16`` puts every cell from the clk_rx buffer to each gate (the buffer,
the clock mux and three tree buffers) in SLVT after the tree is built
(``flow/eq_channel/cts_tree_built.tcl``), with a 25 ps repair margin. The
gates then arrive at 132 to 135 ps, but the SLVT share rose to 37.1%, and the
flat timing missed hold at FF by 2.1 ps on one AXI4-Lite input of the top.
``closure-17`` keeps the SLVT gate path with a 20 ps margin and meets every
check of the project's scripts: flat setup +9.7 ps, hold +2.6 ps at FF, shift
hold met; SLVT 29.8% in the partition and 28.8% over the die; clock report
met at both levels (gates at 131.8 to 134.8 ps). Its flow timing is in the
table; no sign-off group was run on it.

The ~26 ps difference between the flat and the partition's own timing on the
error-unit paths is not explained, and the margins above only cover it.

Clean clone of be177a4
----------------------

Both levels were built from a clean clone of commit be177a4 (the flow of
closure-17) and judged there, beside a CI run of 316beca.

The partition's whole sign-off run, ``eq_channel-signoff-4`` (``signoff run
--record``), ends ``SIGNOFF PASS`` with 27 groups passed and the rest not
applicable::

    figures: synth_cells=83867 die_area_um2=18016 power_mw=70.871
             setup_slack_ns=0.022424 hold_slack_ns=0.004592
    SIGNOFF PASS eq_channel: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Its IR drop is 0.64%, coverage 99.5% of lines and 98.2% of branches, and
mutants 90% over all modules and 85% in control logic. Its recorded figures
are in ``runs/signoff.csv``. The partition's floorplan and scan checks, route
check, scan shift simulation and clock report pass on the same layout.

A run of every top group but DRC was started beside it and was killed by the
machine's out-of-memory killer after lock, size, structure, design, rtl, equiv
and crossings had passed. The top's timing, constraint, clock, electrical and
routing groups were then run alone (``eq_top-groups-1``). The top's flow
leaves 2 router markers, listed: an end-of-line keep-out and a spacing on M5
between VDD and the wire into ``u_chan0``'s ``adc_y_q[4]``. The flat timing
(setup +9.7 ps, hold +2.6 ps at FF), the SLVT share (29.8% and 28.8%), the
top's clock report (every target met), its scan shift simulation and its
floorplan and scan checks pass. The top's DRC, LVS and IR groups were not run
on this layout.

closure-18: the top's M5 straps and the partition pins
------------------------------------------------------

The 2 router markers of closure-17 (and of the clean-clone build of be177a4)
lay on M5 between VDD and the wire into ``u_chan0``'s ``adc_y_q[4]``, at
(166.0, 6.43) um. A read of the routed database showed why: the pin is an M5
wire at x = 165.984 to 166.008 um on the partition's south edge, and one of
the top's M5 VDD straps, at x = 165.900 to 166.020 um, ran in the same
column up to y = 6.432 um, 96 nm short of the partition's edge at 6.528 um,
where the others end near 4.07 um. The router could then reach the pin only
from the side, beside the strap's end. Of the 300 signal pins on the
partitions' south and north edges, 86 had a top M5 strap within 0.3 um of
their column and 3 um of the pin, so the markers came and went with small
changes of the routing (6 on closure-16, 2 on closure-17, 0 on closure-15).

``flow/eq_top/pdn.tcl`` now puts an M5 obstruction 1.5 um deep and 0.3 um
wider on each side in front of each of those 300 pins before pdngen builds
the grid, which cuts the straps back from the pins' columns, and
``flow/eq_top/place.tcl`` removes the obstructions before placement, so that
the router reaches each pin straight from outside. After pdngen no M5 strap
comes within 1.4 um of a pin column. closure-18 (the partition of closure-17,
the top rebuilt) leaves 0 router markers before and after fill, with the
top's routed timing in the table; the flat timing gives setup +9.7 ps at SS
and hold +5.7 ps at FF in functional mode, and shift hold +14.9 ps at SS and
+9.9 ps at FF. No sign-off group was run on closure-18 itself.

The release run of 6735754
--------------------------

``make signoff SIGNOFF_FLAGS="-j 8" SIGNOFF_FLAGS_eq_channel=--release
SIGNOFF_FLAGS_eq_top=--record`` from a clean clone of commit 6735754 took 82
minutes. The partition's layout is the one recorded by ``eq_channel-signoff-4``
(``5_route.def`` with the same MD5, a4f91353), and its run with the release bars,
``eq_channel-signoff-5``, ends ``SIGNOFF PASS`` (28 groups passed, record 16 of
16). The top's run, ``eq_top-signoff-3``, passed 28 groups, DRC, IR drop
(1.44%), levels and routing among them, and failed LVS on one open::

  FAIL  lvs          6 of 7 items passed, 565 s
        fail opens: 1 of 18819 nets open: net6587 (u_chan0/adc_y_q[3] on M5
        at 162.108 6.570 um does not reach rebuffer6611/Y)

Its figures were written to ``runs/signoff.csv``. The project's own scripts all
passed on the same layouts: route checks (0 router markers at both levels),
flat timing (func setup +9.7 ps at SS, hold +5.7 ps at FF, shift hold +14.9
ps at SS and +9.9 ps at FF), SLVT share (29.8% partition, 28.9% die), clock
reports, scan shift simulations, floorplan and scan checks and the four-state
reset check.

The open comes from the partition's abstract. Its pin ``adc_y_q[3]`` is drawn
on M5 from y = 0 to 0.997 um, but the partition's own M5 wire there ends at
0.084 um, where a via takes the net down to M4. The abstract writer bloats and
merges the obstruction shapes of each layer, so the stub and another net's M5
wire on the same track from 1.012 um became one shape, and
``flow/common/abstract_pins.py`` moved all of it into the pin. The top's router
then landed its via on the pin at y = 0.492 um, on no metal. Of the 149
signal pins this is the only one whose moved stub is longer than its own
metal (an abstract written without bloat, compared pin by pin). The fix, to
clip each moved stub to the net's own wire shapes that the database gives,
is not made yet, so the top's LVS stays open.

closure-19: the partition's pins cut back to their own metal
------------------------------------------------------------

``flow/common/abstract.tcl`` now lists the metal of each signal pin's own net
(its pin shapes, wire segments and via pads), and ``abstract_pins.py`` moves
an obstruction shape into a pin only as far along the pin's track as that
metal reaches. The rest of the shape stays an obstruction. On the partition
of ``eq_channel-signoff-5`` (same ``5_route.def``, a4f91353) the script moved
76 shapes into pins and cut back one of them, ``adc_y_q[3]``, which is now
drawn from y = 0 to 0.084 um, with 0.084 to 0.997 um an M5 obstruction::

  abstract: 76 obstruction shapes moved into 76 pin shapes, 1 of them cut back
  to the pin net's own metal, 24 supply shapes written as 864 pieces, 251 of
  725178 edge-band cuts kept as obstructions

``scripts/check_abstract.py`` (formerly ``check_abstract_cuts.py``), which
``make abstract`` runs, now also fails where a signal pin shape of the LEF
lies off the partition's own metal in its GDS. It passes on the new abstract
(75 M4 and 150 M5 pin shapes, none off metal) and failed on a copy with the
old ``adc_y_q[3]`` rectangle put back::

  M5: 150 signal pin shapes, 1 parts of them off the layout's metal
    M5 (159.024,0.084;159.048,0.997)
  check_abstract: FAIL, 1 parts of signal pins off the layout's metal and 1
  cuts beside pins or the edge missing from /tmp/bad.lef

The top rebuilt on that abstract (closure-19) routes with 0 router markers,
and sign-off's LVS alone (``signoff run --only lvs,drc``) passes::

  PASS  lvs          7 of 7 items passed, 1314 s

============================  ========================  ==================
Top, routed                   eq_top-signoff-3          closure-19
============================  ========================  ==================
LVS opens                     1 (u_chan0 adc_y_q[3])    0
Router markers                0                         0
Func setup WNS, SS            +20.1 ps                  +29.4 ps
Func hold WNS, SS / FF        +34.1 / +8.3 ps           +33.1 / +5.0 ps
Shift hold WNS, SS / FF       +34.1 / +11.7 ps          +33.1 / +10.2 ps
============================  ========================  ==================

The timing figures are the flow's own route reports. The whole sign-off of
this layout is the next release run.

The release run of 63de8e7
--------------------------

Three changes came after closure-19, and each cost one start of the release
run from a clean clone:

* The grid search fix of design review row F7 (the butterfly gate waits for
  the update in flight, ``runs/eq_channel-search-corners.rst``) moved the
  partition's flops. The tap-update gate's centre then fell at 45.67 um and the
  canceller gate's at 45.78 um, one row of 0.27 um, and
  ``flow/eq_channel/clock.tcl`` told rows apart by rounding the centre, which
  gave two rows. Both gates went into one row, and detailed placement stopped
  on the overlap (DPL-0033). The script now reads the row back from the placed
  gate and moves a gate whose row is taken to the next one up (539a1cc, after
  a first try that turned a FIRM cell and stopped on ODB-0360).
* The partition's record run of 539a1cc (``eq_channel-signoff-6``, stopped
  once this was seen) failed the electrical group::

    fail slew/func/SS: 3 pins over; worst _2618_/A1 0.3417 ns (at most 0.32),
         _2976_/A1 0.3413 ns (at most 0.32)

  Both pins are the select inputs of the clock muxes, driven from scan_mode by
  one ``INVx1`` 65 and 51 um away. The constraints hold scan_mode at a
  constant in both modes, and the flow's timer checks no slew on a constant
  net, so repair never saw it. With the case lifted the flow read 330 ps on
  the same layout. The design-rule repair now frees scan_mode as it already
  freed scan_en (63de8e7), and the rebuilt partition has no slew over its
  limit with or without the case.

``make signoff SIGNOFF_FLAGS="-j 8" SIGNOFF_FLAGS_eq_channel=--record
SIGNOFF_FLAGS_eq_top=--record`` from a clean clone of 63de8e7 then took 134
minutes, with the partition's run with the release bars beside the top's part
of it. Both levels end ``SIGNOFF PASS``::

  SIGNOFF PASS eq_channel: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults, record
  SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

``signoff run --release`` on the partition's layout in the same clone
(``eq_channel-signoff-8``) ends ``SIGNOFF PASS`` with 28 groups, the record
among them, and on the top's layout after its record run
(``eq_top-signoff-5``) with 30 groups::

  SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt,
    faults

Every project script in the run passed: the route checks (0
router markers at both levels), scan shift simulations (8 and 4 chains), the
floorplan and scan checks, the clock reports, the SLVT share (33.9% in the
partition, 32.8% over the die) and the four-state reset check.

==============================  ====================  ====================
Figure                          eq_top-signoff-3      eq_top-signoff-4
==============================  ====================  ====================
Verdict                         FAIL (LVS, 1 open)    PASS, 29 groups
Setup slack, SS                 +26.9 ps              +20.9 ps
Hold slack, FF                  +11.9 ps              +10.7 ps
Static IR drop                  1.44%                 1.50%
Power                           389.9 mW              387.6 mW
Wire length                     261,136 um            264,325 um
==============================  ====================  ====================

==============================  ====================  ====================
Figure                          eq_channel-signoff-5  eq_channel-signoff-7
==============================  ====================  ====================
Synthesized cells               83,867                84,444
Setup slack, SS                 +22.4 ps              +23.4 ps
Hold slack, FF, worst mode      +4.6 ps (func)        +0.1 ps (shift)
Static IR drop                  0.64%                 0.69%
Power                           70.9 mW               70.2 mW
Wire length                     368,323 um            378,309 um
==============================  ====================  ====================

The flat timing of the die gives setup +7.1 ps at SS and hold +5.1 ps at FF
in functional mode, and shift hold +10.4 ps at SS and +0.5 ps at FF. The
partition's shift hold at FF (+0.1 ps) and the die's (+0.5 ps) meet the
limit with almost nothing in hand. They were not worked further here.

closure-20: metal under the top's unused ports
----------------------------------------------

On the release run of 63de8e7, the top's ``make handoff`` stopped at
``scripts/check_abstract.py``: four M4 pin shapes of the top's LEF lay on no
metal of its GDS::

  M4: 243 signal pin shapes, 4 parts of them off the layout's metal

They are ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``. The AXI4-Lite slave
ignores the two low address bits, so the ports have no wire, and the
platform's layer map streams a DEF pin shape to the pin datatype (M4.PIN,
40/251) alone. ``flow/common/gds.py`` now draws every part of a pin shape that
no wire of the level's own cell covers on the drawing datatype as well.

Streamed again from the release run's ``5_route.def`` of both levels with the
new script, the top's GDS gains the four parts and the partition's none::

  gds: pin shapes drawn in metal, 4 parts of them on no wire     (eq_top)
  gds: pin shapes drawn in metal, 0 parts of them on no wire     (eq_channel)

The abstract check then passes on the top's LEF of that run and the new GDS::

  M4: 243 signal pin shapes, 0 parts of them off the layout's metal
  M5: 302 signal pin shapes, 0 parts of them off the layout's metal
  check_abstract: pass, every signal pin shape lies on the layout's metal and
  424 cuts beside pins or the edge are obstructions of build/eq_top/abstract/eq_top.lef

Sign-off's drc and lvs groups on that GDS (``signoff run --only drc,lvs -D
gds=...``, 8 cores, beside a CI run) pass::

  PASS  lvs          7 of 7 items passed, 1267 s
  PASS  drc          3 of 3 items passed, 3156 s
        note: the deck ran on 279 of the die's 1394 windows; --seed draws others

The same trial read the placed top's setup miss (``eq_top.placement_setup``).
Its two failing paths are the releases of ``rst_rx2_n`` and ``rst_rx3_n``
into ``u_chan2`` and ``u_chan3``, bound by one period (``set_max_delay
666.67``). The ports lie on the south edge, 240 um south of the partitions'
``rst_rx_n`` pins, across ``u_chan0`` and ``u_chan1``. Placement's repair
leaves each as a chain of 26 ``BUFx2`` cells (783.5 ps with the partition's
105.1 ps setup, -11.7 ps). The clock-tree stage's repair rebuilds the chain
as 10 buffers, and on the routed top of the same run ``rst_rx2_n`` has
+320.8 ps and ``rst_rx3_n`` +316.3 ps (OpenROAD with the routed SPEF at SS).
The row stays in ``signoff/pending`` with these figures.

The release run of 0f6977d
--------------------------

Commit 0f6977d holds the GDS change of closure-20 and the placed top's paths
in ``signoff/pending``. ``make signoff SIGNOFF_FLAGS="-j 8"
SIGNOFF_FLAGS_eq_channel=--record SIGNOFF_FLAGS_eq_top=--record`` ran in a
clean clone of it and took 120 minutes. Both levels' ``5_route.def`` came out
byte for byte as in the release run of 63de8e7 (md5 7f8f7ae6... in the
partition, 5cc0c14f... at the top), and the GDS stage drew the four parts of
closure-20 at the top and none in the partition::

  SIGNOFF PASS eq_channel: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record                (eq_channel-signoff-9)
  SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record                                          (eq_top-signoff-6)

Every recorded figure equals the row of ``runs/signoff.csv`` that it
overwrote, so the checkout stayed unchanged. The project's scripts in the same
run all passed: floorplan and scan checks (the partition's utilization of
69.2% listed), route checks with 0 router markers at both levels, scan shift
simulations (8 chains in 1,515 cycles, 4 in 567), the clock reports (every
target met), the flat timing (func setup +7.1 ps at SS, hold +5.1 ps at FF;
shift hold +10.4 ps at SS and +0.5 ps at FF), the SLVT share (33.9% in the
partition, 8.3% at the top, 32.8% over the die) and the four-state reset
check.

``signoff run --release`` on the partition (``-j 4``, beside the top's run)::

  SIGNOFF PASS eq_channel: 28 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults                        (eq_channel-signoff-10)

and on the top (``-j 6``, started once the partition's run had ended, beside
the end of the top's record run; 80 minutes, DRC 4,740 s of it)::

  SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt,
    faults                                                  (eq_top-signoff-7)

``make handoff`` then wrote both levels' views in the same clone, 17 files
each, with ``HANDOFF_RUN=eq_channel-signoff-9`` and
``HANDOFF_RUN=eq_top-signoff-6``. The top's abstract check passed on its own
views::

  M4: 243 signal pin shapes, 0 parts of them off the layout's metal
  M5: 302 signal pin shapes, 0 parts of them off the layout's metal
  check_abstract: pass, every signal pin shape lies on the layout's metal and
  424 cuts beside pins or the edge are obstructions of build/eq_top/abstract/eq_top.lef

``doc/clock_report.rst`` and the unit pictures were written again from this
run (``CLOCK_RUN=eq_top-signoff-6``, ``CLOCK_BLOCK_RUN=eq_channel-signoff-9``).
The clock figures are the same as those of the release run of 63de8e7, and the
routed pictures came out byte for byte the same.

flat-1: the partition's cells in the flat timing
------------------------------------------------

The flat timing of closure-14 read three cells of u_chan3's error unit 8 to
9 ps slower than the partition alone, and the partition's repair margin has
covered that since closure-15. The release build of 0f6977d shows the same
thing on u_chan3's path from ``u_error_unit.delayed[3][1]`` to
``u_error_unit.product_low[3][24]``: +8.4 ps in the flat timing, +25.6 ps in
the partition's routed timing on the same SPEF. Launch to capture with the
reconvergence credit is 646.8 ps in both sessions, so the clock sides agree.
The data path is 17.2 ps longer in the flat session, and three cells hold
17.1 ps of it::

    partition   49.25  454.40 v u_error_unit._5015_/Y (XNOR2x2_ASAP7_75t_SL)
    flat        51.50  620.94 v u_chan3/u_error_unit._5015_/Y (XNOR2x2_ASAP7_75t_SL)
    partition   44.49  544.17 v u_error_unit._5785_/Y (AO222x2_ASAP7_75t_SL)
    flat        54.66  721.05 v u_chan3/u_error_unit._5785_/Y (AO222x2_ASAP7_75t_SL)
    partition   26.77  571.05 ^ u_error_unit._5787_/CON (FAx1_ASAP7_75t_SL)
    flat        31.41  752.57 ^ u_chan3/u_error_unit._5787_/CON (FAx1_ASAP7_75t_SL)

We compared each of them in the two sessions with the timer's delay
calculation (``report_dcalc``) and the nets' parasitics. The library cell,
the wire into each input (0.33, 0.72 and 0.11 ps), the reduced load and the
derate of 1.05 are the same in both. The flat session adds a delay of its own
to the table value of each cell:

========  ============  ===============  ===========================  ==========  ========  ===============
Cell      Arc           Input slew (ps)  Load: C2, Rpi (kohm), C1,    Table (ps)  Added in  Delay, derated
                        partition, flat  Ceff (fF), both                          flat      partition, flat
========  ============  ===============  ===========================  ==========  ========  ===============
_5015_    A rise,       30.40, 30.40     0.564, 0.083, 6.563, 6.990   46.91       2.14      49.25, 51.50
          Y fall
_5785_    A1 fall,      49.04, 49.05     0.035, 0.065, 1.563, 1.591   42.38       9.68      44.49, 54.66
          Y fall
_5787_    CI fall,      22.22, 24.19     0.021, 0.059, 1.152, 1.171   25.50,      3.94      26.77, 31.41
          CON rise                                                    25.97
========  ============  ===============  ===========================  ==========  ========  ===============

The only input slew that differs is that of ``_5787_``, which takes the slew
that the flat session added at ``_5785_``. The added delay is the layout
tool's model of inputs that switch together (``tools/README.rst``). In the
sessions on a flat netlist that we read, it appears only where two pins of a
cell share one net, which in this design are the clock muxes' consensus terms.
In a design linked with its hierarchy it also appears on gates whose inputs
come from logic launched on the same edge, such as these adders. The flat die holds
the partition as a module, while the partition's own sessions, and the
abstract that writes its Liberty views, read its flat netlist. The partition
alone under a wrapper that holds it as one instance, with its own constraints
and SPEF, reads the same path at +8.4 ps, and at +25.6 ps with the model off.
The same wrapper with the error unit's cells and nets renamed without dots
still reads +8.4 ps, so it is the hierarchy and not the names. Sign-off's
timer reads this endpoint at +30.7 ps (``eq_channel-signoff-9``).

The cause therefore lies in the flat timing's setup, in its delay model. The
partition's views, the SPEF loading, the derates, the drivers and loads at the
partition pins and the port budgets play no part, and no physical difference
between the levels was found on these paths.

Every flat session now sources the timer settings that ``tools/`` keeps
(``FLAT_TIMER_SETUP``) after linking, and they turn the model off.
``scripts/flat_timing.py`` fails when the file is missing, as it did with a
wrong name::

  FAIL missing input tools/no_such_setup.tcl

and a settings file with a command that the timer does not know stops every
session, which also fails the script. We compared the endpoints whose paths
start at a register of the same copy, among the worst of each copy. With the
model off in both sessions, the flat timing and the partition alone agree
within 0.01 ps on all 406 of them in setup at SS and all 320 in hold at FF, and
within 0.2 ps on the 300 in shift hold at FF, where the read pointer
synchronizers take their two clocks through the top's trees. Against the
partition's own flow, which keeps the model at its clock muxes, the flat
timing reads those setup endpoints 0.0 to 6.3 ps better (median 0.2 ps).

``make LEVEL=eq_top flat-timing`` on the release build of 0f6977d, before and
after the change:

======================================  ========================  ===========================  ==================
Figure                                  Before                    After                        Partition's routed
                                                                                               timing
======================================  ========================  ===========================  ==================
Func setup, SS, worst                   +7.1 ps (top latch        +22.9 ps (each copy's        +21.8 ps (adc_y_i
                                        scan_lockup_32_2)         unshifted_i[1][1][0][1][8])  port)
Worst inside a copy, setup, SS          +8.4 ps (u_chan3          +22.9 ps                     +22.6 ps
                                        product_low[3][24])
u_chan3 product_low[3][24], setup, SS   +8.4 ps                   +25.6 ps                     +25.6 ps
u_chan0 product_high[3][21], setup, SS  +15.8 ps                  over +22.9 ps                +33.5 ps
Func hold, FF                           +5.1 ps (s_axi_wdata[3])  +10.1 ps (same)              +11.1 ps
Shift hold, SS                          +10.4 ps                  +14.4 ps                     +9.7 ps
Shift hold, FF                          +0.5 ps (u_chan1          +2.6 ps (same)               +0.3 ps (same
                                        read_sync first_stage)                                 endpoint)
======================================  ========================  ===========================  ==================

The top's own paths move too, because the model was on at the top's clock
muxes as well. The latch path that was worst before launches on the rising
edge of clk_rx3 and captures on the falling one, both through
``g_rx_root[3].u_rx_clock_mux``, whose falling edge the model made 8.6 ps
faster. It now reads +23.5 ps. A session of the top alone on its flat
netlist, with the partition's slow view, keeps the model at that mux and reads
the path at +7.1 ps, and sign-off reads it at +39.8 ps (``eq_top-signoff-6``).
The partition's routed timing likewise reads the worst shift hold endpoint at
FF at +0.3 ps, and at +2.5 ps with the model off.

No timer of the sign-off or of the flat timing now counts inputs that switch
together. The kit's Liberty has no data for it, and the model is the layout
tool's own estimate. The levels' own flows still apply it at their clock muxes,
and that was left as it is.

The partition's setup repair margin (``SETUP_SLACK_MARGIN``, 20 ps) was not
changed here. What it covered beyond the first 10 ps was this model, and the
flat timing no longer reads a copy's internal path slower than the
partition's routed timing. We recommend 10 ps, the margin of the release run
of 192561c and of closure-6 to closure-14. With it the routed partition met
setup by +10.1 to +14.7 ps in closure-7 to closure-14 and by +22.2 ps at
sign-off in ``eq_channel-signoff-3``. Only closure-6, with the outline fixed
and a shift hold margin of 20 ps, missed, by 3.9 ps. It also leaves SLVT headroom, since closure-14 had
27.6% SLVT at 10 ps against 33.9% now (35% at most). A rebuild of the
partition with 10 ps and the flat timing on it were not run.


closure-21: the outline of release 1.1 and the reset releases
--------------------------------------------------------------

The partition of release 1.1 (198.288 x 95.040 um, record eq_channel-outline)
gives 87,737.9 um2 of partitions, SRAMs and the top's scan netlist, so at 62%
the top's core is 412.128 x 343.440 um and its die 414.288 x 345.600 um
(143,178 um2, against the limit of 145,000)::

  floorplan: scan netlist 87737.9 um2, core 412.13 x 343.44 um, 62.0% utilization
  floorplan: partitions 198.288 x 95.040 um, central channel 11.976 um, spine 142.464 um

The bump feed points were written again for the new outline (``make bumps
LEVEL=eq_top``): 56 VDD and 42 VSS bumps, 504 and 378 feed points.

The placed top's setup miss of closure-20 came from the releases of
``rst_rx2_n`` and ``rst_rx3_n``. Their ports lie under the north partitions'
pins, and the wire runs straight across a south partition, over which no cell
can stand. Repair buffered the line at its length limit, legalizing moved
those buffers into the central channel, and the chain ran east along the south
strip, up the central channel and back west (26 ``BUFx2``, 783 ps). Each of
the two now gets a ``BUFx16f`` at its port and one at the foot of the spine,
fixed and dont_touch, with the wire across the partition between them
dont_touch as well. The first attempt fixed them at the port's x and overlapped
an end cap and a tap cell; they are now moved along their row to the nearest
free sites. Placed, with estimated wires at SS::

  rst_rx2_south_buffer/Y (BUFx16f)   29.7   35.0
  rst_rx2_spine_buffer/Y (BUFx16f)  149.6  184.6
  ...                                      451.7   u_chan2/rst_rx_n
  146.7   slack (MET)                              (rst_rx3_n: 163.9)

=====================================  ==================  ==================
Top, flow's reports                    release 1.0         closure-21
=====================================  ==================  ==================
Die                                    406.08 x 339.12 um  414.288 x 345.600
                                                           um
Placed setup, SS                       -11.7 ps            +64.5 ps
Routed setup, SS                       +7.1 ps             0.0 ps (latch
                                                           borrowing 8.9 ps)
Router markers                         0                   0
=====================================  ==================  ==================

The routed top's worst setup path ends at a lockup latch of the top's own scan
chain (``scan_lockup_32_1``), which borrows 8.9 ps and meets with 0 slack. The
row ``eq_top.placement_setup`` left ``signoff/pending``, and the placed top's
floorplan and scan checks pass. Placed, the top has 10,868 cells at 62.4% of
its core with 7.3% SLVT cells, and routed it meets hold with +26.5 ps at SS and
+10.4 ps at FF.

