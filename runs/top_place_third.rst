=====================
Top: third placement
=====================

The top was synthesized and placed again (runs T-SYN-9 and T-PL-7) on
commit f23eee1, the first placement with the results buffer read through
AND-OR groups, ``res_ready`` choosing between prepared next states, and the
smaller shared two-sum of the slice. The slice views were those that the
slice flow wrote from its clock-tree database
(``SLICE_VIEWS=/var/cache/cre/build-top-flow/cre_slice/views_slice_cts``).
The working tree held two untracked scripts that no setting named, and
was otherwise that of the commit.

.. image:: cre_top_place_third.png
   :width: 600

The picture was drawn by ``flow/cre_top/place_image.py`` from the placed
database, with the drain in blue, the job table in gold, the ingress in
green, control in purple and the overflowed global-route cells in red.


1. Runs
=======

Each step ran on its own, in the order below, with the wall time at the
thread count given. The logs are in ``build/cre_top/logs``.

=========  ==========================================  =======  ==========
Run        Command                                     Threads  Wall time
=========  ==========================================  =======  ==========
T-SYN-9    ``make top-synth``                          4        4.1 min
T-FP-7     ``make top-floorplan``                      4        2.0 min
T-PL-7     ``make top-place``                          4        18.7 min
T-PL-7     ``make top-place-report``                   4        1.5 min
=========  ==========================================  =======  ==========

Synthesis gave 128,274 cells and 15,036 um2, against 137,519 cells and
15,766 um2 in run T-SYN-8. The floorplan removed 15,248 dead cells and
sized the bands as before:

::

    Top cells        13912.3 um2, 595.1 um2 west and 14616.8 um2 south with scan flops
    Bands             21.600 um west, 59.400 um south at 40%
    Top die          674.784 x 279.990 um

The detailed placer placed 109,196 cells (DPL-0318).


2. Results
==========

The placement report gives these lines. Timing is at the slow corner with
ideal clocks.

::

    wns max 0.00
    tns max 0.00
    worst slack max 5.16
    worst slack min 11.72
    Total          9411499       1858255           19.74%             4 /  4 / 50277

Setup is met with 5.2 ps to spare, so the placement meets the goal of
-53 ps. No endpoint fails, 33 have less than 20 ps and 236 less than
50 ps.


3. Worst paths
==============

The worst paths were read with OpenROAD on ``3_place.odb``, the slow
libraries, the flow's SDC and ``estimate_parasitics -placement``
(``report_checks -group_path_count 20``). They are no longer in the
renormalizer lanes.

::

    u_ingress.ctb_ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1006.49 1001.33    5.16 (MET)
    u_drain.lane_in_low[156]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1010.55  994.81   15.74 (MET)
    u_drain.lane_in_low[75]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1010.45  994.67   15.78 (MET)
    u_drain.lane_in_high[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1010.43  993.26   17.17 (MET)

The worst endpoint of each kind of path is listed below.

==================================================  ==========
Path                                                Slack (ps)
==================================================  ==========
``ctb_valid`` to ``u_ingress.ctb_ready``            +5.2
slice ``ret_valid`` to ``u_drain.lane_in_*``        +15.7
read selects to ``res_payload`` outputs             +31.6
``res_ready`` to ``u_drain.select_zero``            +66.7
``u_ingress`` to the slice inputs                   +83.6
lane output register (lane 2)                       +108.7
lane addition stage (lane 3)                        +134.1
==================================================  ==========

The first path spends 693 ps outside, as the port budget sets, and 308 ps
in three buffers and four gates. The second runs from the return valid
of slice 6 through the AND of all eight slices' valid bits (``row_ready``)
and nine placement buffers to the enables of the 530 lane input flops.
Both are port or fanout paths rather than wire inside a lane.

The lanes now lie together. Their flops spread 157 to 227 um along the
band, against 263 to 526 um in run T-PL-4:

::

    u_drain.g_lane[0]   2903 flops  x 159.3..364.3  y 1.4..48.1 um
    u_drain.g_lane[1]   2899 flops  x 122.7..349.4  y 13.8..167.4 um
    u_drain.g_lane[2]   2899 flops  x 398.5..555.6  y 1.1..57.0 um
    u_drain.g_lane[3]   2899 flops  x 337.5..548.0  y 10.5..167.4 um
    u_drain.entry_*     1058 flops  x 298.3..466.9  y 1.1..34.8 um

Since the lanes' spread no longer causes a miss, the flow was not changed
and no second placement was run. A placement region for each lane was
therefore not tried.


4. Comparison
=============

The figures of the two placements are compared below.

=====================================  ==============  ==============
Figure                                 T-PL-6          T-PL-7
=====================================  ==============  ==============
source commit                          7eef7aa         f23eee1
cells at synthesis                     137,519         128,274
worst setup slack                      -88.6 ps        +5.2 ps
total negative slack                   -19.8 ns        0
worst hold slack                       +11.9 ps        +11.7 ps
global-route overflow, 5 rounds        40,802          50,277
placed cells                           111,315         109,196
die                                    674.8 x 280.0   674.8 x 280.0
=====================================  ==============  ==============


5. Congestion
=============

The overflow rose by about a quarter. As before it lies on M3 and M5 over the
slices, where the slice abstract blocks M1 to M6:

::

    M3             2206657        547382           24.81%             0 /  2 / 42186
    M5             1592993        123801            7.77%             0 /  2 / 8011
    M7             1073288         13446            1.25%             0 /  0 /  0


6. Not run or open
==================

- The margin is thin and rests on ideal clocks. The clock tree has not
  been built on this placement, and the earlier tree (run T-CTS-2) left
  553 ps of skew.
- Placement timing moved by up to 400 ps between placements of nearly
  the same netlist in runs T-PL-2 to T-PL-4, so one placement does not
  show that the lanes stay together.
- The placement report runs five rounds of global routing only, and no
  early sign-off run was made on this database.
