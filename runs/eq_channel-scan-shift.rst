eq_channel scan shift simulation
================================

This run shifted a pseudo-random pattern through all eight scan chains of the
routed channel partition in four-state gate-level simulation. The partition was
built from a clean folder with the flow up to the route, and the simulation was
then run on its ``5_route.v``::

   make LEVEL=eq_channel BUILD_DIR=build/scan_sim/flow NUM_CORES=4 route
   make LEVEL=eq_channel BUILD_DIR=build/scan_sim/flow NUM_CORES=4 scan-sim

The route took 7.7 minutes on four threads (synthesis 0.8, floorplan and placement
2.4, clock tree and shift hold 2.3, route 2.2), with the machine shared. Its netlist came
out byte for byte equal to the one in ``build/eq_channel_route``. The
``scan-sim`` target took 25 seconds, of which the script itself took 15 (cell
models, netlist trace, compile and 1,438 shift cycles). It is short enough to
run in CI after ``route-check``.

Result
------

The trace of the netlist found the lengths of the stitching report, and every
chain gave its pattern back after exactly that many cycles, with no unknown
bit after the flush. Every chain has an even number of flops and an even
number of inverters on its path, so no scan output is inverted.

::

   chain 0: length 160, inverted 0, measured 160 inverted 0, unknown 0, mismatches 0, first bad cycle -1: ok
   chain 1: length 1374, inverted 0, measured 1374 inverted 0, unknown 0, mismatches 0, first bad cycle -1: ok
   ...
   SCAN SHIFT PASS: 8 chains, 1438 cycles

=====  ==========  ======  ========  ===========  ========  ======
Chain  Report      Traced  Measured  Inverters    Inverted  Result
       (flops)     flops   delay     on the path
=====  ==========  ======  ========  ===========  ========  ======
0      160         160     160       12           no        pass
1      1374        1374    1374      158          no        pass
2      1374        1374    1374      412          no        pass
3      1374        1374    1374      122          no        pass
4      1374        1374    1374      276          no        pass
5      1374        1374    1374      226          no        pass
6      1374        1374    1374      302          no        pass
7      1374        1374    1374      302          no        pass
=====  ==========  ======  ========  ===========  ========  ======

The chains also carry 7 to 727 buffers each, 4,213 in all, of which 3,696 are
hold buffers (``hold*``). They only add delay, which the simulation does not model.

Checks seen to fail
-------------------

Each check was run on a bad input in a scratch folder under
``build/scan_sim/broken``. The two netlist faults were made at the 699th and
700th flops of chain 3 (``u_tap_update.c_i[0][1][10][4]`` and
``u_tap_update.c_i[0][0][10][2]``). The model fault was made in a copy of the
generated ``cells.v`` and simulated with the same command line as the script's.
Every run exited with 1.

===============================================  ======================================================
Bad input                                        What failed
===============================================  ======================================================
SI of flop 699 left open                         Trace ``0 scan loads after 698 flops``, chain 3
                                                 ``measured none, unknown 64``
SI of flop 700 moved onto the SI net of flop     Trace ``2 scan loads after 698 flops``, chain 3
699, so that 699 is bypassed                     ``measured 1373 inverted 1, mismatches 36``
Chain 3 given as 1,375 flops in the report       Trace 1375 against 1374, chain 3 ``measured 1374
                                                 inverted 0, mismatches 36``
Report cut to seven chains                       ``stitching report gives 7 chains, the partition has
                                                 8``, chain 7 without an expected length
``SDFHx1_ASAP7_75t_L`` model with QN             All eight cell model steps, and the seven chains that
not inverted                                     hold an odd number of SDFHx1 flops
===============================================  ======================================================

Not checked
-----------

The simulation has no delays, so shift timing rests on the shift-mode timing
reports. Capture cycles (``scan_en`` low), the asynchronous reset flops of the
synchronizers and the chains of ``eq_top`` were not simulated. The clock gate
runs on the project's own behavioural model, not on one from the PDK.
