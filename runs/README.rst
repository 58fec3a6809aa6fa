==============
Agena-CRE Runs
==============

Every run that decided something is listed below. Runs on a working tree
name the commit that the tree was based on. Setup figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 32 ps of setup uncertainty.

=========  =====================  ============  ==========  ===========  ==========  ===========  ==========  ================  ===============
Run        Stage                  Source        WNS (ps)    TNS (ns)     Hold (ps)   Overflow     DRC         Area or size      Record
=========  =====================  ============  ==========  ===========  ==========  ===========  ==========  ================  ===============
S-SYN-1    slice synthesis        a5a3d50 (1)   n/a         n/a          n/a         n/a          n/a         69,045 cells      slice_first.rst
S-PL-1     slice placement        a5a3d50 (1)   -225.6      -68.2        +22.2       not routed   not run     8,498 (60%)       slice_first.rst
S-CTS-1    slice clock tree       a5a3d50 (1)   -161.8      -52.7        +31.1       not routed   not run     n/a               slice_first.rst
T-SYN-1    top synthesis          a5a3d50 (1)   n/a         n/a          n/a         n/a          n/a         130,849 cells     top_first.rst
T-PL-1     top placement          a5a3d50 (1)   -785.7      -519.4       +11.3       not known    not run     669.8 x 241.9     top_place_first.rst
B-1        RTL bench, 9 runs      a5a3d50 (1)   n/a         n/a          n/a         n/a          n/a         n/a               bench_first.rst
B-2        RTL bench, 9 runs      249fca6 (2)   n/a         n/a          n/a         n/a          n/a         n/a               bench_first.rst
S-SYN-2    slice synthesis        bf35f0b       n/a         n/a          n/a         n/a          n/a         79,505 cells      slice_rtl_timing.rst
S-PL-2     slice placement        bf35f0b       -16.2       -0.04        -8.4        not routed   not run     8,565 (56%)       slice_rtl_timing.rst
S-SYN-3    slice synthesis        4382b2c       n/a         n/a          n/a         n/a          n/a         80,430 cells      slice_rtl_timing.rst
S-PL-3     slice placement        4382b2c       +22.6       0            -8.1        not routed   not run     8,626 (56%)       slice_rtl_timing.rst
S-SYN-4    slice synthesis        3351e29       n/a         n/a          n/a         n/a          n/a         72,556 cells      slice_rtl_area.rst
S-PL-4     slice placement        3351e29       +46.1       0            -6.1        not routed   not run     8,427 (56%)       slice_rtl_area.rst
S-SYN-5    slice synthesis        9b47500       n/a         n/a          n/a         n/a          n/a         71,856 cells      slice_rtl_area.rst
S-PL-5     slice placement        9b47500       +59.8       0            -5.8        not routed   not run     8,472 (56%)       slice_rtl_area.rst
S-CTS-2    slice clock tree       9b47500       +33.6       0            +9.6        not routed   not run     8,683 (57%)       slice_rtl_area.rst
T-SYN-2    top synthesis          80f4d37       n/a         n/a          n/a         n/a          n/a         137,519 cells     top_rtl_timing.rst
T-PL-2     top placement          80f4d37       -217.7      -79.8        +11.4       not routed   not run     n/a               top_rtl_timing.rst
T-SYN-3    top synthesis          cf3535a       n/a         n/a          n/a         n/a          n/a         137,068 cells     top_rtl_timing.rst
T-PL-3     top placement          cf3535a       -91.9       -18.5        n/a         not routed   not run     n/a               top_rtl_timing.rst
T-SYN-4    top synthesis          2b4db32       n/a         n/a          n/a         n/a          n/a         135,687 cells     top_rtl_timing.rst
T-PL-4     top placement          2b4db32       -297.4      -11.3        +11.4       not routed   not run     n/a               top_rtl_timing.rst
T-SYN-6    top synthesis          bf35f0b       n/a         n/a          n/a         n/a          n/a         130,943 cells     slice_rtl_area.rst
T-SYN-7    top synthesis          9b47500       n/a         n/a          n/a         n/a          n/a         122,262 cells     slice_rtl_area.rst
SO-S-PL-1  slice placement        bf35f0b       n/a         n/a          n/a         not routed   not run     57.05% at fp      signoff_scripts_first.rst
SO-T-FP-1  top floorplan          bf35f0b       n/a         n/a          n/a         not routed   not run     109,157 cells     signoff_scripts_first.rst
S-SYN-6    slice synthesis        bf35f0b       n/a         n/a          n/a         n/a          n/a         79,505 cells      slice_route_first.rst
S-PL-6     slice placement        bf35f0b       -16.2       -0.04        n/a (3)     not routed   not run     8,565 (56%)       slice_route_first.rst
S-CTS-4    slice clock tree       b0b817e       +1.3        0            +10.0       not routed   not run     8,752 (58%)       slice_route_first.rst
S-RT-1     slice global route     b0b817e       +0.4        0            +10.1       0            not run     8,839 (58%)       slice_route_first.rst
S-SYN-7    slice synthesis        f74016c       n/a         n/a          n/a         n/a          n/a         80,430 cells      slice_route_first.rst
S-PL-7     slice placement        f74016c       +22.6       0            n/a (3)     not routed   not run     8,626 (56%)       slice_route_first.rst
S-CTS-5    slice clock tree       f74016c       +0.5        0            +10.1       not routed   not run     8,819 (57%)       slice_route_first.rst
S-RT-2     slice global route     f74016c       +0.4        0            +10.0       0            4,220 (4)   8,905 (58%)       slice_route_first.rst
S-RT-3     slice detail route     f74016c       n/a         n/a          n/a         0            not ended   n/a               slice_route_first.rst
T-PL-5     top placement          earlier tree  -2,385      n/a          -4,792      1,033,541    not run     669.8 x 241.9     top_place_first.rst
T-SYN-8    top synthesis          7eef7aa       n/a         n/a          n/a         n/a          n/a         137,519 cells     top_place_second.rst
T-PL-6     top placement          7eef7aa       -88.6       -19.8        +11.9       40,802 (5)   not run     674.8 x 280.0     top_place_second.rst
T-CTS-1    top clock tree         0bd9c29       -292.4      n/a          -992.1      not routed   not run     n/a               top_route_first.rst
T-CTS-2    top clock tree         3092853       -463.1      -290.9       -312.7      not routed   not run     n/a               top_route_first.rst
T-GR-1     top global route       3092853       n/a         n/a          n/a         139 (30)     not run     n/a               top_route_first.rst
M-T-1      top mutants            628f44d       n/a         n/a          n/a         n/a          n/a         28/30, 18/20      bench_mutants.rst
M-S-2      slice mutants          d528c02       n/a         n/a          n/a         n/a          n/a         28/30, 17/20      bench_mutants.rst
C-T-2      top coverage           d528c02       n/a         n/a          n/a         n/a          n/a         100%, 100%        bench_mutants.rst
C-S-2      slice coverage         d528c02       n/a         n/a          n/a         n/a          n/a         100%, 100%        bench_mutants.rst
B-4        RTL bench, 9 runs      d528c02       n/a         n/a          n/a         n/a          n/a         n/a               bench_mutants.rst
T-SYN-9    top synthesis          f23eee1       n/a         n/a          n/a         n/a          n/a         128,274 cells     top_place_third.rst
T-PL-7     top placement          f23eee1       +5.2        0            +11.7       50,277 (5)   not run     674.8 x 280.0     top_place_third.rst
T-SYN-10   top synthesis          a0341d4       n/a         n/a          n/a         n/a          n/a         126,700 cells     top_rtl_clocks.rst
T-SYN-11   top synthesis          b492b0d       n/a         n/a          n/a         n/a          n/a         126,876 cells     top_rtl_clocks.rst
T-SYN-12   top synthesis          a55ff11       n/a         n/a          n/a         n/a          n/a         126,530 cells     top_rtl_clocks.rst
B-6        RTL bench, 9 runs      b492b0d       n/a         n/a          n/a         n/a          n/a         n/a               top_rtl_clocks.rst
B-7        RTL bench, 9 runs      a55ff11       n/a         n/a          n/a         n/a          n/a         n/a               top_rtl_clocks.rst
M-T-2      top mutants            b492b0d       n/a         n/a          n/a         n/a          n/a         28/30, 18/20      top_rtl_clocks.rst
M-T-3      top mutants            a55ff11       n/a         n/a          n/a         n/a          n/a         28/30, 18/20      top_rtl_clocks.rst
S-SYN-10   slice synthesis        6940e87       n/a         n/a          n/a         n/a          n/a         71,856 cells      slice_route_second.rst
S-PL-10    slice placement        51581b0       +58.8       0            n/a (3)     not routed   not run     8,475 (53%)       slice_route_second.rst
S-CTS-6    slice clock tree       51581b0       +34.2       0            +10.0       not routed   not run     8,668 (54%)       slice_route_second.rst
S-RT-4     slice route            51581b0       +2.6 (5)    0            +10.0       0            0           8,768 (54%)       slice_route_second.rst
C-S-3      slice coverage         51581b0       n/a         n/a          n/a         n/a          n/a         pass              slice_route_second.rst
M-S-3      slice mutants          51581b0       n/a         n/a          n/a         n/a          n/a         28/30, 17/20      slice_route_second.rst
C-T-3      top coverage           8390136       n/a         n/a          n/a         n/a          n/a         pass              slice_route_second.rst
SO-4S-5    four-state, netlists   8390136       n/a         n/a          n/a         n/a          n/a         0 of 9 unknown    slice_route_second.rst
S-ECO-1    slice timing ECO       ff2bd7d       +13.5       0            +10.0 (6)   0            0           7,601 (54%)       slice_route_second.rst
S-SO-1     slice sign-off         417511e       -14.1       -0.023       +7.5        0            0           7,592 (54%)       slice_route_second.rst
S-SO-2     slice sign-off         417511e (7)   +13.5       0            met         0            6,800       n/a               slice_route_second.rst
S-SO-3     slice sign-off         87b6c40       +13.5       0            met         0            0           7,601 (54%)       slice_route_second.rst
S-SO-4     slice sign-off         81ed806       +13.5       0            +9.6        0            0           7,601 (54%)       slice_route_second.rst
SO-SCAN-3  scan shift, slice      ff2bd7d       n/a         n/a          n/a         n/a          n/a         2 x 3,342 flops   slice_route_second.rst
SO-SLVT-2  SLVT share, slice      ff2bd7d       n/a         n/a          n/a         n/a          n/a         15.47%            slice_route_second.rst
B-8        RTL bench, 11 runs     dd99f3e       n/a         n/a          n/a         n/a          n/a         n/a               bench_faults.rst
C-T-4      top coverage           dd99f3e       n/a         n/a          n/a         n/a          n/a         100%, 100%        bench_faults.rst
M-T-4      top mutants            dd99f3e       n/a         n/a          n/a         n/a          n/a         28/30, 18/20      bench_faults.rst
C-S-4      slice coverage         dd99f3e       n/a         n/a          n/a         n/a          n/a         100%, 100%        bench_faults.rst
M-S-4      slice mutants          dd99f3e       n/a         n/a          n/a         n/a          n/a         28/30, 17/20      bench_faults.rst
U-2        unit bench             dd99f3e       n/a         n/a          n/a         n/a          n/a         467,298 checks    bench_faults.rst
B-9        RTL bench, 11 runs     2303f16       n/a         n/a          n/a         n/a          n/a         n/a               slice_route_second.rst
C-T-5      top coverage           2303f16       n/a         n/a          n/a         n/a          n/a         100%, 100%        slice_route_second.rst
SO-SCAN-2  scan shift, both       5337699       n/a         n/a          n/a         not routed   not run     8 x 8,567 flops   signoff_scripts_second.rst
SO-FLAT-2  flat timing, placed    89e84df       +5.2        0            +0.1        not routed   not run     48 sessions       signoff_scripts_second.rst
SO-FLAT-3  flat timing, clocks    89e84df       n/a         n/a          n/a         not routed   not run     n/a               signoff_scripts_second.rst
SO-PS-1    bump table check       c29e980       n/a         n/a          n/a         n/a          n/a         84 bumps          signoff_scripts_second.rst
SO-MAKE-1  own scripts via make   c29e980       n/a         n/a          n/a         n/a          n/a         10 stages         signoff_scripts_second.rst
T-SYN-13   top synthesis          8390136       n/a         n/a          n/a         n/a          n/a         126,530 cells     top_route_second.rst
T-FP-9     top floorplan          8390136       n/a         n/a          n/a         n/a          n/a         691.5 x 277.6     top_route_second.rst
T-PL-9     top placement          8390136       -60.0       -1.89        +11.6       77,286 (5)   not run     691.5 x 277.6     top_route_second.rst
T-CTS-5    top clock tree         8390136       -166.0      -16.6        -10.2       not routed   not run     n/a               top_route_second.rst
T-GR-2     top global route       8390136       -989.5 (8)  -548.9       -132.8      0 (13)       not run     n/a               top_route_second.rst
T-RT-1     top detail route       8390136       n/a         n/a          n/a         0            40,032 (9)  n/a               top_route_second.rst
T-SO-1     top sign-off, part     8390136       n/a         n/a          n/a         0            not run     104,925 cells     top_route_second.rst
T-FP-10    top floorplan          ff1002d       n/a         n/a          n/a         n/a          n/a         691.5 x 277.6     slice_route_second.rst
S-GS-1     slice gate simulation  ab3d91a       n/a         n/a          n/a         n/a          n/a         22 of 22          slice_route_second.rst
B-10       RTL bench, 11 runs     ab3d91a       n/a         n/a          n/a         n/a          n/a         n/a               slice_route_second.rst
SO-IR-1    IR map, slice          ab3d91a       n/a         n/a          n/a         n/a          n/a         0.85% at 1.25x    slice_route_second.rst
SO-4S-6    four-state, routed     ff1002d       n/a         n/a          n/a         n/a          n/a         vvp crashed       slice_route_second.rst
SO-4S-10   four-state, routed     5d65f48 (11)  n/a         n/a          n/a         n/a          n/a         0 of 9 unknown    slice_route_second.rst
B-12       RTL bench, 11 runs     5d65f48 (11)  n/a         n/a          n/a         n/a          n/a         n/a               slice_route_second.rst
S-GS-2     slice gate simulation  5d65f48 (11)  n/a         n/a          n/a         n/a          n/a         22 of 22          slice_route_second.rst
CI-4       CI, clean clone        ff1002d       n/a         n/a          n/a         n/a          n/a         passed, 21.6 m    slice_route_second.rst
S-SO-6     slice sign-off         e946cb7       +13.5       0            +9.6        0            0           7,601 (54%)       slice_route_second.rst
CI-5       CI, clean clone        e946cb7       n/a         n/a          n/a         n/a          n/a         passed, 18.9 m    slice_route_second.rst
T-GS-1     top gate simulation    5d65f48 (10)  n/a         n/a          n/a         n/a          n/a         11 of 11 synth    slice_route_second.rst
B-11       slice bench            5d65f48 (10)  n/a         n/a          n/a         n/a          n/a         n/a               slice_route_second.rst
C-S-5      slice coverage         5d65f48 (10)  n/a         n/a          n/a         n/a          n/a         100%, 100%        slice_route_second.rst
M-S-5      slice mutants          5d65f48 (10)  n/a         n/a          n/a         n/a          n/a         28/30, 17/20      slice_route_second.rst
S-RTL-1    slice netlist vs RTL   5d65f48 (10)  n/a         n/a          n/a         n/a          n/a         6 of 6            slice_route_second.rst
T-PL-10    top placement          4976c6d (12)  -72.6       -6.77        +12.1       110,446 (5)  not run     691.5 x 277.6     top_route_third.rst
T-CTS-6    top clock tree         4976c6d (12)  -62.7       -2.96        -39.6       not routed   not run     n/a               top_route_third.rst
T-GR-3     top global route       4976c6d (12)  n/a         n/a          n/a         stopped      not run     n/a               top_route_third.rst
T-GR-4     top global route       4976c6d (12)  n/a         n/a          n/a         stopped      not run     n/a               top_route_third.rst
SO-SCAN-4  scan shift, top        4976c6d (12)  n/a         n/a          n/a         not routed   not run     8 x 8,908 flops   top_route_third.rst
S-IR-1     slice IR trial         e946cb7       n/a         n/a          n/a         n/a          n/a         4.64/4.74 mV      slice_ir.rst
S-IR-9     slice IR trial         ae5d42e       n/a         n/a          n/a         n/a          n/a         2.50/2.58 mV      slice_ir.rst
S-ECO-2    slice grid + ECO       ae5d42e       +13.5       0            +10.0       0            0           7,601 (54%)       slice_ir.rst
S-SO-7     slice sign-off         525fa80       +13.5       0            +9.5        0            0           7,601 (54%)       slice_ir.rst
T-RT-2     top detailed route     887a589 (13)  n/a         n/a          n/a         0            0           149,758 (79%)     top_signoff_first.rst
T-SO-3     top sign-off           b2396c2       -888.7      -460.1       -448.0      0            pass (14)   1.0492e+05        top_signoff_first.rst
T-SO-4     top drc only           b2396c2       n/a         n/a          n/a         n/a          pass (14)   n/a               top_signoff_first.rst
T-SO-5     top structure,         (15)          n/a         n/a          n/a         n/a          n/a         pass              top_signoff_first.rst
           crossings
