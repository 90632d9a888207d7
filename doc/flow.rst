Implementation flow
===================

Each level of the design (``eq_channel``, then ``eq_top``) is built from its RTL
to a routed layout and its GDS by one make call, ``make gds LEVEL=eq_channel``
or ``make gds LEVEL=eq_top``. The flow is a short library of Tcl stage scripts
in ``flow/common/``, which every level shares, and a folder per level,
``flow/LEVEL/``, which holds the level's settings (``config.mk``) and the
scripts that make it what it is: pins and keep-outs, power grid, clock cells.
Constraints are in ``constraints/LEVEL/``, one file per mode. The synthesis,
layout and equivalence tools are named only in ``tools/`` (see
``tools/README.rst``).

Stages
------

Every stage reads the database of the stage before it and writes its own
database and a DEF into ``build/LEVEL/``. Every level builds under one root,
``BUILD_ROOT`` (``build`` by default), so a trial run can go to a folder of its
own with ``BUILD_ROOT=build/trial`` and still find its partition there. The DEF
is what sign-off's early run and OpenROAD's pictures read, because OpenROAD
can't open the layout tool's databases.

==================  ===================  =====================================================
Stage               Output               Work
==================  ===================  =====================================================
``synth``           ``synth/LEVEL.v``    synthesis at the slow corner, cell count per module
``2_1_floorplan``   ``2_1_floorplan``    outline, rows, tracks, pins, keep-outs, clock roots,
                                         taps, power grid
``2_2_scan``        ``2_2_scan``         plain flops swapped for their scan twins
``3_1_gpl``         ``3_1_gpl``          timing-driven global placement, regional clock gates,
                                         scan chains stitched by location
``3_2_resize``      ``3_2_resize``       slew, capacitance and fanout repair, setup repair
``3_3_dpl``         ``3_3_dpl``          detailed placement, a repair round where
                                         ``REPAIR_AFTER_PLACEMENT`` is 1, legality and
                                         supply checks, netlist ``3_3_dpl.v``
``report_MODE``     ``reports/``         timing, size and constraint checks in each mode
==================  ===================  =====================================================

The stages from the clock tree on are listed under Clock tree and routing below.

A stage runs again only when the content of its inputs changes. Before a stage
runs, ``scripts/stage.py`` hashes the files it reads (the previous database, its
scripts, the level's ``config.mk`` and the constraints) together with the
settings it takes from the environment and its command line, and compares the
result with the hash of its last good run in ``build/LEVEL/stamps/``. Dates play
no part, so a touched file reruns nothing, and a stage whose inputs come out the
same byte for byte after an upstream rerun is kept. A block's views (its LEF,
Liberty and GDS) are inputs of every stage of the parent level that reads them,
so a rebuilt partition reruns the top from the floorplan on. Each stage's log is
in ``build/LEVEL/logs/``.

Thread count is pinned at 8 (``NUM_CORES`` in the ``Makefile``), so that runs
repeat exactly. CI runs two parts at a time at 4 threads each, which gives the
same layouts (see Targets below).

Targets
-------

======================  ================================================================
Target                  What it does
======================  ================================================================
``place``               the stages up to detailed placement
``report``              timing reports of the placement in both modes, and the slack and
                        constraint check
``equiv``               equivalence of ``3_3_dpl.v`` with the RTL
``gds``                 clock tree, shift-mode hold repair, routing, ``routed`` and the
                        GDS merge
``routed``              timing of the routed layout in both modes on its SPEF
``route-check``         router DRC, wiring, and setup and hold of both modes on the routed
                        layout, against ``signoff/pending``
``route-equiv``         equivalence of ``5_route.v`` with the RTL
``scan-sim``            the scan shift simulation of ``5_route.v`` (``scan-sim-placed``
                        for ``3_3_dpl.v``, see :doc:`verification`)
``clock-report``        clock figures at SS and FF against the targets, at the top
                        across both levels
``flat-timing``         timing of the whole die from both levels' routed netlists and
                        parasitics (``LEVEL=eq_top``)
``slvt-share``          SLVT share of each level and of the die (``LEVEL=eq_top``)
``fpcheck``             floorplan and scan targets, after the scan swap and after placement
``early``               sign-off's early run on ``3_3_dpl.def``
``design``              sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and
                        ``mutants`` checks
``route-signoff``       the sign-off groups that judge a routed layout
``signoff``             every level to GDS, the whole sign-off at each level and the
                        project's own checks
``ci-layout``           ``report`` for one level, then ``routed`` where ``ROUTE_IN_CI``
                        is 1 and ``abstract`` where ``ABSTRACT`` is 1
``ci-checks``           ``fpcheck`` for one level, then ``route-check``, ``route-equiv``
                        and ``scan-sim`` where ``ROUTE_IN_CI`` is 1 and ``equiv``
                        elsewhere
``ci-level``            ``design``, ``ci-layout``, ``early`` and ``ci-checks`` for one
                        level
``ci``                  the same parts for every level in ``LEVELS``, scheduled as
                        described below
``abstract``            a routed block's views for the level above, in
                        ``build/LEVEL/abstract/`` (see The top eq_top, Partition views)
``handoff``             the hand-off views of a routed level, in
                        ``build/handoff/LEVEL/`` (see :doc:`integration`)
``ports``               the port-register paths of a level with ``port_paths.tcl``, at
                        ``CORNER=slow`` or ``CORNER=fast``
``bumps``               the bump feed points of a level with ``bumps.tcl``, written into
                        ``signoff/LEVEL_bumps.toml`` from the floorplan's grid
``picture``             a PNG of the placed DEF in ``build/LEVEL/reports/``
                        (``route-picture`` for the routed one)
``run-tcl``             a script of one's own (``TCL=...``) in the layout tool with the
                        level's settings, on the database named by ``STAGE_IN``
``runs-row``            appends the level's figures to ``runs/runs.csv`` (``RUN=name``)
``versions``            the versions of the team's tools
======================  ================================================================

``make ci`` is what ``.ci/run`` runs. Both levels have ``ROUTE_IN_CI = 1``, so
CI takes each through detailed routing, and the partition also to its GDS,
because the top reads the partition's views and ``abstract`` depends on
``gds``. CI fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal placement, an unconnected supply pin, or negative setup
slack, electrical misses or more than 35% of SLVT cells after placement that
``signoff/pending`` does not list (rows ``LEVEL.placement_setup``,
``LEVEL.placement_electrical`` and ``LEVEL.slvt_share``). On the routed layout
it fails on a router DRC marker, a wiring fault, or negative setup or hold slack
in either mode that the list does not hold (``LEVEL.route_drc``,
``LEVEL.route_wiring``, ``LEVEL.route_setup``, ``LEVEL.route_hold``). A row
under which nothing fails fails too, so that the list stays current.

``scripts/ci.py`` runs the parts of every level (``design``, ``ci-layout``,
``early`` and ``ci-checks``), and once ``bench-taps8``, in two streams of half
``NUM_CORES`` each, so that no more than 8 threads run at once, and gives each
part ``NUM_CORES=4``. Sign-off takes that as its ``-j``. A stream takes the
first part in this order whose layout is built: the top's ``design``, whose
mutant runs and proofs take longest, then the partition's ``ci-layout`` and the
top's, the partition's ``design``, ``bench-taps8``, and ``early`` and
``ci-checks`` for each level. The checks run with ``CHECK_ONLY=1``, so a check
depends on the stamps of the stages that it reads instead of on the stages. It
never reruns a layout step beside the other stream, and it fails when the stage
that it needs failed. Each part's log is printed when the part ends, and a table
of the parts' start, run and processor times closes the log.

The layout steps give the same results at 4 threads as at 8. Both levels were
built at ``NUM_CORES=4`` from the flow of commit 8f01d01 and compared with a CI
build of the same flow at 8: the synthesized netlists, every stage's DEF, the routed
netlists and SPEF, the timing and router reports, the scan chains and the
partition's LEF and Liberty views are equal byte for byte, and the GDS differs
only in the dates of its library and structure records.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a level's DEF in OpenROAD and holds it to
the level's settings. ``make fpcheck`` runs it on the scan stage's DEF and on the
placed one, and ``make check-def CHECK_DEF=... CHECK_STAGE=floorplan`` on any
other. It fails on the first stage's DEF, which has no scan flops yet.

