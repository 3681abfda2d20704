========
Runs
========

One line a run that decided something. Timing is at SS unless marked, with
5% OCV, 28 ps of setup and 8 ps of hold uncertainty at 943 ps. Hold is the
worse of SS and FF. The area is that of the standard cells, synthesized for
runs 01 to 05 and placed from run 06.
Overflow and DRC count are blank until routing.

=== ======== =========== ========== ========= ========== ========== ===== ============ =================================
Run Level    Stage       WNS (ps)   TNS (ps)  Hold (ps)  Overflow   DRC   Cells (um2)  Record
=== ======== =========== ========== ========= ========== ========== ===== ============ =================================
01  tile     synthesis                                                    4,322.7      SLOTS sweep, set to 4
02  tile     placed      +76.9      0         +3.1                        4,322.7      r02_tile_place
02  tile     clock tree  +7.9       0         +5.1                                     r02_tile_place
03  unit     placed      -120.6     -1,123    -10.1                                    r03_top_first_place
04  unit     placed      +13.1      0         -17.9                       2,282        r04_top_place
05  unit     clock tree                       -550                                     r05_top_cts_first
06  tile     clock tree  +13.5      0         +10.0                       4,764        r06_tile_route_signoff
06  tile     global rt.  +10.8      0         +9.6       0                4,773        r06_tile_route_signoff
06  tile     sign-off    +19.3      0         +5.6       0          0     4,740        r06_tile_route_signoff
07  tile     global rt.  +17.0      0         +10.0      0                4,779        r07_tile_signoff_pass
07  tile     sign-off    +22.8      0         +5.9       0          0     4,746        r07_tile_signoff_pass
08  unit     clock tree  -24.3                                                         r08_top_cts_trials
09  unit     global rt.  -83.7      -154      +4.9       0                             r09_top_first_route
09  unit     sign-off    -22.8                -19.1      0          0     3,141        r09_top_first_route
10  unit     clock tree  +11.0      0         +4.5                                     r10_top_signoff
10  unit     global rt.  -2.4       -5        +18.5      0                             r10_top_signoff
10  unit     routed      +17.9      0         -3.9       0          0                  r10_top_signoff
10  unit     sign-off    +16.8      0         -3.4       0          0     3,310        r10_top_signoff
11  unit     ECO trials                                                                r11_top_eco_trials
12  unit     ECO route   +16.7      0         -4.6       0          0                  r12_top_eco_slew
12  unit     sign-off    +12.6      0         -4.6       0          0     3,335        r12_top_eco_slew
13  unit     ECO route   +12.2      0         +9.3       0          0                  r13_top_eco_port_hold
13  unit     sign-off    +8.1       0         +10.6      0          0     3,336        r13_top_eco_port_hold
14  tile     global rt.  +3.4       0         +10.0      0                4,796        r14_tile_clock_pin
14  tile     sign-off    +9.9       0         +5.8       0          0     4,764        r14_tile_clock_pin
15  tile     Vt ECO      +9.9       0         +5.8       0          0     4,764        r15_vt_recovery
16  unit     grid trials                                                               r16_unit_grid
17  unit     clock tree  -8.7       -11       +4.3                                     r17_unit_closure
17  unit     global rt.  -31.2      -178      +18.9      0                             r17_unit_closure
17  unit     ECO route   -35.5      -67       +14.4      0          0                  r17_unit_closure
17  unit     sign-off    -35.5      -67       +10.8      0          0     3,597        r17_unit_closure
15  unit     Vt ECO      -35.5      -67       +11.3      0          0     3,597        r15_vt_recovery
18  unit     ECO route   +7.8       0         +7.4       0          0                  r18_unit_eco_clock
18  unit     sign-off    +7.8       0         +7.4       0          0     3,603        r18_unit_eco_clock
18  unit     Vt ECO      +7.8       0         +7.4       0          0     3,603        r18_unit_eco_clock
19  unit     ECO route   +7.5       0         -9.2       0          0                  r19_flat_timing
19  unit     hold ECO    +8.5       0         +11.1      0          0                  r19_flat_timing
19  unit     sign-off    +8.5       0         +11.1      0          0     3,625        r19_flat_timing
19  unit     Vt ECO      +8.5       0         +11.1      0          0     3,625        r19_flat_timing
19  tile     clean run   +8.5       0         +6.3       0          0     4,764        r19_flat_timing
19  unit     clean run   -2.2       -3        +3.5       0          27423 3,620        r19_flat_timing
20  unit     ECO, main   +7.4       0         -7.7       0          0                  r20_clean_signoff
20  unit     ECO, clean  -6.9       -13       +7.2       0          0                  r20_clean_signoff
20  unit     ECO, clean  +27.0      0         +7.0       0          0                  r20_clean_signoff
20  tile     sign-off    +8.5       0         +6.3       0          0     4,764        r20_clean_signoff
20  tile     Vt ECO      +8.5       0         +6.3       0          0     4,764        r20_clean_signoff
20  unit     sign-off    +22.2      0         +8.3       0          0     3,624        r20_clean_signoff
20  unit     Vt ECO      +10.0      0         +8.0       0          0     3,624        r20_clean_signoff
21  tile     global rt.  +11.0      0                    0                               r21_tile_clock_tree
21  tile     timing only +13.1      0         +5.2       0          0     4,756        r21_tile_clock_tree
22  tile     sign-off    +9.9       0         +5.8       0          0     4,764        r22_host_repeat
22  unit     sign-off    +6.1       0         +8.7       0          0                  r22_host_repeat
23  unit     clock tree  +1.3       0         +5.1                                     r23_unit_clock_plan
23  unit     global rt.  -5.2       -21       +18.0      0                             r23_unit_clock_plan
23  tile     sign-off    +19.1      0         +6.9       0          0     4,729        r23_unit_clock_plan
23  unit     placed      -215.2     -22,970   +18.7                                    r23_unit_clock_plan
23  unit     clock tree  -36.0      -434      +3.8                                     r23_unit_clock_plan
23  unit     global rt.  -69.4      -371      +13.6      0                             r23_unit_clock_plan
24  tile     global rt.  +13.8      0         +15.0      0                             r24_head_clean_build
24  tile     sign-off    +19.1      0         +11.1      0          0     4,768        r24_head_clean_build
24  tile     Vt ECO      +10.0      0         +11.1      0          0     4,768        r24_head_clean_build
24  unit     clock tree  +14.9      0         +4.6                                     r24_head_clean_build
24  unit     global rt.  +2.9       0         +12.9      0                             r24_head_clean_build
24  unit     ECO route   +7.7       0         +0.8       0          0                  r24_head_clean_build
24  unit     sign-off    +1.0       0         +1.2       0          0     3,635        r24_head_clean_build
25  unit     clock tree  +10.0      0         +4.5                                     r25_unit_clock_fixes
25  unit     global rt.  +0.5       0         +16.9      0                             r25_unit_clock_fixes
25  unit     ECO route   +14.2      0         +5.0       0          0                  r25_unit_clock_fixes
25  unit     hold ECO    +19.7      0         +14.9      0          0                  r25_unit_clock_fixes
25  unit     timing only +19.7      0         +14.9      0          0                  r25_unit_clock_fixes
26  unit     clock tree  +10.2      0         +4.5                                     r26_unit_root_split
26  unit     global rt.  +2.7       0         +16.8      0                             r26_unit_root_split
26  unit     ECO route   +17.0      0         -16.2      0          0                  r26_unit_root_split
26  unit     hold ECO    +12.8      0         +16.3      0          0                  r26_unit_root_split
26  unit     timing only -53.0      -53       +16.2      0          0                  r26_unit_root_split
27  tile     sign-off    +19.1      0         +11.1      0          0     4,768        r27_clean_release
27  tile     Vt ECO      +10.0      0         +11.1      0          0     4,768        r27_clean_release
27  unit     clock tree  +10.0      0         +3.3                                     r27_clean_release
27  unit     global rt.  -7.6       -14       +16.2      0                             r27_clean_release
27  unit     ECO route   +36.7      0         -12.5      0          0                  r27_clean_release
27  unit     hold ECO    -28.4      -28       +8.7       0          0                  r27_clean_release
27  unit     sign-off    +38.7      0         +12.0      0          0     3,559        r27_clean_release
27  unit     Vt ECO      +10.0      0         +14.6      0          0     3,559        r27_clean_release
28  tile     sign-off    +19.1      0         +11.1      0          0     4,768        r28_release_1_1
28  tile     Vt ECO      +10.0      0         +11.1      0          0     4,768        r28_release_1_1
28  unit     sign-off    +38.7      0         +12.0      0          0     3,559        r28_release_1_1
28  unit     Vt ECO      +10.0      0         +14.6      0          0     3,559        r28_release_1_1
29  tile     sign-off    +19.1      0         +11.1      0          0     4,768        r29_rebuilt_elsewhere
29  tile     Vt ECO      +10.0      0         +11.1      0          0     4,768        r29_rebuilt_elsewhere
29  unit     clock tree  +10.0      0         +3.3                                     r29_rebuilt_elsewhere
29  unit     global rt.  -7.6       -14       +16.2      0                             r29_rebuilt_elsewhere
30  tile     sign-off    +22.7      0         +10.6      0          0     4,814        r30_spares_first
31  tile     final       +13.7      0         +10.1                                    r31_base_1_2_trial
31  unit     clock tree  +10.6      0         +5.0                                     r31_base_1_2_trial
31  unit     global rt.  -1.6       -8        +18.0      0                             r31_base_1_2_trial
32  tile     sign-off    +14.7      0         +10.1      0          0     4,831        r32_base_1_2_clean
32  tile     Vt ECO      +10.1      0         +10.1      0          0     4,831        r32_base_1_2_clean
32  unit     clock tree  +10.6      0         +5.0                                     r32_base_1_2_clean
32  unit     global rt.  -0.5       -1        +18.7      0                             r32_base_1_2_clean
32  unit     final       +23.0      0         +13.1      0          0                  r32_base_1_2_clean
32  unit     Vt ECO      +10.1      0                    0          0                  r32_base_1_2_clean
33  unit     metal ECO   -467.4               +8.1       0          0                  r33_eco_trial
34  unit     metal ECO   +8.9       0         +4.1       0          0                  r34_eco_on_run_32
35  unit     metal ECO   not routed                                7 (router)         r35_eco_fix
36  tile     sign-off    +14.7      0         +10.1      0          0     4,831        r36_scan_en_timing
36  tile     Vt ECO      +10.1      0         +10.1      0          0     4,831        r36_scan_en_timing
36  unit     clock tree  -12.9      -14       +3.7                                     r36_scan_en_timing
36  unit     global rt.  -6.2       -6        +19.1      0                             r36_scan_en_timing
36  unit     final       -20.9      -27       +15.5      0          0                  r36_scan_en_timing
36  unit     sign-off    -20.9      -27       +7.3       0          0                  r36_scan_en_timing
37  tile     sign-off    +14.7      0         +10.1      0          0     4,831        r37_unit_rebuild
37  unit     clock tree  +12.5      0         +5.0                                     r37_unit_rebuild
37  unit     global rt.  +8.6       0         +18.5      0                             r37_unit_rebuild
37  unit     final       +12.9      0         +16.5      0          0                  r37_unit_rebuild
37  unit     sign-off    +23.8      0         +12.3      0          0     3,593        r37_unit_rebuild
37  unit     Vt ECO      +10.2      0         +14.9      0          0     3,593        r37_unit_rebuild
38  unit     final       +18.7      0         +17.3      0          0                  r38_one_pass
38  unit     sign-off    +25.2      0         +10.6      0          0     3,594        r38_one_pass
38  unit     Vt ECO      +15.2      0         +14.9      0          0     3,594        r38_one_pass
38  tile     Vt ECO      +14.7      0         +10.1      0          0     4,831        r38_one_pass
=== ======== =========== ========== ========= ========== ========== ===== ============ =================================