IR-T-1     top IR trial           b2396c2       n/a         n/a          n/a         n/a          n/a         4.55/4.64%        top_signoff_first.rst
SO-SCAN-5  scan shift, top        b2396c2       n/a         n/a          n/a         0            n/a         8 x 8,916 flops   top_signoff_first.rst
SO-FLAT-4  flat timing            b2396c2       -888.7      n/a          -448.0      n/a          n/a         n/a               top_signoff_first.rst
IR-T-2     top IR trial           8390136 (16)  n/a         n/a          n/a         n/a          n/a         9.09% VDD         top_grid_rebuild.rst
IR-T-8     top IR trial           77b69f7 (16)  n/a         n/a          n/a         n/a          n/a         1.59/1.01%        top_grid_rebuild.rst
TM-1       test_mode repair       8390136 (17)  n/a         n/a          n/a         not routed   not run     24 buffers        top_grid_rebuild.rst
CI-8       CI, clean clone        77b69f7       n/a         n/a          n/a         n/a          n/a         passed, 26.6 m    top_grid_rebuild.rst
S-SYN-11   slice synthesis        04ce80b       n/a         n/a          n/a         n/a          n/a         72,289 cells      top_grid_rebuild.rst
S-CTS-11   slice clock tree       04ce80b       +31.2       0            +10.0       not routed   not run     n/a               top_grid_rebuild.rst
S-RT-11    slice route            04ce80b       n/a         n/a          n/a         0            0           n/a               top_grid_rebuild.rst
S-ECO-3    slice grid + ECO       04ce80b       +14.9       0            +5.1        0            0           8,826 (54%)       top_grid_rebuild.rst
S-SO-8     slice sign-off         b25c67f       +14.9       0            +7.0        0            0           72,289 cells      top_grid_rebuild.rst
T-SYN-14   top synthesis          b25c67f       n/a         n/a          n/a         n/a          n/a         126,481 cells     top_grid_rebuild.rst
T-FP-11    top floorplan          b25c67f       n/a         n/a          n/a         n/a          n/a         693.3 x 277.8     top_grid_rebuild.rst
T-CTS-7    top clock tree         b25c67f       -57.5       -1.12        -281.9      not routed   not run     n/a               top_grid_rebuild.rst
T-GR-5     top global route       b25c67f       n/a         n/a          n/a         stopped      not run     n/a               top_grid_rebuild.rst
CTS-T-1    slice tree trial       b25c67f (18)  +31.2       0            +10.0       not routed   not run     n/a               top_grid_rebuild.rst
ECO-T-1    slice ECO trial        b25c67f (19)  +10.3       0            +10.0       0            0           n/a               top_grid_rebuild.rst
T-GR-6     top global route       b25c67f (20)  n/a         n/a          n/a         stopped      not run     n/a               top_grid_rebuild.rst
CI-9       CI, clean clone        9969369       n/a         n/a          n/a         n/a          n/a         passed, 22.9 m    top_grid_rebuild.rst
HT-1       top timing, 1 corner   b25c67f (21)  -29.6       -0.30        -25.7       not routed   not run     n/a               top_corner_repair.rst
T-CTS-8    top clock tree trial   ef72dd0 (22)  -58.2       -1.40        +0.8        not routed   not run     n/a               top_corner_repair.rst
T-GR-7     top global route       ef72dd0 (22)  n/a         n/a          n/a         stopped      not run     n/a               top_corner_repair.rst
T-CTS-9    top clock tree trial   ef72dd0 (23)  -58.2       -1.40        +0.8        not routed   not run     7,457 hold cells  top_corner_repair.rst
T-GR-8     top global route       ef72dd0 (23)  -528.2      -248.4       -201.6      0 (13)       not run     n/a               top_corner_repair.rst
T-GR-9     top global route       ef72dd0 (24)  n/a         n/a          n/a         stopped      not run     n/a               top_corner_repair.rst
S-SYN-12   slice synthesis        9969369       n/a         n/a          n/a         n/a          n/a         72,293 cells      top_corner_repair.rst
S-CTS-12   slice clock tree       12e0065       +29.2       0            +10.0       not routed   not run     8,722 (54%)       top_corner_repair.rst
S-RT-12    slice route            89cbe31       n/a         n/a          n/a         0            0           n/a               top_corner_repair.rst
S-ECO-4    slice grid + ECO       89cbe31       +12.9       0            +10.0       0            0           8,802 (54%)       top_corner_repair.rst
S-SO-9     slice sign-off         ef72dd0       +9.2        0            +0.5        0            0           72,289 cells      top_corner_repair.rst
S-SO-10    slice sign-off, PASS   4322575       +9.2        0            +0.5        0            0           72,289 cells      top_corner_repair.rst
T-FP-12    top floorplan          ef72dd0       n/a         n/a          n/a         n/a          n/a         693.3 x 277.8     top_corner_repair.rst
T-PL-12    top placement          ef72dd0       n/a         n/a          n/a         not routed   not run     149,551 um2       top_corner_repair.rst
T-CTS-10   top clock tree         ef72dd0       -79.8       -1.63        +11.7       not routed   not run     8,269 hold buf.   top_corner_repair.rst
T-GR-10    top global route       ef72dd0       -523.2      -179.8       -82.1       0 (13)       not run     n/a               top_corner_repair.rst
T-CTS-11   top clock tree trial   ef72dd0 (25)  n/a         n/a          n/a         not routed   not run     n/a               top_corner_repair.rst
T-GR-11    top global route       ef72dd0 (25)  -312.7      -121.6       -88.8       0 (13)       not run     n/a               top_corner_repair.rst
T-GR-12    top global route       ef72dd0 (26)  n/a         n/a          n/a         stopped      not run     n/a               top_corner_repair.rst
T-RT-3     top detailed route     ef72dd0       n/a         n/a          n/a         0            killed      n/a               top_corner_repair.rst
T-RT-4     top detailed route     32393f7 (27)  n/a         n/a          n/a         0            0           1,310,841 um      top_corner_repair.rst
CI-10      CI, clean clone        4322575       n/a         n/a          n/a         n/a          n/a         passed, 36.7 m    top_corner_repair.rst
MS-0       make signoff, stopped  a3709b8       n/a         n/a          n/a         n/a          n/a         2 bump misses     top_signoff_second.rst
MS-1       make signoff           4a5bbf5       -519.5      -166.5       -655.6      0            0           172 min           top_signoff_second.rst
S-SO-11    slice sign-off, PASS   4a5bbf5       +9.2        0            +0.5        0            0           72,289 cells      top_signoff_second.rst
T-SO-6     top sign-off (MS-1)    4a5bbf5       -519.5      -166.5       -655.6      0            0           1.0509e+05        top_signoff_second.rst
T-SO-8     top levels check       4a5bbf5       n/a         n/a          n/a         n/a          n/a         levels pass       top_signoff_second.rst
T-SO-7     top sign-off, alone    4a5bbf5       -519.5      -166.5       -655.6      0            0           1.0509e+05        top_signoff_second.rst
SO-SCAN-6  scan shift, slice      4a5bbf5       n/a         n/a          n/a         n/a          n/a         2 x 3,342 flops   top_signoff_second.rst
SO-SCAN-7  scan shift, top        4a5bbf5       n/a         n/a          n/a         n/a          n/a         8 x 8,908 flops   top_signoff_second.rst
SO-4S-11   four-state, netlists   4a5bbf5       n/a         n/a          n/a         n/a          n/a         0 of 9 unknown    top_signoff_second.rst
SO-LAT-1   latency                4a5bbf5       n/a         n/a          n/a         n/a          n/a         build failed      top_signoff_second.rst
SO-LAT-2   latency                0bf9403       n/a         n/a          n/a         n/a          n/a         13 cycles         top_signoff_second.rst
SO-SLVT-4  SLVT share, both       4a5bbf5       n/a         n/a          n/a         n/a          n/a         15.21%, 10.94%    top_signoff_second.rst
SO-FP-3    floorplan figures      4a5bbf5       n/a         n/a          n/a         n/a          n/a         7.290-11.664 um   top_signoff_second.rst
SO-IR-2    IR map, both           4a5bbf5       n/a         n/a          n/a         n/a          n/a         0.444%, 0.659%    top_signoff_second.rst
SO-IR-3    IR map, top            4a5bbf5       n/a         n/a          n/a         n/a          n/a         1.260%, 1.290%    top_signoff_second.rst
SO-FLAT-5  flat timing            4a5bbf5       -521.1      n/a          -655.6      n/a          n/a         48 sessions       top_signoff_second.rst
GJ-4       top GR repair trial    4a5bbf5 (28)  -273.2      -104.3       -64.8       0            not run     667 buffers       top_signoff_second.rst
GH-1       top GR hold, fast      4a5bbf5 (29)  +60.8       0            +7.9        0            not run     4,785 buffers     top_signoff_second.rst
GH-2       top GR hold, slow      4a5bbf5 (29)  -273.2      -109.5       +20.7       0            not run     0 buffers         top_signoff_second.rst
TT-1       TAP clock trial        4a5bbf5 (30)  n/a         n/a          n/a         not routed   not run     31 buffers        top_signoff_second.rst
T-SYN-15   top synthesis          d397acb       n/a         n/a          n/a         n/a          n/a         126,489 cells     top_signoff_second.rst
T-FP-13    top floorplan          d397acb       n/a         n/a          n/a         not routed   not run     n/a               top_signoff_second.rst
T-PL-13    top placement          d397acb       n/a         n/a          n/a         not routed   not run     n/a               top_signoff_second.rst
T-CTS-12   top clock tree         d397acb       -38.1       -0.45        +10.1       not routed   not run     n/a               top_signoff_second.rst
T-GR-13    top GR and repairs     d397acb (31)  -244.9      -24.2        +5.2        0            not run     4,942 buffers     top_signoff_second.rst
T-RT-5     top detailed route     d397acb (32)  n/a         n/a          n/a         n/a          stopped     n/a               top_signoff_second.rst
CI-11      CI, clean clone        4d6efd5       n/a         n/a          n/a         n/a          n/a         passed, 28.6 m    top_signoff_second.rst
RF-1       facts of T-GR-13       317846f (33)  -244.9      -24.2        +10.6       0            not run     11,847 hold bufs  top_closure.rst
SO-SIZE-1  size, new lock         aaa5c07       n/a         n/a          n/a         n/a          n/a         126,480 cells     top_closure.rst
MM-1       Murphi, one thread     e234d2f       n/a         n/a          n/a         n/a          n/a         5,050,119, 346 s  model_slice_symmetry.rst
MM-2       make model             37d5a71 (34)  n/a         n/a          n/a         n/a          n/a         1,262,556, 107 s  model_slice_symmetry.rst
HO-1       hand-off views         8e3fd4f (35)  -519.5      n/a          n/a         n/a          n/a         1.56 GB, 839 s    handoff.rst
HO-2       hand-off bad Liberty   8e3fd4f       n/a         n/a          n/a         n/a          n/a         fails as meant    handoff.rst
HO-3       hand-off changed view  008813f       n/a         n/a          n/a         n/a          n/a         fails as meant    handoff.rst
HO-4       hand-off cut SPEF      8e3fd4f       n/a         n/a          n/a         n/a          n/a         fails as meant    handoff.rst
GD-1       grid description       ebc2787 (35)  n/a         n/a          n/a         n/a          n/a         41 strap sets     handoff.rst
BF-1       BIST top, register     a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, clean       bist_final.rst
BF-2       BIST top, TAP          a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, clean       bist_final.rst
BF-3       BIST top, register     a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s0 b1 high  bist_final.rst
BF-4       BIST top, TAP          a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s0 b1 high  bist_final.rst
BF-5       BIST top, register     a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s3 b0 low   bist_final.rst
BF-6       BIST top, TAP          a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s3 b0 low   bist_final.rst
BF-7       BIST top, register     a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s6 b1 low   bist_final.rst
BF-8       BIST top, TAP          a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s6 b1 low   bist_final.rst
BF-9       BIST top, register     a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s7 b0 high  bist_final.rst
BF-10      BIST top, TAP          a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s7 b0 high  bist_final.rst
BF-11      BIST slice, register   a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, clean       bist_final.rst
BF-12      BIST slice, TAP        a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, clean       bist_final.rst
BF-13      BIST slice, register   a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s0 b1 high  bist_final.rst
BF-14      BIST slice, TAP        a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s0 b1 high  bist_final.rst
BF-15      BIST slice, register   a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s3 b0 low   bist_final.rst
BF-16      BIST slice, TAP        a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s3 b0 low   bist_final.rst
BF-17      BIST slice, register   a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s6 b1 low   bist_final.rst
BF-18      BIST slice, TAP        a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s6 b1 low   bist_final.rst
BF-19      BIST slice, register   a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s7 b0 high  bist_final.rst
BF-20      BIST slice, TAP        a66d6ad (36)  n/a         n/a          n/a         n/a          n/a         pass, s7 b0 high  bist_final.rst
BF-21      RTL bench, top         e234d2f (37)  n/a         n/a          n/a         n/a          n/a         13 of 15          bist_final.rst
BF-22      RTL bench, top         c3571e5       n/a         n/a          n/a         n/a          n/a         15 of 15          bist_final.rst
BF-23      RTL bench, slice       c3571e5       n/a         n/a          n/a         n/a          n/a         14 of 14          bist_final.rst
BF-24      bench bad inputs       c3571e5       n/a         n/a          n/a         n/a          n/a         3 of 3 fail       bist_final.rst
BF-25      BIST script bad input  c3571e5       n/a         n/a          n/a         n/a          n/a         fails, 3 misses   bist_final.rst
BF-26      BIST top build trial   e234d2f       n/a         n/a          n/a         n/a          n/a         stopped, 27 GB    bist_final.rst
BF-27      slice mutants, cover   c3571e5       n/a         n/a          n/a         n/a          n/a         28/30, 17/20      bist_final.rst
BF-28      top mutants, cover     c3571e5       n/a         n/a          n/a         n/a          n/a         28/30, 18/20      bist_final.rst
BF-29      BIST top, make target  49d6cfa (36)  n/a         n/a          n/a         n/a          n/a         10 of 10 pass     bist_final.rst
GK-1       top GR trial           317846f (38)  -232.6      -20.3        +11.0       0            not run     11,666 hold bufs  top_closure.rst
GK-2       top GR trial           317846f (38)  -228.9      -55.7        +11.8       0            not run     7,245 hold bufs   top_closure.rst
GK-3       top GR trial           317846f (38)  -278.3      -50.5        +16.7       0            not run     7,034 hold bufs   top_closure.rst
GK-4       top GR trial           317846f (38)  n/a         n/a          n/a         overflow     not run     GRT-0116          top_closure.rst
GK-5       top CTS trial          317846f (38)  n/a         n/a          n/a         not routed   not run     stopped           top_closure.rst
GK-6       top GR trial           317846f (38)  n/a         n/a          n/a         n/a          not run     killed, memory    top_closure.rst
GK-7       top GR trial           317846f (38)  -272.0      -50.2        +13.2       0            not run     7,644 hold bufs   top_closure.rst
S-SYN-13   slice synthesis        0f6ea05       n/a         n/a          n/a         n/a          n/a         72,289 cells      slice_budgets.rst
S-PL-11    slice placement        0f6ea05       n/a         n/a          n/a         not routed   not run     16,689 um2 die    slice_budgets.rst
S-CTS-13   slice clock tree       0f6ea05       +2.6        0            +20.0       not routed   not run     n/a               slice_budgets.rst
S-RT-13    slice detailed route   0f6ea05       n/a         n/a          n/a         0            0           3,761 s           slice_budgets.rst
S-ECO-5    slice ECO              6943dde (39)  +1.9        0            +20.0       0            0           2,577 nets        slice_budgets.rst
S-SO-12    slice sign-off         6943dde (39)  +12.3       0            +16.0       0            0           28 pass, record   slice_budgets.rst
S-SO-13    slice sign-off         6943dde (39)  +12.3       0            +16.0       0            0           SIGNOFF PASS      slice_budgets.rst
CI-13      CI, clean clone        f6614a3       n/a         n/a          n/a         n/a          n/a         passed, 21.5 m    slice_budgets.rst
RS-1       top bench              67fe274       n/a         n/a          n/a         n/a          n/a         419.1 Gb/s        north_stage.rst
RS-2       top bench              (40)          n/a         n/a          n/a         n/a          n/a         419.2 Gb/s        north_stage.rst
RS-3       top bench, mutants     cd6faf9       n/a         n/a          n/a         n/a          n/a         28/30, 19/20      north_stage.rst
RS-4       top bench, 8 credits   (41)          n/a         n/a          n/a         n/a          n/a         346.2 Gb/s        north_stage.rst
RS-5       top bench, 2 entries   (41)          n/a         n/a          n/a         n/a          n/a         347.9 Gb/s        north_stage.rst
RS-6       top bench, 10 credits  (41)          n/a         n/a          n/a         n/a          n/a         402.3 Gb/s        north_stage.rst
RS-7       latency                cd6faf9       n/a         n/a          n/a         n/a          n/a         13, 14 cycles     north_stage.rst
RS-8       Murphi models          cd6faf9       n/a         n/a          n/a         n/a          n/a         pass              north_stage.rst
RS-9       slice bench, mutants   cd6faf9       n/a         n/a          n/a         n/a          n/a         28/30, 17/20      north_stage.rst
RS-10      top synthesis          cdb405d       n/a         n/a          n/a         n/a          n/a         140,121 cells     north_stage.rst
RS-11      top early sign-off     cdb405d       n/a         n/a          n/a         n/a          n/a         pass              north_stage.rst
RS-12      stage_reset bench      6c8eccd       n/a         n/a          n/a         n/a          n/a         16 of 16 pass     north_stage.rst
RS-13      stage_reset, probes    a7ce9f7       n/a         n/a          n/a         n/a          n/a         pass, 2 held min  north_stage.rst
RS-14      stage_reset, no reset  a7ce9f7       n/a         n/a          n/a         n/a          n/a         fails             north_stage.rst
RS-15      stage_reset, south     a7ce9f7       n/a         n/a          n/a         n/a          n/a         A passes (miss)   north_stage.rst
RS-16      stage_reset, short     a7ce9f7       n/a         n/a          n/a         n/a          n/a         fails             north_stage.rst
ST-1       top GR trial           ec6e692 (42)  -264.8      -112.7       +11.2       0            not run     8,850 hold bufs   top_closure.rst
ST-3       top GR trial           e4d3aff (43)  n/a         n/a          +17.3 (43)  0            not run     stopped           top_closure.rst
ST-2       top GR trial           e4d3aff (44)  -69.7       -7.7         +13.2       0            not run     gate: 3 misses    top_closure.rst
ST-2S      top GR setup repair    3c47b61 (45)  -6.8        -0.01        +13.2       0            not run     gate: 2 misses    top_closure.rst
CI-14      CI, clean clone        fc905d6       n/a         n/a          n/a         n/a          n/a         passed, 28.3 m    top_closure.rst
CI-15      CI, clean clone        8e2fb94       n/a         n/a          n/a         n/a          n/a         passed, 19.9 m    top_closure.rst
CI-16      CI, clean clone        c4af6cd       n/a         n/a          n/a         n/a          n/a         passed, 24.6 m    top_closure.rst
S-ECO-6    slice ECO stage        fc905d6 (46)  +10.2       0            +20.0       0            n/a         61 hold bufs      top_closure.rst
T-SYN-16   top synthesis          3c47b61       n/a         n/a          n/a         n/a          n/a         140,671 cells     top_closure.rst
T-FP-14    top floorplan          3c47b61       n/a         n/a          n/a         n/a          n/a         199,408 um2       top_closure.rst
T-PL-14    top placement          3c47b61       n/a         n/a          n/a         not routed   not run     n/a               top_closure.rst
T-CTS-13   top clock tree         3c47b61       +0.01       0            +16.9       not routed   not run     n/a               top_closure.rst
T-GR-14    top GR and repairs     3c47b61 (47)  -62.0       -3.95        +23.7       0            not run     gate: 3 misses    top_closure.rst
OF-S       top GR setup session   3c47b61 (48)  -9.2        -0.06        +23.7       0            not run     gate: 2 misses    top_closure.rst
=========  =====================  ============  ==========  ===========  ==========  ===========  ==========  ================  ===============