==================  ===========================================================
Item                Rule
==================  ===========================================================
utilization         cells and macros of the scan netlist (at the top the
                    partitions, the SRAMs and the top's own cells) over the core,
                    within 1 point of ``CORE_UTILIZATION`` before placement, at
                    most ``PLACED_UTILIZATION_MAX`` after it
keep-outs           ``M6_BANDS`` M6 obstructions across the die, together
                    ``M6_BAND_SHARE`` of the core height within 0.01, with no M6
                    supply shape inside them
pin sides           every port named by one of ``PINS_SOUTH``, ``PINS_NORTH``,
                    ``PINS_EAST``, ``PINS_WEST`` and on that edge, east pins within
                    ``PINS_EAST_SPAN``, ``CENTRED_PINS`` within 2 um of their
                    edge's centre
macros              exactly the instances of ``MACROS`` (pattern:orientation),
                    each in its orientation
routing layers      signal pins within ``MIN_ROUTING_LAYER`` to
                    ``MAX_ROUTING_LAYER``, supply pins on ``SUPPLY_PIN_LAYER``, no
                    supply shape above the higher of the two (M9 at the top, whose
                    mesh is on M8 and M9)
scan flops          no plain flop left but synchronizer first stages and reset
                    synchronizer flops, none of those made scan, every ``SE``
                    reaching ``scan_en`` through buffers or inverter pairs
chains (placed)     ``SCAN_CHAINS`` chains from ``scan_in[i]`` to ``scan_out[i]``,
                    ``i`` counted from ``SCAN_FIRST_CHAIN``, through buffers or
                    inverter pairs between flops and through lockup latches
                    (``DLL``) where a chain changes clock tree, that together hold
                    every scan flop. A level with no chain stitched fails unless
                    ``signoff/pending`` lists ``LEVEL.scan_chains``
==================  ===========================================================

Adding a level
--------------

A level plugs in with ``flow/LEVEL/config.mk``, the level scripts that the
common stages source, and ``constraints/LEVEL/func.sdc`` and ``shift.sdc``.
Its name must also stand in ``LEVELS`` in the ``Makefile``, and
``designs/LEVEL.json`` and ``signoff/LEVEL.toml`` must exist. The ``Makefile``
sets a default for every setting before it includes the level's ``config.mk``.
A block's make, started from its parent level, then takes none of the parent's
values. Without the defaults the top's clock layers (M5 to M7) once reached the
partition.

=================================  ================================================================
File                               Contents
=================================  ================================================================
``config.mk``                      ``DESIGN_NAME``, the settings below, ``BLOCKS`` (hardened blocks,
                                   whose ``abstract`` is made first, through their GDS, and which
                                   synthesis keeps as instances), ``EXTRA_LEFS``,
                                   ``EXTRA_SLOW_LIBS``, ``EXTRA_TYPICAL_LIBS``,
                                   ``EXTRA_FAST_LIBS`` and ``EXTRA_GDS`` for their views and for
                                   macros, ``ABSTRACT = 1`` where a parent level holds this one as
                                   a block, and ``ROUTE_IN_CI = 1`` once the level routes
``floorplan.tcl``                  pins, keep-outs, macro places and clock roots, sourced once the
                                   rows and tracks exist, with ``$block``, ``$tech`` and ``$dbu`` set
``pdn.tcl``                        the power grid, up to the ``pdngen`` call
``place.tcl`` (optional)           regions and fixed cells, before global placement
``clock.tcl`` (optional)           clock cells placed after global placement
``cts.tcl`` (optional)             clock cells and nets prepared before the tree is built
``cts_tree_built.tcl`` (optional)  clock cells added once the tree is built, before repair
``shift_clock.tcl`` (optional)     the scan_clk distribution, at the start of the shift-mode
                                   hold repair
=================================  ================================================================

Settings by stage
-----------------

Synthesis
~~~~~~~~~

Synthesis reads the RTL files of ``designs/LEVEL.json`` and the functional
constraints, with the SS Liberty files of LVT, RVT and SLVT (``VTS``). SLVT
shortens the slowest paths (``runs/eq_channel-placement.rst``), and its share of
the cells is checked against the specification's 35% after placement. Flops
come from LVT alone and only in the forms that have a scan twin (``DFFHQNx1`` to
``x3``), because ``DFFHQx4`` has none. Scan flops are barred, since they are swapped in after the
floorplan. Clock gates are instantiated by the RTL through ``clock_gate`` and
are kept. Register names and polarities are kept, so that the equivalence check
and sign-off's register matching see the RTL's state. The units named in
``SYNTH_KEEP_MODULES`` stay modules, which gives a cell count for each in
``build/LEVEL/reports/synth_cells.txt``.

Floorplan
~~~~~~~~~

The core is sized from the cell area of the scan netlist, that is the
synthesized cells with every flop that will be swapped counted at its scan
twin's area. ``CORE_UTILIZATION`` sets the share of the core that this area
fills, and ``CORE_ASPECT_RATIO`` the height over the width. The height is
rounded to a multiple of eight rows (2.16 um) and the width to a multiple of
eight sites (0.432 um), so the outline lies on the M4 and M5 track grid, and
``CORE_MARGIN`` of 1.08 um is kept all round for the pins.

Taps are placed every ``TAP_DISTANCE`` (40 um) in checkerboard rows, so no cell
is more than about 20 um from a tap in its own row, against the kit's 30 um.

Placement
~~~~~~~~~

Global placement is timing-driven at a target density of ``PLACE_DENSITY``
(0.70), with ideal clocks. After it, the level's ``clock.tcl`` places its clock
cells. Repair then buffers and sizes for slew, capacitance and fanout, and
repairs setup against the ideal clocks, and detailed placement legalizes,
improves wire length and mirrors cells. The stage then fails unless the
placement is legal, every supply pin of every cell is on a supply net of its
kind, and ``check_power_grid`` passes for both nets.

Reports
~~~~~~~

Timing is reported at the SS corner in each mode with the mode's constraints,
so it includes the scan flops, the clock gates, the 5% derates and the setup
uncertainty. Parasitics are estimated from the placement and clocks are
ideal, so hold figures mean little before the clock tree. The reports of
``3_3_dpl`` are in ``build/LEVEL/reports/``, with the worst paths in
``3_3_dpl_MODE.paths.txt``.

The partition eq_channel
------------------------

Outline
~~~~~~~

The partition is wide and short, so that the 48 ADC pins spread along its
south edge, the 25 soft-symbol pins along its north edge, and the data path
from one to the other is short. The aspect ratio of the first estimate in
:doc:`specification` (172 x 82 um, 0.477) is kept, and the size follows from the
netlist. For release 1.1 the scan netlist of release 1.0 (12,034.4 um2) sets
it. At 66% that needs a core of 18,234 um2, and at 0.477 the height rounds to
43 x 2.16 = 92.88 um and the width to 454 sites, 196.128 um. The core is then
at 66.1% and the die 198.288 x 95.040 um. The outline is fixed there
(``CORE_SIZE``), so that a later change of the netlist shows as a change of
the starting utilization, which the floorplan check holds to within a point of
66%. The RTL freeze's outline of 193.968 x 92.880 um was set the same way from
the frozen netlist (11,473 um2), and the RTL changes after it took that
outline to 69.2%.

Pins
~~~~

=============  ===============================================================  =====
Edge           Ports                                                            Layer
=============  ===============================================================  =====
south          ``clk_rx`` at the centre with ``rst_rx_n`` beside it,            M5
               ``adc_x_*`` spread over the west half, ``adc_y_*`` over the
               east half
north          ``soft_x_*``, ``soft_valid``, ``soft_y_*`` spread over the       M5
               width
east (inner)   ``clk_tx`` at mid-height, ``rst_tx_n``, ``txw_*``, ``reg_*``,    M4
               ``scan_*``, within the middle half of the height
=============  ===============================================================  =====

The ADC and soft buses are spread in bit order at equal steps, so the top's
buses cross the partition evenly and the input and output registers spread
along their edges. On a 194 um die the 24 ADC pins of each polarization stand
about 4 um apart. The east edge faces the top's central channel in the west
copies and is mirrored to the west edge in the east copies (``MY``). The window
and register buses come from the spine, so they keep to the middle of that
edge, where the pin placer puts each near the cells it serves.

M6 bands
~~~~~~~~

The top carries the ADC buses of the north channels across the south
partitions, and the soft outputs of the south channels across the north
partitions, on M7 with M6 jogs. A third of the partition's M6 tracks is kept for
them in six horizontal bands (``M6_BANDS``). The core height is cut into six
equal periods, and each band takes the top third of its period, rounded to a
whole number of M6 tracks (64 nm). At a core height of 90.72 um a period is
15.12 um and a band 5.056 um, or 79 tracks. The bands are routing obstructions
in the partition's database, so its router leaves them free. ``make abstract``
takes them out before it writes the LEF, so the top sees them open.

Power grid
~~~~~~~~~~

==========  ===========================================  =================================
Layer       Shapes                                       Pitch
==========  ===========================================  =================================
M1, M2      rails on every row, 18 nm                    0.54 um
M5          VDD and VSS straps, 0.12 um wide             5.4 um
M6          one VDD and VSS pair, 0.576 um wide each,    one band period (15.12 um above)
            centred below each band
==========  ===========================================  =================================

The M6 straps are the supply pins of the partition. They stay out of the bands,
as the clock trunk's M6 segments must, so that the top's jogs find the bands
empty. The floorplan check counts any M6 supply shape inside a band as a
failure.

Clock structure
~~~~~~~~~~~~~~~

clk_rx enters at the centre of the south edge, and its scan clock mux is placed
beside the pin before placement, so the trunk starts at the edge. After global
placement, each of the three regional gates (butterfly, canceller and tap
update) is placed on the trunk's column at the mean height of the flops it
clocks, which is the centre of its region. A gate whose row is taken moves to
the next row up. A register that drives a gate's
enable and nothing else is placed beside that gate, with the inverter and OR
gate between them. This is the tap-update strobe (``update_enable`` in
``adapt_control``), which opens the gate one cycle in four and is launched at
full insertion, so its path to the gate must stay short.
The quasi-static enables (``chan_on``, ``canc_on``) and the reset have other
loads and stay where placement put them.

The clock_mux wrapper maps to an ``OA222`` cell with an inverter, in the
hazard-free form of a mux. Its third term leaves the unselected clock a timing
arc into the output, which is why each mode holds the unused clock ports at 0.

The trunk is built on M5 and M6 in the clock tree stage, with LVT buffers. The
targets it must meet are each gate's clock pin within 150 ps of the clk_rx pin
and every clk_rx flop within 380 ps, with at most 60 ps of skew.

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: images/eq_channel_units.png
   :width: 100%
   :alt: Routed eq_channel with its cells coloured by unit

   The routed partition of run ``eq_channel-signoff-15`` (``5_route.def``),
   drawn by ``make LEVEL=eq_channel doc-unit-picture
   PICTURE_RUN=eq_channel-signoff-15``
   with ``scripts/unit_picture.py``. Grey cells carry no unit in their names
   (repair buffers, the clock tree and remapped gates), and the squares mark
   the three regional gates on the trunk.

The partition has no placement regions, so global placement arranges the units
by their connections and timing alone. In the picture the samples enter at the
input register in the middle of the south edge, next to the clk_rx pin. The
echo canceller spreads over the west third in two blocks, one along the north
edge and one along the south edge. The butterfly fills the east half north of
the middle and a strip south of the input register, and the error unit lies
along the north edge above it, next to the soft-output pins. The tap update
fills the middle and the south-east, between the two filters, so the
coefficient registers of both tap sets sit next to the multipliers that read
them. The window FIFO lies at the north edge between the canceller and the
butterfly, and the registers and the adaptation control sit at the east edge
beside the register pins. This differs from the order in :doc:`specification`
(Floorplan), which put the canceller along the south edge.

Scan flops
~~~~~~~~~~

Scan flops are swapped in by ``flow/common/scan_swap.tcl`` right after the
floorplan, so that placement and its timing count them. Every ``DFFHQNxN`` of a
given threshold voltage becomes ``SDFHxN`` of the same one, with its nets
kept. ASAP7's ``SDFH`` has only ``QN``, like the flops it replaces, so the
chains will invert at every stage. The reset synchronizer flops (asynchronous
``DFFASRHQN`` and the extra flop of ``reset_sync``) and every synchronizer
first stage stay plain. ``SE`` is tied to ``scan_en``, which repair then buffers
into a tree. ``SI`` reads the flop's own ``QN`` until the chains are stitched.

The eight chains are stitched by ``flow/common/scan_stitch.tcl`` after global
placement. Flops are first grouped by the clock mux at the root of their tree.
Each tree gets a share of the chains in proportion to its flops, at least one,
so no chain crosses from one tree to another and none needs a lockup latch. In
the partition the FIFO's write side (clk_tx, about 160 flops) gets one chain and
the clk_rx flops the other seven. A tree's flops are cut into horizontal
stripes of equal count, one per chain, and each chain runs west along the lower
half of its stripe and back east along the upper half, so both of its ends lie
at the inner edge with the scan pins. The last flop of a chain drives
``scan_out`` through the buffer that the RTL's constant left at that port. The
chains are listed in ``build/eq_channel/reports/scan_chains.txt``.

Shift hold
~~~~~~~~~~

The shift-mode hold repair (``shift_hold.tcl``) runs on estimated wires, and
the estimate reads the partition's clk_rx tree in that mode about 50 ps late
and its clk_tx tree about 16 ps late. On the outline of release 1.1 the
transmit-window inputs, whose budget counts from the clk_rx registers, came out
41 ps under their estimate (+35.2 ps placed, -6.3 ps routed at SS), and the
clk_rx to clk_tx pointer synchronizers had +3.9 ps routed. Each register that
``SHIFT_HOLD_PORTS`` (``txw_*``) reaches with less than 50 ps of estimated slack
therefore gets an ``HB1xp67`` ahead of its D pin, as the synchronizer first
stages do below ``SYNC_HOLD_MARGIN``, which the partition raises from 30 to
60 ps. The transmit-window paths keep over 120 ps of functional setup. Routed,
shift hold is then +30.6 ps at SS and +13.1 ps at FF, where release 1.0 had
+0.3 ps at FF. Raising the repair's own margin to 30 ps instead added 9,971
hold buffers on the scan chains and cost 34 ps of functional setup (record
eq_channel-outline).

At the top, the output ports count in this mode from the mean arrival of all
registers, and a port register on a strip that lands a little ahead of that
mean misses hold on its short path to the port. The repair put up to seven
buffers on such a path where one or two met its margin (+76 ps at FF on
``soft2_y_q[5]``, against 10 ps asked), which cost the port 274 ps of
functional setup at SS (-45 ps in the flow and the flat timing,
``eq_top-signoff-12``). Each output port of ``SHIFT_HOLD_OUTPUTS`` (all of the
top's) under ``SHIFT_HOLD_OUTPUT_MARGIN`` (15 ps) therefore gets an
``HB1xp67`` ahead of its port buffer, one a round until none is under, and
these ports are left out of the repair that follows.

Port budgets
~~~~~~~~~~~~

The top registers each channel's ADC buses in a row strip along its south edge
and the soft symbols in a strip along its north edge, on that channel's
clk_rxN. The top's own budgets (330 ps in on the ADC buses, 270 ps out on the
soft symbols) cover the paths between its ports and those strips. The
partition's budgets cover the paths between a strip register and a partition
register, which take a full clk_rx cycle.

Both ends count from the mean clock arrival at the registers. The top's tree
balances its strip registers to the partition's registers as its Liberty view
gives them, so the launch and capture clocks of these paths differ only by
skew. The worst placement is a north channel for the ADC buses and a south
channel for the soft symbols, whose buses cross the other partition (about
93 um) and the spine (about 130 um) on M7.

The time outside the partition is estimated at SS from the kit's cells: a
strip flop's clock to output (``DFFHQNx2``, 56 ps), three ``BUFx4`` repeaters
over the 220 um route (about 60 ps each with their wire), up to 30 ps of skew
between the top's and the partition's registers, 5% derate on all of it, and
the strip flop's setup time (15 ps) on the output side.

=============  =========  ===========  ==============  ================  ===========
Ports          Delay      Budget (ps)  Outside (est.)  Left inside       Inside
                                                       (667-20-budget)   (est.)
=============  =========  ===========  ==============  ================  ===========
``adc_*``      input      400          280             247               100
``soft_*``     output     330          240             317               150
``txw_*``      input      300          175             347               100
=============  =========  ===========  ==============  ================  ===========

Inside the partition, an input needs its port buffer, a few microns of wire and
the capture register's setup, and an output its register's clock to output, a
port buffer and the wire to the pin. Both sides keep at least 90 ps of margin.
The transmit window comes from the top's history reader next to the central
channel, so its route is short, and its 300 ps mostly covers the skew between
the top's clk_tx branch behind the channel gate and the partition's clk_tx
tree.

The minimum delays are 0 ps on every port. The partition then meets hold with
no help from the top's wire, and the top's hold checks against the partition's
view see the partition's real input and output paths.

In shift mode every port has 2,000 ps against scan_clk (5,000 ps). The top's
shift budget is 1,500 ps at its own ports, and the rest covers the route from
its west edge to the partition's inner edge. The budgets of the scan and reset
inputs under the tester's timing are derived in :doc:`integration` (Shift mode
and the tester).