(1) Working tree after commit a5a3d50, from RTL snapshots taken while the
adder was still changing. These figures are of no committed state. Later
rows repeat the runs on commits.

(2) Commit 249fca6 with the credit-loop change to the ingress, committed
next.

The bench was repeated through ``signoff run --only lock,design,bench`` on
commit 4e2b5ef (run CI-4e2b5ef). Both levels passed every run, with
``bench_throughput_gbps`` 382.3 and ``bench_same_address_cycles`` 8, in
178 s (top) and 180 s (slice) including the build.

The mutant check ran in CI on commit b440dc4 (run CI-b440dc4). At the top
27 of 30 mutants over all modules and 17 of 20 in control logic were
caught. At the slice level 19 of 30 over all modules were caught, against
a bar of 26, and the control draw passed. The CI run of commit 6324c92
repeated both, with the top passing and the slice score open.

(3) Hold at placement is read with ideal clocks before any hold repair, so
it is not a figure of the design: 40 (S-PL-6) and 57 (S-PL-7) endpoints
failed there, and the clock tree's repair met hold.

(4) Violations after the second iteration of detailed routing, which the
out-of-memory killer then ended. S-RT-3 restarted it from the same global
routes and repeated the counts, and ended unfinished in its third
iteration.

(5) Setup and hold at global route, after its repair. The detailed route
ended with no violation.

(6) The repair's own figure with the changed nets timed from global
routes. The final stage read +13.5 ps of setup on the extracted database.

(7) A working tree of 417511e with the first ECO, which extracted
parasitics before routing again. DRC gives the spacing markers that
followed, since fixed.

(8) On global-route parasitics, without repair at that stage.

(9) Violations at 90% of the first iteration, when the kernel ended the
process for memory (21.0 GB at six threads).

(10) The working tree that was committed as 5d65f48.

(11) 5d65f48 with the macro model's path match rewritten for Icarus, as
committed next.

(12) A working tree of 4976c6d with trial clock scripts that the flow
did not adopt.

(13) The global-routed database of T-GR-2 (flow of 887a589), routed on
b2396c2's tree, whose final step renames nets that clash with an
instance.

(14) The drc check samples 392 of the die's 1,960 windows.

(15) b2396c2 with the constant-output, unread-input and crossing entries
of the top's configuration, as committed next.

(16) Trial estimates outside the flow, with the slices' power alone, on
the floorplan database of run T-FP-9 and the grid of the commit named;
IR-T-3 to IR-T-8's variants are listed in the record.

(17) The hooks of commit 77b69f7 on run T-PL-9's global placement.

(18) With the post-tree step that gives each macro clock pin a buffer of
its own, on S-PL-11's placement.