Asynchronous ports have no input or output delay. Their bounds are in the
constraints:

=====================================  ============  ==========================================
Ports                                  Bound         Reason
=====================================  ============  ==========================================
``reg_req``, ``reg_write``,            666.67 ps     ``reg_req`` is synchronized, the others are
``reg_addr``, ``reg_wdata``                          held for the whole handshake
``reg_ack``, ``reg_ready``,            333 ps        synchronized or taken after the
``reg_rdata``                                        synchronized acknowledge in the bridge
``rst_rx_n``, ``rst_tx_n``             666.67 ps     released through ``reset_sync``
=====================================  ============  ==========================================

Inside the partition, the Gray pointers and the FIFO's ``drain`` level into
their synchronizers are bounded at 600 ps, and the FIFO words from clk_tx to
clk_rx at one period, because a word is read at least two clk_rx cycles after
the synchronized write pointer shows it. Hold is cut on every one of these
paths, since the synchronizers or the handshake take any arrival.

The top eq_top
--------------

The top holds the four partitions as hardened blocks, the sixteen history
SRAMs, the transmit history logic, the AXI4-Lite slave with its registers and
bridges, the clk_cfg divider and the port registers of every channel. Its
level files are in ``flow/eq_top/`` and its constraints in
``constraints/eq_top/``.

========================  ===========================================================
File                      Contents
========================  ===========================================================
``config.mk``             macro views, utilization, pin edges, macro orientations,
                          scan chains, clock tree and GDS settings
``floorplan.tcl``         partition and SRAM places, row halo, then ``pins.tcl``
``pins.tcl``              pins by edge, from the partitions' own pin positions
``pdn.tcl``               core, partition and SRAM grids
``place.tcl``             port strips and clock-root regions, before global placement
``clock.tcl``             channel clock gates beside the clk_tx root, after global
                          placement
``cts.tcl``               regions dropped, clock muxes and port buffers, and the SRAM
                          clock pins, strip registers and divider flop taken off their
                          nets, before the tree
``cts_tree_built.tcl``    SRAM leaf buffers, the clk_rx strip branches with their
                          delay buffers, and the divider flop back on the clk_tx root
``shift_clock.tcl``       the scan_clk tree and its delay trims, in the shift-mode stage
``port_paths.tcl``        the port-register path report at one corner
``bumps.tcl``             bump feed points for sign-off's drop analysis
========================  ===========================================================

Partition views
~~~~~~~~~~~~~~~