(19) With ``repair_design`` ahead of timing repair, on S-ECO-3's input.

(20) On T-CTS-7's database with the clock nets' non-default rules taken
off and 0.4 capacity reduction on M2 to M6.

(21) T-CTS-7's database read one corner a session; worst of the two
corners (setup at slow, hold at fast).

(22) The flow of ef72dd0 (repair one corner a session) on T-PL-11's
placement, in a trial folder; WNS and hold at slow after the last
session, hold at fast +0.76 ps.

(23) As (22) with the slice branch cut into 100 um legs, which is the
committed flow; T-GR-8 adds 0.15 capacity reduction on M2 to M6, and its
figures are read one corner a session on global-route parasitics (GJ-1).

(24) As T-GR-8 with the clock nets' non-default rules taken off.

(25) Working tree on ef72dd0 whose clock balance feeds the north row
along the channel between the rows, on T-PL-11's placement; T-GR-11's
figures are read one corner a session on global-route parasitics (GJ-3),
hold at fast. T-GR-10's are GJ-2's, at slow.

(26) As T-GR-11 with setup repair on global-route parasitics; stopped
when the top's detailed route ran out of memory beside it, and run again:
the repair took 82 min and the incremental route then failed with
congestion (GRT-0116).

(27) The route stage run again alone; the flow files of 32393f7 are
those of ef72dd0.

(28) Working tree on 4a5bbf5 with route_repair.tcl (commit 5de4b20) in
the global route of T-GR-11's tree, which fed the north row along the
channel; figures read one corner a session on global-route parasitics,
setup and hold at slow (fast: setup +73.8 ps, hold -88.8 ps).

(29) route_hold.tcl (commit 9d70aaf) on GJ-4's database, one corner a
session: GH-1 at fast (figures at fast), then GH-2 at slow.

(30) tap_balance.tcl (commit 05d8e27) on T-CTS-10's tree, one session at
slow; no repair or route after it.

(31) Global route, route_repair.tcl and route_hold.tcl at fast and then
slow, each session on global-route parasitics: setup at slow, hold at
fast (+10.6 ps at slow); 941 repair and 4,001 hold buffers.

(32) Stopped with the session after 15 passes (48 violations left after
pass 14); it left no routed database, so the build's top-route stage has no
stamp.

(33) scripts/route_facts.tcl of that commit on T-GR-13's database, one corner
a session on global-route parasitics; figures at slow (fast: setup +69.2 ps,
hold +5.2 ps).

(34) The model and make file of the next commit on 37d5a71: the slice
model's banks and rows as scalarsets, every verifier on one thread; states
and time of the slice model, whose mutants and the job model are in the
record.