The top reads the partition's views from the partition's build
(``EQ_CHANNEL_VIEWS``, by default ``build/eq_channel/abstract``):
``eq_channel.lef``, ``eq_channel_slow.lib``, ``eq_channel_typical.lib``,
``eq_channel_fast.lib`` and ``eq_channel.gds``. The partition is the top's one
block (``BLOCKS``), so any make call at the top first brings its views up to
date, and the views are inputs of every top stage that reads them. Synthesis
finds the Liberty cell ``eq_channel`` and uses it in place of the partition's
RTL. Until the partition has been routed, any folder with the same file names
can stand in. Every timing figure across a partition pin then rests on that
stand-in and is an estimate.

``make abstract`` depends on ``gds``, and writes the views from the routed
database (``5_route.odb``) with its clock tree propagated and its extracted
parasitics (``5_route.spef``). The LEF comes with the slow model, and the
typical and fast models follow, each in a session that has loaded only its own
corner's cell libraries, because with several corners loaded every model took
the slow clock-to-output. The partition's constraints leave out the input
driving cells in these sessions. The GDS is a copy of the partition's
``6_final.gds``.

Because the views hold the partition's tree, the timer reads the insertion from
each clock pin's ``max_clock_tree_path`` and ``min_clock_tree_path``. The slow
view gives clk_rx 296 to 327 ps over its slew range, which the top's settings
take as 305 ps (``PARTITION_RX_INSERTION_PS``). Before the top's own tree is
built, the timer puts the partition's registers at the ideal clock edge, like
the top's own registers, so the top's constraints need no latency on the
partition pins. Once the tree is built, the partition's registers are clocked at
the pin's arrival plus that insertion.

Sign-off times the top at SS, TT and FF, and asks for 10% derates on an instance
that has only a typical view. With no typical view the early run could not time
the top at TT, and with one copied from the fast view it took ``u_chan0`` to
``u_chan3`` as typical-only (``derate/func`` and ``derate/shift``). The typical
view written from the TT libraries passes both items with the 5% derates of the
constraints.

Outline
~~~~~~~

The outline comes from the same calculation as the partition's, with the
partitions and SRAMs counted as cells. ``CORE_UTILIZATION`` is 62 and
``CORE_ASPECT_RATIO`` 0.833 (1.2 times as wide as tall). With the planned
partition outline (172.824 x 82.080 um) and the first synthesis of the top, the
area adds up as follows.

========================================  ============================  ===========
Item                                      Arithmetic                    Area (um2)
========================================  ============================  ===========
Partitions                                4 x 172.824 x 82.080          56,741
SRAMs                                     16 x 16.72 x 42.00            11,236
Top cells, scan netlist                                                 1,120
Sum                                                                     69,097
Core at 62%                               69,097 / 0.62                 111,447
========================================  ============================  ===========

The core is then 365.90 x 304.56 um and the die 368.06 x 306.72 um. The top's
own cells come to a sixth of the plan's estimate, so the outline is set by the
macros. The partition's first abstract (130.896 x 64.800 um, at TAPS=3) gives a
core of 300.67 x 248.40 um in the same way.

The RTL freeze's partition (193.968 x 92.880 um) gave a core of 403.92 x
336.96 um and a die of 406.08 x 339.12 um (run ``eq_top-repair-round``,
``runs/eq_top-common-flow.rst``). The partition of release 1.1 (198.288 x
95.040 um) gives 87,740.7 um2 of partitions, SRAMs and the top's scan
netlist, a core of 412.128 x 343.440 um at 62.0% and a die of 414.288 x
345.600 um (143,178 um2), with an 11.976 um central channel and a 142.464 um
spine. That outline is fixed (``CORE_SIZE``).

Partitions and SRAMs
~~~~~~~~~~~~~~~~~~~~

Up the die, a port strip of 16 rows (4.32 um) lies along each edge, then 1.08 um
of gap, then a row of partitions, with the spine between the two rows. With
82.08 um partitions the spine is 129.5 um tall. Across, the partitions meet the
middle of the core with a central channel between them, 12 um wide or what the
two partitions leave of the core's width if that is less. Under 4 um there is no
room for the buffers of the partitions' inner pins, and the floorplan stops. A
partition of 223.3 x 105.8 um, for example, gives a core of 456.2 x 378.0 um and
a channel of 9.4 um. The partitions' corners are snapped to 0.192 um, which is a
whole number of M4, M5 and M6 tracks. A mirrored copy puts a pin at x + width -
pin, so the east copies are moved by (2 x 0.012 - width) modulo 0.048 um to keep
their M5 pins on track whatever the partition's width. With the planned outline
the central channel is 11.74 um.

==========  ===========  ==========  ===============================
Instance    Orientation  Corner      Inner edge
==========  ===========  ==========  ===============================
u_chan0     R0           south-west  east, on the central channel
u_chan1     MY           south-east  west, on the central channel
u_chan2     R0           north-west  east, on the central channel
u_chan3     MY           north-east  west, on the central channel
==========  ===========  ==========  ===============================

The SRAMs lie in the middle of the spine in two rows of eight, 2.16 um apart,
channels 0 and 1 in the south row and 2 and 3 in the north row. Each SRAM's pins
are on one long edge (the west edge in R0), so a pair is an MY SRAM and an R0
SRAM with their pin edges facing across a 10 um pin channel, 43.44 um in all.
A channel's two pairs stand 2.16 um apart, back to back, and its group of 89.04
um ends at the central channel, next to its partition's inner pins. The SRAMs
are tied to their channel by their clock net, which is the channel's gated
clk_tx, the same net as the partition's clk_tx pin. Within a group the SRAMs
are taken in name order.

Rows keep 1.08 um from every macro. That also empties the gaps between the
backs of two pairs and between the two SRAM rows, and leaves the pin channels
7.8 um of rows for the history logic and hold buffers. The spine's two streets
of about 21 um, between the SRAM rows and the partitions, carry the rest of the
history logic and the partitions' window and register buses. The AXI4-Lite
slave and the registers gather at the east end, where their pins are.

Pins
~~~~

Each channel's ADC pins lie under its partition's ADC pins, its clk_rx pin
under the partition's clk_rx pin, and its soft-symbol pins above its
partition's soft pins. The north channels' ADC buses therefore run straight up
across the south partitions, and the south channels' soft buses straight up
across the north partitions. The east and west pins keep to the spine.

=======  ==============================================================  =====
Edge     Ports                                                           Layer
=======  ==============================================================  =====
south    ``clk_rxN``, ``rst_rxN_n``, ``adcN_*``                          M5
north    ``softN_*``                                                     M5
east     ``clk_tx`` at the middle of the spine, ``rst_tx_n``,            M4
         ``rst_cfg_n``, ``txsN_*``, ``s_axi_*``, ``cfg_phase``
west     ``scan_*``: chains 16 to 31 in the top third of the spine,      M4
         0 to 15 in the bottom third, the rest in the middle
=======  ==============================================================  =====

A scan chain of a north partition can then run from the central channel along
the spine's north street to the west edge, and one of a south partition along
the south street, rather than across a partition, where no repeater can stand.
Repair does not always take that way yet. In the placement on a stand-in
partition, seven scan outputs still crossed a partition.

Port strips and clock roots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before global placement, ``place.tcl`` keeps these cells in placement regions:

===============  ===================================================  ==============================
Region           Cells                                                Box
===============  ===================================================  ==============================
``south_strip``  ADC port registers with the cells from their pins,   the 16 rows along the south edge
                 the clk_rx muxes
``north_strip``  soft-symbol port registers with the cells to their   the 16 rows along the north edge
                 pins
``tx_root``      clk_tx mux, ``clock_div2``, clk_cfg mux              8 x 8 um beside the clk_tx pin
``east_ports``   transmit-symbol port registers                       12 um along the east edge of
                                                                      the spine, above and below
                                                                      ``tx_root``
===============  ===================================================  ==============================

The regions must not overlap, because the legality check takes a cell's
region from its place. The cells are found by query: the south strip takes the
ADC ports' fan-out and the north strip the soft ports' fan-in. The regions serve
placement only. The clock tree stage drops them before the tree is built, and
the cells stay where they are. With the regions kept, the legalizer had moved
every clock buffer out of the strips into the spine.

After global placement, ``clock.tcl`` places the four channel clk_tx gates in
two columns 12 um west of the clk_tx mux, two rows apart. Each gate then drives
its own branch down the spine to its history's flops and SRAMs and to the
partition's clk_tx pin. At the centre of those sinks, next to the channel's
SRAM group, a gate sat about 200 um down the spine and four tree levels behind
the root, 190 ps after the pin at SS, against the 150 ps target.

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: images/eq_top_units.png
   :width: 100%
   :alt: Routed eq_top with its cells coloured by unit and the partitions as outlines

   The routed top of run ``eq_top-signoff-14`` (``5_route.def``), drawn by
   ``make LEVEL=eq_top doc-unit-picture PICTURE_RUN=eq_top-signoff-14`` with
   ``scripts/unit_picture.py``. The partitions are drawn as outlines, because
   the top's layout holds only their abstracts. Grey cells carry no unit in
   their names (hold and repair buffers and the clock trees), and the squares
   mark the clock muxes, the divider and the channel gates.

The top follows the transmit data from the east edge to the partitions' inner
pins. The transmit-symbol registers stand at the east edge, and the clk_tx
root with the divider and the four channel gates sits beside them at
mid-height. Each channel's history logic fills the pin channels of its SRAM
pairs and the strip along the central channel, where the window leaves for the
partition's inner pins. The register bridges lie in the central channel
between the partitions' register pins, the AXI4-Lite slave at the east end
near its own pins, and the register file between the two. The ADC port
registers stand in the south strip under each partition's ADC pins, with each
channel's clk_rx mux below its partition's clk_rx pin, and the soft-symbol
port registers in the north strip.