(35) On the slice of S-ECO-4 and the routed top of T-RT-4, given as make
variables; HO-1's WNS is the top's slow timing model session on its own
extracted parasitics.

(36) On the final netlists of T-RT-4 (top) and of the slice that S-SO-11
signed off; level "top" has both netlists, level "slice" the top's RTL
around the slice's netlist. The size column gives the result and the
planted fault (slice, bank, word).

(37) Working tree on e234d2f with the first form of the bench change, in
a copy placed where sign-off finds the specification's lock; the fault is
in the record. BF-22 to
BF-24 ran the same way on the content of c3571e5.

(38) Working trees on that commit with the flow changes named in the
record, on the slice views of S-SO-11 and the top's synthesis and
floorplan of T-GR-13's build; figures read by route_facts.tcl one corner a
session, setup at slow and hold at slow (GK-1's hold at fast -6.9 ps on
two endpoints).

(39) The slice stages of 0f6ea05 (stamped S-SYN-13 to S-RT-13 and the grid
stage), then the ECO, final stage and views run again outside the stage
stamps with the ECO script of 6943dde; signed off from main on the same
files.

(40) A working tree of 67fe274 with the north row's stage, in which the
return buffer was a module of its own, replaced by the slice's return FIFO
module before cd6faf9.

(41) cd6faf9 with the credits of a north slice or the return buffer's
depth changed in a copy of the tree.