Repair after detailed placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the top, detailed placement moves cells by up to 103 um, the port-strip
registers among them, after repair has buffered their nets. Without more repair the soft register of channel 2 ended 100 um from its
pin, driving it through an ``INVx1`` at 542 ps of slew, and ``soft2_valid``
missed setup by 379 ps. The top therefore sets ``REPAIR_AFTER_PLACEMENT``, and
its detailed placement stage repairs design rules and setup on the legal
placement and legalizes again. Design rules are repaired twice in that round,
because setup repair takes out buffers behind the partitions' soft outputs and
leaves their pins at up to 358 ps of slew against the 320 ps limit. The figures
are in the run record "eq_top in the common flow".

The north partitions' reset releases need a plan of their own. ``rst_rx2_n``
and ``rst_rx3_n`` enter on the south edge under their partitions' pins and run
about 240 um north, across a south partition over which no cell can stand.
Placement's repair buffered each along the straight line, legalizing moved
those buffers into the central channel, and the chains of 26 ``BUFx2`` took
783 ps against the 666.67 ps bound. ``place.tcl`` therefore gives each of the
two a ``BUFx16f`` at its port and one at the foot of the spine, both fixed and
dont_touch, and makes the wire across the partition between them dont_touch.
Repair then buffers only the part in the spine. The placed top meets setup at
SS with +64.5 ps where it read -11.7 ps (record closure-21).

Scan
~~~~

The partitions' chains are stitched in the partition. The top's own four chains
(``scan_in[35:32]`` to ``scan_out[35:32]``, ``SCAN_CHAINS`` 4 from
``SCAN_FIRST_CHAIN`` 32) are stitched by location after global placement, like
the partition's. The top's scan flops, about two thousand, sit on six clock
trees (the clk_tx, clk_cfg and four clk_rx muxes), more trees than chains, so
the stitcher cannot give each tree chains of its own. It cuts all the scan flops
into four horizontal bands of equal count and gives them to the chains in the
order of their ``scan_in`` pins from south to north. Each chain walks its band
from its ``scan_in`` pin to the nearest flop left on the tree it is on, and goes
to another tree only when its own has no flop left in the band. The walk takes
time in the square of a band's flops, which is fine at the top but would not be
in a partition.

Where a chain passes from one tree to another, the stitcher puts a lockup latch
(``DLLx1``, LVT) beside the flop before it. The latch is clocked with that flop
and is open while its clock is low, so the next flop still takes the old bit when
its own clock rises later than the first tree's. The four chains hold 12
latches, listed with their places in ``build/eq_top/reports/scan_chains.txt``.
Sign-off's structure check allows them under ``[[allow]]`` (``scan_lockup_*``)
in the top's configuration.

In the functional mode the latches and ``scan_in`` feed only scan inputs, which
low ``scan_en`` deselects, as the equivalence proofs of both levels with
``scan_en`` held at 0 show. Their paths are still bounded so that no endpoint is
left unconstrained (see Constraints below).

Power grid
~~~~~~~~~~

The top's grid carries the whole die's current from the bumps to the
partitions' M6 pins, and its share of the drop is 2% of 0.7 V, 14 mV a rail.
For release 1.1 the currents were taken again from the first sign-off of the
new outlines (``eq_channel-signoff-11`` and ``eq_top-signoff-8``, commit
c4a3658), at the workload's power and 0.7 V:

==================================  ========  ========  =================================
Load                                Power     Current   Source
==================================  ========  ========  =================================
Each partition                      70.4 mW   100.5 mA  the partition's own sign-off
Sixteen SRAMs                       65.7 mW   93.8 mA   the SRAM's own view, 4.09 to
                                                        4.13 mW each
The top's own cells                 16.9 mW   24.1 mA   the top's sign-off
The die                             364.0 mW  520 mA    a rail
==================================  ========  ========  =================================

Sign-off adds nothing to the SRAM's own view. Its 4.1 mW is more than the
1.5 mW per SRAM that the requirements assume, so the top's power and drop are
bounded from above. With 56 VDD bumps and 42 VSS bumps (Bumps, below) each VDD
bump feeds about 9.3 mA and each VSS bump about 12.4 mA. Release 1.0 drew
529 mA a rail (94.6 mA a partition, 22 mA of own cells, 128 mA of SRAMs with
the 1.5 mW that sign-off then added to each), so the budget below holds with
the same grid.

We split the 14 mV into 5 mV for the spread from the bumps through M9 and M8,
5 mV for the way down from M8 to the partitions' pins and the top's cells, and
4 mV left for the local rails of the top's cells. Sign-off's sheet resistances
are 0.401 ohm a square on M7 to M9, with 8.2 ohm a cut on V6 and V7 and 6.3 on
V8.

* M8 and M9, both rails, carry the spread. Straps of 1.6 um at 5.4 um a rail
  give each layer 1.35 ohm a square a rail, and the two crossed layers about
  0.7. Around a bump that draws 12.4 mA (VSS) over a 54 um cell, that is
  about 3 mV between the pad and the middle of the cell. The technology's spacing table
  wants 1.0 um between straps of 1.0 um and wider, which 1.1 um gaps keep
  (closure-1 broke it with 1.8 um straps).
* M7 over the partitions takes each partition's 100.5 mA down to its 12 M6
  straps a rail. At 0.544 um every 5.4 um there are 36 crossings a strap, 432
  a rail, about 0.23 mA each; a 7 x 7 via array (0.17 ohm) and at most 2.7 um
  of M7 (2 ohm) give under 1 mV.
* M5 in the core at 5.4 um a rail keeps every cell within 2.7 um of a strap on
  its M1 and M2 rails, whose 0.018 um width makes 46 to 70 ohm a um. At 10.8 um
  the clock buffers and delay chains beside the clock muxes read up to 15 mV on
  their rails alone (closure-4).

========  ===================================  ========  =======  ============================
Layer     Where                                Width     Pitch    Joined to
========  ===================================  ========  =======  ============================
M1, M2    rails on every row                   0.018     0.54     each other, M5
M5        core                                 0.12      5.4      M8 (stacked, six cut rows)
M5        over each SRAM                       0.12      2.16     SRAM M4 bars, M8 (six cut
                                                                  rows)
M7        over each partition                  0.544     5.4      partition M6 pins (cut pitch
                                                                  0.08), M8
M8        whole die                            1.6       5.4      M9 (cut pitch 0.114)
M9        whole die, the supply pins           1.6       5.4
========  ===================================  ========  =======  ============================

Each pitch holds one VDD and one VSS strap. The cut pitches keep pdngen's via
arrays within the V6 spacing rule and make the V8 arrays writable to GDS. A
stack from an M5 strap to an M8 strap lands on M6 as tall as the M8 strap,
and M6 may be at most 640 nm tall, so those stacks keep to six rows of cuts
(454 nm). The platform gives M8 and M9 no resistance, so a drop analysis of
the top in the layout tool must first give them the extraction rules' values
(``set_layer_rc -resistance`` 8.4e-3 and 8.9e-3).

Sign-off's drop analysis draws a hardened block's current at the centre of
each of its supply pin shapes. With one shape for each of the partition's M6
straps it drew each partition's 94.6 mA at 24 points in the middle of the
partition, and read 2.2% there and 3.2% on the top cells under it (closure-4).
The partition's abstract writes each supply strap in pieces of 5.4 um
(``flow/common/abstract_pins.py``), the pitch at which its own M5 straps take
current off it, with the same metal; the same analysis then reads 0.25% at the
partitions. The partition's own sign-off counts the drop inside it (its 1%).

Bumps
~~~~~

The feed is an assumption of ours, and the integration notes state it for the
package: each rail has a bump every 54 um in x and y (ten M9 periods), with
VSS offset by 27 um in both directions from VDD. A bump's 16 um pad lands on
every M9 strap of its net under it. ``bumps.tcl`` reads the grid of a
floorplan database and writes three feed points on each of those straps for
each bump, at the pad's centre and 6 um either side, into
``signoff/eq_top_bumps.toml``, which the sign-off configuration includes.
``make bumps LEVEL=eq_top`` reruns it, and must be run whenever the outline or
the M9 straps move.

Constraints
~~~~~~~~~~~

==========  ===========  ==========================================  ===========
Clock       Period (ps)  Source                                      Uncertainty
                                                                     setup/hold
==========  ===========  ==========================================  ===========
clk_tx      666.67       port                                        20 / 8
clk_cfg     1333.33      clk_tx divided by 2, on the clk_cfg mux     40 / 8
clk_rxN     666.67       port                                        20 / 8
scan_clk    5000         port, shift mode only                       20 / 8
==========  ===========  ==========================================  ===========

clk_cfg is created on the output of the clock mux that follows the divider
flop, because the tree builder fails on a clock created on a divider's own
output. clk_tx and clk_cfg are timed together. The port budgets are the
specification's, against the mean clock arrival at the registers.

As in the partition, the clock muxes synthesize to an ``OA222`` in the
hazard-free form of a mux, whose third term keeps the unselected clock as an
input. Each mode therefore holds the unused clock ports at 0. The shift mode
also takes the clk_cfg mux out of clock-gating inference, since its divided
clock still toggles while the divider flop shifts.

The crossings at the top and their bounds:

=======================================  ===========  ===================================
Path                                     Bound (ps)   Reason
=======================================  ===========  ===================================
bridge flops to ``reg_req``,             666.67       synchronized in the partition, or
``reg_write``, ``reg_addr``,                          held for the whole handshake
``reg_wdata`` of each partition
``reg_ack``, ``reg_ready``,              1333.33      from the partition's clk_rx pin,
``reg_rdata`` to the bridge                           so its insertion is included;
                                                      synchronized, or taken after the
                                                      synchronized acknowledge
``rst_tx_n``, ``rst_cfg_n``,             666.67       released through ``reset_sync``
``rst_rxN_n``
``scan_out`` in the functional mode      1500         read only while shifting
``scan_in`` in the functional mode       1500         reaches only scan inputs, which
                                                      low ``scan_en`` deselects, and
                                                      keeps the shift budget
lockup latches in the functional mode    666.67       read only by the next flop's
                                                      ``SI``
=======================================  ===========  ===================================

Hold is cut on each of these but ``scan_in``, which keeps its input delay of 0
to 300 ps against clk_tx, so that every input has a delay. The transmit window
into the partitions is clk_tx on both sides and is timed as it is.

In shift mode the partitions are timed by their functional view too, with
scan_clk on both clock pins. The view has setup checks on the ``reg_*`` inputs
but no hold checks, because the partition's own constraints cut hold on its
asynchronous handshake, so shift mode needs no exception there. A stand-in view
that did check hold at these pins missed by up to 219 ps in shift mode. Inside a
partition, though, the registers take scan_clk from the partition's own scan_clk
pin in this mode, which the view does not show. The top's shift timing across
the partition pins is therefore an approximation, and the flat timing is the
reference for those paths (see Shift-mode clock and Flat timing).

Port-register paths
~~~~~~~~~~~~~~~~~~~

``port_paths.tcl`` reports, at one corner a session (``CORNER`` slow or fast),
the paths to ``soft0_x_i[0]`` and from ``u_chan0/soft_x_i[0]``, from
``adc2_x_i[0]`` and to ``u_chan2/adc_x_i[0]``, and, at the slow corner, to
``cfg_phase``. These are the worst-placed channels: the soft bus of a south
partition and the ADC bus of a north one cross the other partition and the
spine. ``make ports LEVEL=eq_top CORNER=slow`` (or ``fast``) writes the report
of the placed top to ``build/eq_top/reports/3_3_dpl_ports_CORNER.txt``. The
figures are in the run records "eq_top first placements" and "eq_top in the
common flow".

Clock tree
~~~~~~~~~~

The top's trees are built in the common clock tree stage (see Clock tree and
routing below), with ``cts.tcl`` run before the tree builder and
``cts_tree_built.tcl`` after it. Clock nets that reach no register may use M5
to M7 (``CTS_TRUNK_LAYERS``), because the clk_rx branches of the north channels
and the soft-output strip cross the south partitions, over which only M7 and
the M6 bands are open.

Before the tree is built, ``cts.tcl`` prepares these cells:

* The placement regions are dropped (see Port strips and clock roots).
* The six clock muxes take their LVT ``OA222``, and each clock port (clk_tx,
  clk_rx0 to clk_rx3, scan_clk) gets one ``BUFx12f`` on the nearest row segment
  beside its pin, with the procedures that the partition uses
  (``use_lvt_twin`` and ``buffer_clock_port`` in ``procs.tcl``). The nets on
  both sides of the clk_tx and clk_rx buffers are dont_touch, so the tree
  builder puts no root buffer ahead of the mux.
* The 16 SRAM clock pins leave their nets. The tree builder puts macros on a
  tree of their own, which clocked the SRAMs well ahead of the flops and cost
  many hold buffers.
* The strip registers of each channel (ADC registers in the south strip, soft
  registers in the north strip) leave their clk_rxN net. The tree builder had
  given them a root in the spine between both strips and spread them over
  about 100 ps.
* The divider flop of ``clock_div2`` leaves the clk_tx root net.

Once the tree is built, ``cts_tree_built.tcl`` adds the rest:

* Each SRAM gets a copy of the leaf buffer nearest its clock pin, on that
  buffer's input net and 2 um from the pin, so that it is clocked with the
  flops of the same branch. Where the nearest leaf is a clock gate that drives
  flops itself, a ``BUFx4`` on the gate's output stands in for the copy.