(42) On the slice of S-ECO-5 (its views as the slice build wrote them), at
five threads; facts by route_facts.tcl one corner a session; hold at slow
(at fast -94.7 ps on 104 endpoints).

(43) ST-1's synthesis and floorplan, the slice of S-ECO-5, four threads;
stopped after the hold session at fast on global routes (-0.4 ps after
945 hold buffers); the hold figure is after the tree, at slow.

(44) e4d3aff with the stage placement hooks taken out of the top's
configuration (commit 9a97d9a has the same configuration), on ST-1's
synthesis and floorplan and the slice of S-ECO-5, three threads; facts
at both corners, hold at slow (+10.0 ps at fast).

(45) route_hold.tcl of that commit with REPAIR_STEPS=setup at slow on a
copy of ST-2's database after its hold sessions, then route_facts.tcl at
both corners; three threads. The gate's misses are slews (5 at slow, 2 at
fast); hold at fast +2.7 ps.

(46) The build's stage slice-eco-stage in build b11 (stamped with the
commit checked out when it ended; its inputs are those of fc905d6); ECO
session figures at the ECO's margins, not a sign-off run.

(47) The build stages from the slice stages of b11, twelve threads, with
ROUTE_GATE=0; its detailed route was stopped. Hold at fast +9.7 ps; 1,394
hold buffers at fast and 6,503 in all.

(48) route_hold.tcl with REPAIR_STEPS=setup at slow on a copy of T-GR-14's
database after its hold sessions, then route_facts.tcl at both corners;
three threads. Hold at fast +1.6 ps; the gate's misses are slews (8 at
slow, 5 at fast).

``runs/signoff.csv`` holds the main figures of the last recorded sign-off
run of each level (S-SO-4 for the slice), written by ``signoff run
--record``.

Overflow in parentheses gives the global router's rounds. T-PL-5 ran on an
earlier working tree whose logs are lost. The mutant rows give all modules
and control logic caught, the coverage rows lines and branches after the
exclusions in the sign-off configurations.