* Each channel's two strips get a branch of their own. A ``BUFx12f`` beside
  the channel's clk_rx mux is the branch root, and the tree builder gives the
  branch a tree with a skew bound of 15 ps and leaf clusters of 12 registers
  within 30 um, because a strip is a long row of registers and its skew is what
  its port budgets see. ``BUFx4`` delay buffers are then put ahead of the
  branch root, beside it, until the mean arrival of the branch's registers at
  SS meets the partition's registers, that is the arrival at the partition's
  clk_rx pin plus ``PARTITION_RX_INSERTION_PS`` (305 ps). Where one strip's
  branch alone is later than that, the channel's other strip is brought to it
  instead. The buffers are added in up to six rounds. The first goes two thirds
  of the way at a guessed 20 ps a buffer, and each later one at the step the
  round before measured. With these branches the spread of a channel's strip
  registers fell from about 100 ps to 15 ps (commit "Top clock trees, scan
  chains and routing").
* The 37 clk_tx port registers (the transmit symbols and cfg_phase) leave the
  root net before the tree and get a branch of their own from the clk_tx mux,
  delayed to the mean arrival of the other clk_tx registers. Their port
  budgets count from that mean, which the gated history registers set, and at
  the root they came 61 ps ahead of it, against sign-off's 33 ps.
* The divider flop goes back on the clk_tx root net, so it is clocked from the
  root ahead of the tree. Balanced with the other clk_tx flops, which wait for
  the partitions' insertion, it put clk_cfg's tree hundreds of picoseconds
  late.

The channel gates stand beside the clk_tx root (see Port strips and clock
roots), and ``cts.tcl`` sets them dont_touch, so that they keep the clock_gate
wrapper's LVT ``ICGx2``. Without that, repair made them SLVT ``ICGx8DC`` cells
and the tree builder put four levels of buffers ahead of them, 194 to 207 ps
after the clk_tx pin at SS. Held, they come 47 to 60 ps after it
(``runs/eq_top-route.rst``).

Shift-mode clock
~~~~~~~~~~~~~~~~

In shift mode scan_clk reaches every top register through the six clock muxes,
which lie at the clk_tx root and at the four clk_rx pins, hundreds of microns
apart. Left to repair's buffers, the clk_tx registers came 700 ps after the
strip registers, and hold repair gave the soft outputs 900 ps of buffers.
``shift_clock.tcl`` therefore builds the scan_clk distribution at the start of
the ``4_2_shift`` stage, before its hold repair:

#. The partitions' scan_clk pins leave the net. They are fed last.
#. Repair's buffers on scan_clk are removed, because the tree builder keeps
   what lies behind a buffer.
#. The tree builder builds a tree from the scan_clk port buffer into the six
   muxes and balances it against the trees behind them. The functional trees
   behind the muxes are dont_touch while it runs: left free, it resized them to
   SLVT and larger cells after their trims, and the clk_tx branches lost 65 ps
   (``runs/eq_top-closure.rst``).
#. Each clk_rx mux gets ``BUFx4`` delay buffers ahead of its scan_clk pins,
   until its strip registers meet the mean of the top's other registers. The
   builder balances the strips to the partitions' registers, whose insertion it
   reads from their views, and that left the strips 150 ps ahead of the other
   registers. In this mode every port counts from the mean arrival of all of
   them, so the soft outputs would need that much hold delay, which their
   functional setup can't spare. On the routed layout a strip still lands up
   to about 50 ps from this estimate, either way. The ADC inputs and the soft
   outputs share the mux, so a margin for one side costs the other its
   functional setup (``runs/eq_top-route.rst``).
#. The clk_cfg mux's scan_clk pins are delayed to the arrival of the divided
   clock at the mux, which is about 95 ps behind the clk_tx root in the
   functional mode. clk_cfg then keeps the same offset from clk_tx in both
   modes, so the hold repair of either mode serves the other.
#. Each partition's scan_clk pin gets a ``BUFx12f`` beside the scan_clk port
   buffer, which drives the long wire to the pin, and a second ``BUFx12f``
   beside the pin, so that the pin sees a short wire (it saw 190 to 204 ps of
   transition from the long one, against the partition's budget of 54 ps).
   Delay buffers beside the first one trim the pin to arrive
   ``PARTITION_RX_INSERTION_PS`` ahead of the mean of the top's registers. The
   partition's registers take scan_clk through its own trees, about its clk_rx
   insertion after the pin, so the partition then shifts with the top.
#. Every cell and net of the distribution, up to the muxes and the partition
   pins, is set dont_touch. The functional mode does not time scan_clk, so the
   repairs after this stage would buffer and resize its long nets as data and
   undo the trims.

Each trim is measured on a global route of the present placement
(``estimate_global_route``) and goes in up to five rounds. From the placement
alone the partitions' long branches were estimated 205 ps late, from a global
route 21 ps. The delay buffers sit on the muxes' scan_clk pins, so the
functional mode does not see them.

The partition does the same for its own two muxes (``flow/eq_channel/shift_clock.tcl``):
its clk_tx tree is about 155 ps shorter than the gated clk_rx trees, and in
shift mode the paths from clk_tx registers into clk_rx got hold buffers on
wires that their functional paths share. scan_clk is delayed into the clk_tx
mux until the clk_tx registers meet the clk_rx registers' mean. The
procedures of both levels are in ``flow/common/scan_clock.tcl``.

Clock tree and routing
----------------------

Each level goes on from its placement to a routed layout and a GDS with ``make
gds LEVEL=eq_channel`` or ``make gds LEVEL=eq_top``. CI takes both levels
(``ROUTE_IN_CI = 1``) through detailed routing, the routed reports, the route
check, the routed equivalence and the scan shift simulation. The partition's GDS
is merged in CI as well, since the top reads it. The top's GDS and the sign-off
groups below are left to a run by hand, which can use a root of its own
(``BUILD_ROOT=build/trial``). From the clock tree on, every session loads the SS
and FF libraries as two corners (``setup_corners.tcl``), so setup is repaired at
SS and hold at FF in the same run.

==========  ============================================  =======================================
Stage       Output                                        Work
==========  ============================================  =======================================
4_cts       ``4_cts.odb``, ``.def``                       clock tree, then design, setup and hold
                                                          repair on propagated clocks
4_2_shift   ``4_2_shift.odb``, ``.def``                   the level's scan_clk distribution, hold
                                                          repair in scan shift mode
5_route     ``5_route.odb``, ``.def``, ``.v``, ``.spef``  global route, repair, detailed route,
                                                          antenna check, fillers, extraction
routed      ``reports/5_route_MODE_timing.json``          timing of each mode on the SPEF
6_gds       ``6_final.gds``                               DEF merged with the cells' layouts
==========  ============================================  =======================================

Clock tree
~~~~~~~~~~

The stage begins by giving every switching port a buffer of its own, since
sign-off asks for one and placement adds none. That step leaves out clock inputs
and ports held by case analysis, so the level's ``cts.tcl`` buffers clk_rx,
clk_tx and scan_clk itself, with one ``BUFx12f`` on the nearest row segment
beside each pin (``buffer_clock_port`` in ``procs.tcl``, which both levels use).

The level's ``cts.tcl`` also swaps the clock muxes to the LVT ``OA222``
(``use_lvt_twin``), because synthesis picks an RVT one and the whole clock path
is meant to be LVT, and it sets the nets on both sides of the clk_rx and clk_tx
port buffers dont_touch. These nets reach only the mux, which sits beside the
pin, but left free they got a root buffer and a buffer for each mux input, about
36 ps that the regional gates can't spare. The tree then starts at each mux
output.

The tree is built by the tree builder from LVT buffers (``BUFx4`` to
``BUFx12f``), with leaf clusters of at most 24 registers and a skew bound of 40
ps. Clock estimates use M5's resistance, and clock nets that reach no register
(the trunk and upper branches) are routed on M5 and M6 only. The three regional
gates are sinks of the clk_rx tree and are balanced against the ungated
registers, so they come out about 120 ps down the trunk, one or two buffers
after the mux. On the outline of release 1.1 the builder made the tree above
them four levels deep where it had made two, and hung each gate on a leaf
buffer beside ungated registers (152 to 159 ps at SS against 150). The
partition's ``cts_tree_built.tcl`` therefore moves each gate from its leaf
buffer onto the net that drives that buffer, one level up, and removes a leaf
buffer left without loads, before the gates' clock path goes to SLVT and the
repair runs (139.4 ps at SS, skew 30.6 ps; record eq_channel-outline,
outline-5). Building our own trunk and giving the builder only the mux and
gate outputs was tried first, and left the gated registers about 250 ps later
than the ungated ones, because the builder did not balance the separate trees
against each other. The settings (``CTS_BUFFERS``, ``CTS_MAX_SKEW``,
``CTS_CLUSTER_SIZE``, ``CTS_TRUNK_LAYERS``) have their defaults in the
``Makefile``, and a level's ``cts_tree_built.tcl`` then adds its own clock cells
on the built tree (at the top, see The top eq_top, Clock tree).

After the tree, ``clock_tree_built`` is set and the SDC is read again, so the
port budgets count from the registers' mean clock arrival. Repair then fixes
slew and capacitance, setup, and hold with a margin of 10 ps
(``HOLD_SLACK_MARGIN``), which is left for the top's flat timing. At the top,
hold repair here and on the global routes keeps 15 ps of setup
(``HOLD_SETUP_MARGIN``; 0 in the partition): without it, it padded the ADC
inputs' port registers 30 to 57 ps past the hold margin and left them down to
+3.8 ps of setup in the flow and -3.1 ps at sign-off (``eq_top-signoff-12``). The design
rule repair keeps 10% of each slew limit in hand (``SLEW_MARGIN``), here and
on the global routes. It runs with the case analysis on ``scan_en`` and
``scan_mode`` taken off, because the constraints hold both in every mode and
the timer checks no slew on a constant net. Both still switch in test. Sign-off
found slews of up to 340 ps on the scan_en tree, against the 320 ps limit,
before scan_en was freed, and 342 ps on the partition's clock-mux selects,
driven by one ``INVx1``, before scan_mode was (``eq_channel-signoff-6``).

The functional constraints hold ``scan_mode`` and ``scan_en`` at 0, so the
repair above never sees a shift path. In shift mode scan_clk drives both trees,
and the clk_rx registers come well after the clk_tx ones, because the clk_rx
tree is about 150 ps deeper and scan_clk reaches the clk_rx mux over about 100
um of wire. Paths from one tree into the other then miss hold by up to 140 ps.
Such paths are the FIFO's Gray pointers into their synchronizers and the FIFO
words into the read side, and the resets into ``reset_sync``, whose removal
checks count as hold. The ``4_2_shift`` stage therefore reads the shift
constraints alone, builds the level's scan_clk distribution where the level has
a ``shift_clock.tcl`` (the top, see The top eq_top, Shift-mode clock), and
repairs hold with the same margin. Its new buffers are set dont_touch, because
the functional constraints cut hold on most of these paths, and the setup repair
of the routing stage, which goes back to the functional constraints, took them
out again on the first try. The price is paid on the FIFO's read side. The
repair puts its buffers behind the read mux, where they also delay the
functional path from ``read_pointer`` to ``window_sym``, so that path is among
the worst at SS.

The tap-update enable was the risk in the specification. It is launched at
full insertion and captured at a gate high on the trunk, and it still has over
100 ps of setup slack at SS, so its flop stays on the leaf tree.

Routing
~~~~~~~

Signals route on M2 to M6 in the partition and on M2 to M7 at the top
(``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``), with a global-route capacity
adjustment of 0.25. The partition's M6 bands are obstructions in its database,
so its router leaves them free without any setting. After the first global route
the design is repaired on the global-route parasitics, legalized and routed
globally again, and only then routed in detail. The kit has no antenna rules, so
the antenna check is a formality here. Fillers follow detailed routing. They are
the filler cells of each Vt, since each gap is filled with a cell of its
neighbours' implant. The kit's decap cells are left out because their M1
obstructions can break spacing to wires that are already there. The router's
checker runs again after the fillers.

Before detailed routing, the stage reads ``flow/common/v1_spacing.lef``, a LEF58
spacing table for V1 that the technology LEF leaves out. The technology LEF
allows 18 nm between any two V1 cuts, while the design rules (V1.S.1 and V1.S.2)
allow it only between fully aligned cuts and ask for 23 nm otherwise. ``FAx1``
draws its own V1 off its M1 bar on pins A and CON, so a router via on the same
pin one M2 track away landed 18 nm from it, half aligned. The partition's GDS
held 3,130 V1.S.2 markers of that kind. Rerouted with the table from the same
database, it had none, no router violation and the same slack (+3.79 ps setup,
+10.50 ps hold, commit "Router: the V1 corner spacing that the technology LEF
leaves out").

The database and the DEF are written before extraction, which drops the
router's patches. The SPEF and the stage's own timing reports
(``5_route_setup_slow.txt``, ``5_route_hold_fast.txt``, ``5_route_timing.json``)
come from the extracted parasitics.

The ``routed`` target then times the routed layout in each mode on that SPEF,
in a session of its own per mode with the SS and FF corners loaded. It writes
the worst setup paths at SS and hold paths at SS and FF
(``reports/5_route_MODE_setup_slow.txt``, ``_hold_slow.txt``,
``_hold_fast.txt``) and the figures with the count of wiring faults
(``reports/5_route_MODE_timing.json``). ``make route-check`` reads both modes'
figures and both router DRC reports, and fails on a router DRC marker, a wiring
fault, or negative setup slack at SS or hold slack at SS or FF in either mode
that ``signoff/pending`` does not list.

GDS
~~~

``flow/common/gds.py`` reads the routed DEF in KLayout with the technology and
cell LEFs, the platform's LEF/DEF layer map, and the layouts of the kit's cells
and of the level's blocks (``GDS_FILES``, with ``EXTRA_GDS``), and keeps every
cell as an instance of its own layout. Every LEF and layout path is made
absolute. Relative paths, and those of the platform's technology file, count
from the DEF's folder, and a DEF read from elsewhere then loses its vias or
blocks with only a warning.

The platform's layer map streams the DEF's pin shapes to each layer's pin
datatype alone. A pin that a wire covers lies on metal all the same, but a
port that nothing inside uses has no wire: at the top, ``s_axi_araddr[1:0]``
and ``s_axi_awaddr[1:0]``, which the AXI4-Lite slave ignores. Their LEF pins
then lay on no metal of the GDS, and ``scripts/check_abstract.py`` stopped the
top's hand-off on them. The script therefore draws every part of a pin shape
that no wire of the level's own cell covers on the layer's drawing datatype
too, and prints how many parts it drew: 4 at the top (the four unused ports)
and none in the partition, whose GDS keeps the same shapes. The router routes
around the DEF's pin shapes as fixed metal of their nets, so the drawn parts
add no shape that it had not kept clear of. Before the change landed, the
top's drc and lvs groups were run on the layout of the release run of 63de8e7
with the four parts drawn, and both passed (the deck read 279 of the die's
1394 windows).

At the top the partition's GDS from its abstract folder is merged as the cell
``eq_channel``. The kit's SRAM (``fakeram_256x64``) is an abstract with no
layout, so it stays an empty cell under its own name (``GDS_EMPTY_CELLS``),
which sign-off fills from the kit by name. The script fails on any other cell
without a layout, and on any layer of ``GDS_LAYERS`` with no shapes, since a
merge that lost the routing's vias or wires would still write a file. The
layers are M1 to M6 and V1 to V5 in the partition, and M1 to M9 and V1 to V8
at the top.

Clock report
~~~~~~~~~~~~

``make clock-report`` measures a stage (``CLOCK_STAGE``, default ``5_route``,
with its SPEF where there is one) at SS, TT and FF in the functional mode, and
again in scan shift with the shift-mode constraints, each mode and corner in a
session of its own. It writes ``reports/STAGE_clock.txt`` and the same figures
as an RST document for the hand-off, ``reports/STAGE_clock.rst``, which names
its generator, the layout and parasitics it read and the run that made them
(``CLOCK_RUN``, and ``CLOCK_BLOCK_RUN`` for the partition at the top). At the
top it first runs the partition's report on the partition's routed layout, and
the top's document carries the partition's gates, enables and gated share as
well. It exits non-zero when a target is missed that ``signoff/pending`` does
not list (keys ``LEVEL.clock_insertion``, ``clock_skew``,
``clock_gate_arrival``, ``clock_gate_enable`` and ``clock_gated_share``), when
a listed key has no miss, or when a figure or the report of a mode and corner
is missing. The document of run ``eq_top-route-12`` is :doc:`clock_report`.

Every time counts from the clock's block pin, that is the arrival at the
first cell on the pin's net, so the input driver's own delay is left out.
Insertion is the earliest early and the latest late arrival at a register's
clock pin, derates included. Skew is the spread of the registers' arrivals
taken midway between early and late, as in sign-off's mean arrival, so that
the 5% derates, which the timing checks already carry, stay out of it. A
register is gated when its clock passes a clock gate, through buffers and
inverters only. Each gate's enable slack is that of its clock gating check.

At the top each figure covers both levels. A partition copy's registers are
placed at the arrival at the copy's clock pin plus the partition's own figures
at the same corner, so insertion and skew count the top's registers and every
copy's together. clk_cfg counts from its master's pin (clk_tx), and the divider
flop that makes it is reported on a row of its own and left out of clk_tx's
figures. The report also gives, for information, the mean arrival of the top's
own registers against the copies' registers and each SRAM clock pin against
the flops of its branch.

scan_clk has no insertion or skew budget in the specification, so its figures
in shift mode are given for information and judged by nothing. In shift mode
``scan_en`` holds every gate open through its test enable, so the enables are
timed in the functional mode only. In the partition's shift-mode report the
clock muxes take scan_clk from the partition's own scan_clk pin, so at the top
a copy's clk_rx and clk_tx pins, which carry scan_clk too, lead to no register.

=====================================  ==========  ==============  ===============
Figure                                 Level       Target          Corners
=====================================  ==========  ==============  ===============
clk_rx insertion (latest late)         partition   at most 380 ps  SS, TT and FF
clk_rx skew                            partition   at most 60 ps   SS, TT and FF
clk_tx insertion, skew                 partition   650 ps, 120 ps  SS, TT and FF
regional gate clock pin (late)         partition   at most 150 ps  SS, TT and FF
gated registers, whole partition       partition   at least 45%    SS, TT and FF
clk_tx insertion, both levels          top         at most 650 ps  SS, TT and FF
clk_tx skew, both levels               top         at most 120 ps  SS, TT and FF
clk_rxN insertion, both levels         top         at most 650 ps  SS, TT and FF
clk_cfg insertion                      top         at most 450 ps  SS, TT and FF
channel gate clock pin (late)          top         at most 150 ps  SS, TT and FF
gate enable setup and hold slack       both        at least 0      SS, TT and FF
scan_clk insertion and skew, shift     both        none            SS, TT and FF
=====================================  ==========  ==============  ===============

Flat timing
~~~~~~~~~~~

``make LEVEL=eq_top flat-timing`` times the whole die from the top's and the
partition's routed netlists and SPEF files, in one session for each mode and
corner (``func`` and ``shift``, SS and FF), so that no figure of one corner
leaks into another. The partition's netlist is read as a module, so each of the
four copies is a hierarchical instance with its own cells, and the partition's
SPEF is read once for each copy under its instance path. Setup is judged at SS
and hold at both corners. ``scripts/flat_timing.py`` runs the sessions and
writes ``build/flat/MODE_CORNER.txt`` with the worst paths and those across
each copy's edge.

Each session sources the timer settings of ``tools/`` (``FLAT_TIMER_SETUP``)
after linking. The layout tool's timer adds a delay for inputs of a gate that
switch together, and on a design linked with its hierarchy it finds many more
such gates than on the flat netlist that the partition's own sessions read.
The settings turn that model off, so that a copy's cells are timed as in the
partition's own timing and its views. The copies' register-to-register paths
then read within 0.01 ps of the partition alone with the same model
(``runs/eq_top-closure.rst``, flat-1). Neither the flat timing nor sign-off
counts inputs that switch together, for which the kit's Liberty has no data.

The constraints are in ``constraints/flat/``, one file per mode. Each reads the
top's own constraints with the copies' clock entries cut, so that the copies'
registers do not move the mean arrival that the top's port budgets count from.
The copies' clocks are the top's clk_tx and clk_rxN, which reach them through
their pins. The functional file then gives each copy the partition's own
exceptions under its instance path:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Path in a copy
     - Bound (ps)
     - Reason
   * - Gray pointers and ``drain`` into their synchronizers
     - 600
     - one bit changes at a time, and the synchronizers take any arrival
   * - FIFO words into the clk_rx flops
     - 666.67
     - read at least two clk_rx cycles after the synchronized write pointer
       shows them
   * - through ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
     - 1333.33
     - one period for each level's side of a path that is synchronized or held
       for the whole handshake

Hold is cut on each of these, as in the partition. The top's bounds on
``reg_ack``, ``reg_ready`` and ``reg_rdata``, on the resets and on ``scan_out``
already hold the whole path through a copy, so they stand as they are.

In shift mode the copies take scan_clk from the top through their scan_clk pins.
Their clk_rx and clk_tx pins are held at 0, as the partition's own shift
constraints hold its ports, because each clock mux also takes the functional
clock in a consensus term, which would time the top's clk_tx and clk_rxN trees
as a second clock there. Hold is cut through the copies' functional pins
(``adc_*``, ``txw_*``, ``reg_*`` and ``soft_*``) in this mode. While
``scan_en`` is high every scan flop takes SI, so those pins carry nothing that
is captured, and neither level times these paths in shift mode. The scan pins
keep every check.

The script fails on a missing input, a cell without a library, or a
constraint that matches nothing, beyond the top's bounds to the copies' pins,
for which a flat netlist has no endpoint. It also fails on a missing SPEF, a
loaded net without parasitics, an unconstrained endpoint or negative slack
that ``signoff/pending`` does not list (keys ``flat_timing.spef`` and
``flat_timing.MODE_CORNER_CHECK``). It was seen to fail on a missing and on a
wrong partition SPEF, and on a missing or wrong file of timer settings.
``make flat-timing-estimate`` runs the same on the placed top with its wires
estimated and its clocks ideal. It is meant for development and never passes.

SLVT share
~~~~~~~~~~

``make LEVEL=eq_top slvt-share`` counts the standard cells by threshold voltage
(from the suffix of their names) in the routed DEF of each level, and for the
die as the top's own cells plus four times the partition's. Fillers, taps,
antenna cells, macros and the partitions themselves are left out. It fails when
a share exceeds the specification's 35% (``SLVT_MAX_PCT``) unless
``signoff/pending`` lists ``slvt_share``, and was seen to fail on a lower
limit, a truncated DEF and a missing LEF.

Sign-off of a routed build
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration names the layout through the variables ``layout``
and ``synth``, which default to the routed build (``build/LEVEL/5_route``).
``make route-signoff`` passes a level's own build with
``-D layout=BUILD_DIR/5_route -D synth=...`` and runs the groups that judge a
routed layout (``ROUTE_CHECKS``: slack, electrical, clocks, routing), each into
``BUILD_DIR/signoff_GROUP``.

``make signoff`` is the whole sign-off from a clean checkout. For each level,
the partition first because the top's checks read its run, it builds the level
to its GDS, runs ``signoff run`` on the level's configuration, and runs the
route check, the scan shift simulation and the clock report. It then runs the
flat timing and the SLVT share at the top, the four-state reset check and the
channel testbench at ``TAPS`` = 8. Every step runs even when one before it
failed, and the target fails if any of them did.

``make run-tcl LEVEL=eq_top TCL=script.tcl STAGE_IN=build/eq_top/3_3_dpl.odb``
runs a script of one's own in the layout tool with the level's settings, for
looking into a stage's database.
