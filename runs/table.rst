Layout runs
===========

Each row is one run of the flow to the stage given. Slack is in ps, worst
and total, from the flow's own timing (estimated wires up to global route,
extracted after detailed route) unless sign-off is named. Setup is at SS,
hold at SS and FF. Overflow is the global route's, markers are the router's
after detailed route. Area is the cell area without fillers and taps.

=====  ===============  ============  ======  ==============  ==========  ==========  ========  =======  ===========  ==============================
run    RTL, cells       stage         setup   setup total     hold SS     hold FF     overflow  markers  area (um2)   record
=====  ===============  ============  ======  ==============  ==========  ==========  ========  =======  ===========  ==============================
p0     6bb17f4, 60,100  placement     -8.4    -27 (ideal)     +18.4       not timed   0         -        20,510       earlier placement
t1     6bb17f4, 60,100  clock tree    -45.3   -2,349          +11.7       +2.2        -         -        -            clock_tree.rst (five trees)
r1     61,614           routed        -45.9   -594            +12.6       +5.3        0         0        -            shift_hold.rst
r1     sign-off slack   routed        -33.6   17 ends         -58.9       -39.1       -         -        -            shift (scan_in) hold
r2     61,614           routed        -48.8   -694            +19.9       +6.4        0         448      -            psn_pins.rst
r3     61,011           routed        -71.5   -2,553          +20.7       +7.1        0         383      11,357       psn_pins.rst
r3     sign-off, whole  routed        -55.9   67 ends         +21.5       +6.7        -         386      11,357       signoff_excerpt.txt
t2     61,011           routed        -58.9   -744            +20.1       +6.3        0         359      -            psn_pins.rst (pin strip)
t3     61,011           routed        -102.8  -7,509          +18.3       +7.2        0         0        -            psn_pins.rst (PSN mirrored)
r4     58,546           routed        -118.1  -10,647         +18.9       +4.8        0         0        11,281       signoff_excerpt.txt
r4     sign-off, whole  routed        -108.0  246 ends        +19.0       +4.0        -         0        11,281       signoff_excerpt.txt
r5     56,594           routed        -70.7   -6,334          +16.6       +6.4        0         67       -            psn_pins.rst
t4     56,594           routed        -81.1   -5,462          +14.8       +6.8        0         99       -            psn_pins.rst (pairs, MX)
t5     56,594           routed        -85.2   -5,047          +19.3       +7.2        0         0        -            psn_pins.rst (tables east)
t6     58,546           routed        -116.9  -13,495         +16.7       +3.2        0         5        -            psn_pins.rst (tables east)
r5     15937e5, 58,525  routed        -57.1   -2,562          +20.8       +7.9        0         680      11,286       r5_run.rst
r5     sign-off, whole  routed        -45.3   104 ends        +20.5       +7.6        -         693      11,286       r5_run.rst
r6     sign-off, whole  routed        -45.3   104 ends        +20.5       +7.6        -         693      11,286       r5_run.rst
r7     sign-off, whole  routed        -45.3   104 ends        +20.5       +7.6        -         693      11,286       r5_run.rst (r5 rebuilt)
t7     58,525           routed        -89.0   -5,167          +8.2        +2.0        0         636      -            psn_pins.rst (columns centred)
t8     58,525           routed        -89.5   -2,803          +16.5       +7.8        0         667      -            psn_pins.rst (east member raised)
t9     58,525           routed        -107.1  -6,959          +17.9       +5.0        0         15       -            psn_pins.rst (tables east)
t9a    58,525           routed        -92.2   -8,274          +22.7       +8.1        0         15       -            final_run.rst (t9, useful skew 60)
t9b    58,525           routed        -96.6   -8,825          +20.7       +7.6        0         15       -            final_run.rst (t9, no skew bound)
t10    58,525           routed        -56.7   -4,030          +19.4       +6.9        0         0        -            psn_pins.rst (columns midway)
t11    56,851 (high)    routed        -58.4   -2,610          +15.5       +6.5        0         15       -            final_run.rst (effort high)
t12    56,851 (high)    routed        -67.8   -2,498          +9.2        +4.5        0         0        -            final_run.rst (effort high)
t13    56,493 (max)     routed        +12.6   0               +7.4        +5.4        0         0        -            final_run.rst (effort max)
t13    sign-off, part   routed        +21.9   0 ends          +5.9        +4.6        -         0        -            final_run.rst (effort max)
r8     41ee207, 56,493  routed        +12.6   0               +7.4        +5.4        0         0        11,064       final_run.rst
r8     sign-off, whole  routed        +21.9   0 ends          +5.9        +4.6        -         0        11,064       final_run.rst (OPEN, mutants)
r9     sign-off, whole  routed        +21.9   0 ends          +5.9        +4.6        -         0        11,064       final_run.rst (OPEN, goal)
t14    56,493 (max)     ECO only      +12.5   0               +28.0       +11.8       -         0        -            final_run.rst (hold margin 10)
t14    sign-off, part   routed        +21.8   0 ends          +27.6       +11.4       -         0        -            final_run.rst (hold margin 10)
r10    dbf45b0, 56,493  routed        +12.5   0               +28.0       +11.8       0         0        11,192       final_run.rst
r10    sign-off, whole  routed        +21.8   0 ends          +27.6       +11.4       -         0        11,192       final_run.rst, signoff_excerpt.txt
t15    56,493 (max)     global route  -0.5    -1              +15.5       +7.5        0         -        -            regions.rst (r10 pins, seed 1)
t15b   56,493 (max)     global route  -14.2   -123            +21.3       +7.3        0         -        -            regions.rst (r10 pins, seed 2)
t15c   56,493 (max)     global route  -9.4    -41             +19.5       +7.0        0         -        -            regions.rst (r10 pins, seed 3)
t16    56,493 (max)     global route  -33.5   -456            +18.2       +7.0        0         -        -            regions.rst (plan pins)
t16b   56,493 (max)     global route  -16.1   -179            +15.7       +5.3        0         -        -            regions.rst (plan pins, seed 2)
t16c   56,493 (max)     global route  +7.8    0               +19.8       +5.2        0         -        -            regions.rst (plan pins, seed 3)
t17    56,493 (max)     placement     -89.7   -8,761 (ideal)  +19.3       not timed   0         -        -            regions.rst (bank ports)
t18    56,493 (max)     global route  -28.5   -319            +11.0       +5.1        0         -        -            regions.rst (table lanes)
t18b   56,493 (max)     global route  -83.2   -4,970          +17.9       +4.4        0         -        -            regions.rst (t18, seed 2)
t18c   56,493 (max)     global route  +17.4   0               +15.8       +6.1        0         -        -            regions.rst (t18, seed 3)
t19    56,493 (max)     placement     -222.8  -480 (ideal)    +18.4       not timed   0         -        -            regions.rst (retransmit walks)
t20    56,493 (max)     global route  -48.4   -3,450          +23.2       +8.1        0         -        -            regions.rst (t18 and t19)
t20b   56,493 (max)     global route  -10.7   -48             +22.6       +8.8        0         -        -            regions.rst (t20, seed 2)
t20c   56,493 (max)     global route  +20.6   0               +22.4       +5.5        0         -        -            regions.rst (t20, seed 3)
t21    56,493 (max)     placement     -220.9  -8,200 (ideal)  +23.1       not timed   36,628    -        -            regions.rst (free walks)
t22    56,493 (max)     global route  -42.0   -581            +16.7       +5.1        0         -        -            regions.rst (tables as planned)
t22b   56,493 (max)     global route  -4.3    -17             +18.6       +7.3        0         -        -            regions.rst (t22, seed 2)
t22c   56,493 (max)     global route  +7.9    0               +18.0       +6.5        0         -        -            regions.rst (t22, seed 3)
t23    56,493 (max)     routed        -13.5   -96             +29.6       +12.4       0         0        -            regions.rst (plan pins, seed 1)
t23    sign-off, part   routed        -5.5    7 ends          +29.0       +12.2       -         0        -            regions.rst (slack, electrical)
t24    56,493 (max)     routed        +26.5   0               +26.1       +11.9       0         0        -            regions.rst (seed 3)
t24    sign-off, part   routed        +33.6   0 ends          +25.6       +11.6       -         0        -            regions.rst (slack, electrical)
t25    b14882b, 55,435  routed        -16.7   -107            +28.4       +10.7       0         0        -            r12_run.rst (plan pins, seed 1)
t25    sign-off, part   routed        -14.2   8 ends          +28.2       +10.5       -         0        -            r12_run.rst (slack, electrical)
r11    fd70f74, 55,435  routed        +16.9   0               +23.6       +12.1       0         0        11,227       r12_run.rst
r11    sign-off, whole  routed        +27.6   0 ends          +23.3       +11.9       -         0        11,227       r12_run.rst (FAIL, crossings)
r12    4d071cd, 55,435  routed        +16.9   0               +23.6       +12.1       0         0        11,227       r12_run.rst
r12    sign-off, whole  routed        +27.6   0 ends          +23.3       +11.9       -         0        11,227       r12_run.rst, signoff_excerpt.txt
t26    479c149, 55,435  routed        -5.8    -20             +20.3       +9.3        0         0        11,154       r13_run.rst (ports by pins)
t26    sign-off, part   routed        +4.6    0 ends          +19.7       +8.9        -         0        11,154       r13_run.rst (timing)
t26b   55,435           routed        +0.9    0               +20.8       +10.1       0         0        -            r13_run.rst (trunks on M5-M7)
t26c   d8809c7, 55,435  routed        -6.5    -24             +20.1       +9.7        0         0        11,154       r13_run.rst (trunks at 2x)
t26c   sign-off, part   routed        +3.1    0 ends          +19.0       +9.6        -         0        11,154       r13_run.rst (timing)
r13    6bcfedf, 55,435  routed        -6.5    -24             +20.1       +9.7        0         0        11,154       r13_run.rst
r13    sign-off, whole  routed        +3.1    0 ends          +19.0       +9.6        -         0        11,154       r13_run.rst, signoff_excerpt.txt
t27    6bcfedf, 55,435  routed        +3.3    0               +19.0       +12.3       -         -        -            r14_run.rst (BUFx16f, BUFx24)
t27    OpenROAD RC      routed        +11.4   0 ends          -           +11.8       -         -        -            r14_run.rst (own session)
t27b   6bcfedf, 55,435  routed        +5.7    0               +27.9       +12.2       -         -        -            r14_run.rst (skew on purpose)
t27b   OpenROAD RC      routed        +9.4    0 ends          -           +11.1       -         -        -            r14_run.rst (own session)
t27c   6bcfedf, 55,435  routed        -8.2    -11             +20.1       +9.9        -         -        -            r14_run.rst (routed tree evened)
t28    55,435           routed        +10.1   0               +28.9       +10.4       -         -        -            r14_run.rst (pins, port cells)
t28    OpenROAD RC      routed        +17.7   0 ends          -           +9.7        -         -        -            r14_run.rst (own session)
t28b   55,435           routed        +11.7   0               +26.8       +10.3       -         -        -            r14_run.rst (walk of 10 gates)
t28b   OpenROAD RC      routed        +12.9   0 ends          -           +10.1       -         -        -            r14_run.rst (own session)
t28c   55,435           routed        +10.9   0               +25.6       +10.7       -         -        -            r14_run.rst (buffer kept)
t28c   OpenROAD RC      routed        +16.1   0 ends          -           +10.3       -         -        -            r14_run.rst (own session)
t29a   2c13a2b, 55,435  routed        +31.1   0               +25.4       +11.7       -         -        -            r14_run.rst (seed 1)
t29a   OpenROAD RC      routed        +43.4   0 ends          -           +10.4       -         -        -            r14_run.rst (own session)
t29b   2c13a2b, 55,435  routed        +32.5   0               +19.5       +11.8       -         -        -            r14_run.rst (seed 2)
t29b   OpenROAD RC      routed        +42.9   0 ends          -           +11.8       -         -        -            r14_run.rst (own session)
t29b   sign-off, part   routed        +43.1   0 ends          -           +11.8       -         -        -            r14_run.rst (electrical failed)
t29p   2c13a2b, 55,435  routed        +32.4   0               +19.5       +11.2       -         0        -            r14_run.rst (repair without hook)
t29c   2c13a2b, 55,435  routed        +16.9   0               +25.1       +11.4       -         -        -            r14_run.rst (seed 3)
t29c   OpenROAD RC      routed        +24.1   0 ends          -           +11.0       -         -        -            r14_run.rst (own session)
r14    0aa02af, 55,435  routed        +32.4   0               +19.8       +11.7       0         0        11,597       r14_run.rst
r14    sign-off, whole  routed        +42.8   0 ends          +19.5       +10.6       -         0        11,597       r14_run.rst, signoff_excerpt.txt
t30a   study, 58,812    routed        -31.4   -2172           +21.6       +11.0       -         -        -            peak.rst (seed 1)
t30b   study, 58,812    routed        +0.8    0               +23.2       +10.9       -         -        -            peak.rst (seed 2)
t30b   OpenROAD RC      routed        +7.5    0 ends          -           +10.1       -         -        -            peak.rst (own session)
t30c   study, 58,812    routed        +16.4   0               +23.6       +11.3       -         -        -            peak.rst (seed 3)
t31    2d5a31d, 59,188  routed        +32.5   0               +23.3       +12.1       -         0        -            peak.rst (1.1's flow, seed 2)
t31    sign-off, part   routed        +42.0   0 ends          +22.8       +11.7       -         -        -            peak.rst (utilization 65.01%)
t32a   2d5a31d, 59,188  routed        +37.8   0               +23.3       +12.0       -         -        -            peak.rst (HB hold cells, seed 2)
t32a   OpenROAD RC      routed        +44.3   0 ends          -           +11.8       -         -        -            peak.rst (insertion 303.5 ps)
t32b   2d5a31d, 59,188  routed        +13.4   0               +16.1       +12.1       -         -        -            peak.rst (HB hold cells, seed 3)
t33a   2d5a31d, 59,188  routed        +33.1   0               +25.1       +12.1       -         -        -            peak.rst (tree without BUFx8)
t33a   OpenROAD RC      routed        +38.1   0 ends          -           +12.0       -         -        -            peak.rst (insertion 288.8 ps)
t33b   2d5a31d, 59,188  routed        +23.1   0               +26.9       +12.1       -         -        -            peak.rst (seed 1)
t33b   OpenROAD RC      routed        +25.7   0 ends          -           +11.8       -         -        -            peak.rst (insertion 303.0 ps)
t33c   2d5a31d, 59,188  routed        +16.1   0               +24.8       +12.1       -         -        -            peak.rst (late clock on the queue)
t33c   OpenROAD RC      routed        +22.9   0 ends          -           +11.8       -         -        -            peak.rst
t34a   2d5a31d, 59,188  routed        +44.9   0               +25.1       +12.1       -         -        -            peak.rst (t33a, repair at 45 ps)
t34a   OpenROAD RC      routed        +50.2   0 ends          -           +12.0       -         -        -            peak.rst
t34c   2d5a31d, 59,188  routed        +45.8   0               +24.8       +12.1       -         -        -            peak.rst (t33c, repair at 45 ps)
t34c   OpenROAD RC      routed        +50.1   0 ends          -           +11.8       -         -        -            peak.rst
t35a   ffc845c, 59,066  routed        +21.9   0               +26.1       +12.1       -         0        -            peak.rst (turn on a grant)
t35a   OpenROAD RC      routed        +26.9   0 ends          -           +11.7       -         -        -            peak.rst
t35b   ffc845c, 59,066  routed        +26.5   0               +22.4       +12.0       -         0        -            peak.rst (late clock)
t35c   a3a8f27, 58,860  routed        +20.0   0               +19.3       +12.2       -         0        -            peak.rst (read pick orders)
t35c   OpenROAD RC      routed        +25.1   0 ends          -           +11.6       -         -        -            peak.rst
t35d   a3a8f27, 58,860  routed        +31.3   0               +18.3       +11.3       -         0        -            peak.rst (late clock)
t35d   OpenROAD RC      routed        +38.2   0 ends          -           -           -         -        -            peak.rst (insertion 303.2 ps)
t36    ba33a5e, 58,546  routed        +48.3   0               +22.9       +12.1       -         0        -            peak.rst (queue keeps slots)
t36    OpenROAD RC      routed        +56.6   0 ends          -           +11.9       -         -        -            peak.rst (slew 59.6 ps)
t37    21fb20b, 58,546  routed        +46.2   0               +30.2       +12.4       -         0        -            peak.rst (ICGx2 gates)
t37    OpenROAD RC      routed        +59.9   0 ends          -           +11.9       -         -        -            peak.rst
r15    6a40af5, 58,546  routed        +46.2   0               +30.2       +12.4       2         0        11,766       r15_run.rst
r15    sign-off, whole  routed        +63.3   0 ends          +29.6       +11.9       -         0        11,766       r15_run.rst, signoff_excerpt.txt
t38p   8899710, 58,546  routed        +47.9   0               +31.6       +12.8       1         0        -            integration.rst (pins fixed)
t38p   sign-off, part   routed        +64.5   0 ends          +31.1       +12.4       -         0        -            integration.rst (gate 56.7 um)
t38pb  8899710, 58,546  routed        +48.0   0               +26.3       +12.3       2         0        -            integration.rst (gates at pins)
t38pb  sign-off, part   routed        +52.6   0 ends          +26.0       +12.1       -         0        -            integration.rst (slew 61.2 ps)
t38pc  8899710, 58,546  routed        +47.6   0               +28.5       +12.6       2         0        -            integration.rst (29 gates)
t38pc  sign-off, part   routed        +56.6   0 ends          +27.1       +9.1        -         0        -            integration.rst (skew 77.5 ps)
t38pd  8899710, 58,546  routed        +48.9   0               +29.4       +12.6       1         0        -            integration.rst (8 gates, 30 um)
t38pd  sign-off, part   routed        +57.8   0 ends          +28.6       +12.3       -         0        -            integration.rst (clocks pass)
t38a   6a40af5, 58,546  routed        +48.2   0               +24.1       +12.1       -         0        -            clock_tree.rst (gates sized first)
t38a   sign-off, part   routed        +62.8   0 ends          +23.8       +11.7       -         -        -            clock_tree.rst (skew 54.7 ps)
t38b   6a40af5, 58,546  routed        +49.3   0               +20.1       +12.1       -         0        -            clock_tree.rst (SRAM pins to builder)
t38b   sign-off, part   routed        +68.0   0 ends          +20.4       +11.9       -         -        -            clock_tree.rst (skew 57.9 ps)
t38c   6a40af5, 58,546  routed        +55.9   0               +22.3       +12.7       -         0        -            clock_tree.rst (t38b, seed 1)
t38c   sign-off, part   routed        +67.8   0 ends          +22.8       +12.4       -         -        -            clock_tree.rst (latest sink 288.6 ps)
t38d   6a40af5, 58,546  routed        +46.8   0               +23.0       +12.4       -         0        -            clock_tree.rst (t38b, seed 3)
t38d   sign-off, part   routed        +55.7   0 ends          +24.3       +12.1       -         -        -            clock_tree.rst (skew 60.9 ps)
t39a   949204a, 58,546  routed        +58.2   0               +29.4       +12.8       -         0        -            clock_tree.rst (pins and tree, seed 1)
t39a   sign-off, part   routed        +65.1   0 ends          +29.8       +12.2       -         -        -            clock_tree.rst (slew 62.7 ps)
t39b   949204a, 58,546  routed        +48.8   0               +31.6       +12.5       -         0        -            clock_tree.rst (seed 2)
t39b   sign-off, part   routed        +58.0   0 ends          +30.7       +12.1       -         -        -            clock_tree.rst (latest sink 321.7 ps)
t39c   949204a, 58,546  routed        +47.8   0               +27.2       +12.7       -         0        -            clock_tree.rst (seed 3)
t39c   sign-off, part   routed        +61.3   0 ends          +27.6       +12.2       -         -        -            clock_tree.rst (clocks pass)
r16    fc17fc8, 58,546  routed        +47.8   0               +27.2       +12.7       0         0        11,478       r16_run.rst
r16    sign-off, whole  routed        +61.3   0 ends          +27.6       +12.2       -         0        11,478       r16_run.rst, signoff_excerpt.txt
eD     eco, 60,358      ECO, routed   -52.8   -1,719          +32.2       +10.1       -         0        12,489       eco_stage.rst (run D)
eE     eco, 60,358      ECO, routed   +9.2    0               +32.0       +12.8       -         0        12,423       eco_stage.rst (run E)
eE     sign-off, part   ECO, routed   +23.0   0 ends          +31.8       +12.5       -         -        12,423       eco_stage.rst (clock gates' sinks late)
eF     eco, 60,096      ECO, routed   -38.5   -1,262          +22.4       +13.0       -         0        12,447       eco_stage.rst (run F)
eG     eco, 60,096      ECO, routed   -18.7   -215            +23.8       +12.3       -         0        12,456       eco_stage.rst (run G)
eH     eco, 60,096      ECO, routed   +5.6    0               +23.8       +12.3       -         0        12,460       eco_stage.rst (run H)
eH     sign-off, part   ECO, routed   +20.0   0 ends          +22.8       +11.6       -         -        12,460       eco_stage.rst (equiv fails)
eI     eco, 60,096      ECO, routed   +11.2   0               +27.2       +12.7       -         0        12,462       eco_stage.rst (run I)
r17    1df982e, 60,096  ECO, routed   +11.2   0               +27.2       +12.7       -         0        12,462       r17_run.rst (run I again)
r17    sign-off, whole  ECO, routed   +27.8   0 ends          +26.0       +12.3       -         0        12,462       r17_run.rst (rtl fails)
eJ     eco, 60,096      ECO, routed   -43.5   -2,341          +26.8       +12.4       -         0        12,251       eco_stage.rst (run J)
eK     eco, 60,096      ECO, routed   +11.7   0               +23.1       +6.8        -         0        12,355       eco_stage.rst (run K)
r18    fbbc563, 60,096  ECO, routed   +11.7   0               +23.1       +6.8        -         0        12,355       r18_run.rst (run K again)
r18    sign-off, whole  ECO, routed   +28.2   0 ends          +22.8       +5.2        -         0        12,355       r18_run.rst, signoff_excerpt.txt
t40c   b5c05c5, 59,044  routed        +46.6   0               +28.3       +12.2       -         0        11,456       power.rst (first 2.0 layout)
t43a   f8a26f1, 59,723  routed        +62.4   0               +22.3       +12.0       -         0        -            power.rst (macro clock gates)
t43b   fb3793f, 59,723  routed        +53.1   0               +29.1       +12.7       -         0        -            r19_run.rst (scan order, gates)
t43c   5f0ead2, 59,723  routed        +48.0   0               +29.6       +12.5       -         0        -            r19_run.rst (ICGx4_SL, seed 1)
t43d   5f0ead2, 59,723  routed        +48.9   0               +33.2       +12.8       -         0        -            r19_run.rst (seed 2)
t43e   5f0ead2, 59,723  routed        +47.5   0               -           +12.5       -         0        -            r19_run.rst (seed 3)
t43f   b5c05c5, 59,044  routed        -       -               -           -           -         -        -            r19_run.rst (fixed reference)
r19    46e5803, 59,946  routed        +47.3   0               +30.0       +12.3       -         0        11,218       r19_run.rst
r19    sign-off, whole  routed        +63.3   0 ends          +29.4       +12.0       -         0        11,218       r19_run.rst, signoff_excerpt.txt
t44a   c9cef40, 59,946  metal change  +47.3   0               +30.0       +12.3       -         0        11,218       r20_run.rst (plain router)
r20    ac00dcc, 59,946  metal change  +47.3   0               +30.0       +12.3       -         0        11,218       r20_run.rst
r20    sign-off, whole  metal change  +63.3   0 ends          +29.4       +12.0       -         0        11,218       r20_run.rst, signoff_excerpt.txt
t63a   6674473, 59,508  routed        +46.3   0               +19.1       +10.2       0         0        -            r22_run.rst (seed 1)
t63a   sign-off slack   routed        +41.4   0 ends          +19.1       +10.1       -         -        -            r22_run.rst (seed 1)
t63b   6674473, 59,508  routed        +46.4   0               +24.7       +10.2       0         0        -            r22_run.rst (seed 2)
t63b   sign-off slack   routed        +45.8   0 ends          +24.9       +10.0       -         -        -            r22_run.rst (seed 2)
t63c   3ef984d, 59,508  routed        +49.3   0               +26.5       +12.3       0         0        -            r22_run.rst (seed 3)
t63c   sign-off slack   routed        +48.5   0 ends          +26.6       +12.3       -         -        -            r22_run.rst (seed 3)
t63d   6674473, 59,508  routed        +45.3   0               +30.3       +12.0       0         0        -            r22_run.rst (seed 3, no hooks)
t63d   sign-off slack   routed        +44.5   0 ends          +30.0       +12.0       -         -        -            r22_run.rst (seed 3, no hooks)
t64a   aad2d49, 59,508  routed        +46.3   0               +19.1       +10.2       0         0        -            r22_run.rst (seed 1, as t63a)
t64c   aad2d49, 59,508  routed        +49.3   0               +26.5       +12.3       0         0        -            r22_run.rst (seed 3, as t63c)
t64d   aad2d49, 59,508  routed        +56.7   0               +25.6       +11.8       0         0        -            r22_run.rst (seed 2, no hooks)
t64d   sign-off slack   routed        +62.3   0 ends          +25.7       +11.7       -         -        -            r22_run.rst (seed 2, no hooks)
r21    aad2d49, 59,508  routed        +46.4   0               +24.7       +10.2       0         0        11,246       r22_run.rst (own checks failed)
r21    sign-off, whole  routed        +45.8   0 ends          +24.9       +10.0       -         0        11,246       r22_run.rst
r22    c614aee, 59,508  routed        +46.4   0               +24.7       +10.2       0         0        11,246       r22_run.rst
r22    sign-off, whole  routed        +45.8   0 ends          +24.9       +10.0         -         0        11,246       r22_run.rst, signoff_excerpt.txt
b30    6abcfa1, 59,508  routed        +46.4   0               +24.7       +10.2       0         0        11,246       r23_run.rst (3.0 rebuilt; strap-end drop 8.43%)
t70a   3.1 RTL, 64,682  routed        +48.0   0               +30.7       +12.4       0         0        -            r23_run.rst (scan enable check failed, 65.6%)
t70b   3.1 RTL, 64,682  routed        +49.6   0               +29.2       +12.2       0         0        -            r23_run.rst (clock inverters out, 65.4%)
t70b   sign-off slack   routed        +47.7   0 ends          -           +12.2       -         0        12,152       r23_run.rst
t70c   3.1 RTL, 63,516  routed        +49.3   0               +28.4       +12.5       0         0        11,852       r23_run.rst (hold entries, 64.5%)
t70c   sign-off, whole  routed        +46.3   0 ends          -           +12.5       -         0        11,852       r23_run.rst (port target, read-back failed)
t70d   4fa8f49, 64,069  routed        +49.4   0               +30.6       +12.2       0         0        -            r23_run.rst (ready synchronizers)
r23    4fa8f49, 64,069  routed        +49.4   0               +30.6       +12.2       0         0        11,927       r23_run.rst
r23    sign-off, whole  routed        +50.1   0 ends          +30.4       +12.2       -         0        11,927       r23_run.rst, signoff_excerpt.txt
t71a   22babb0, 66,388  routed        +62.2   0               +29.3       +11.9       0         0        -            r25_run.rst (first direct-start mend)
r24    ff81d43, 66,388  routed        +62.2   0               +29.3       +11.9       0         0        12,111       r25_run.rst (utilization 65.2%)
r24    sign-off, whole  routed        +60.4   0 ends          +29.3       +12.0       -         0        12,111       r25_run.rst
t71b   cfa003a, 63,906  routed        +50.1   0               +30.6       +12.3       0         0        11,868       r25_run.rst (every busy slot, 64.5%)
r25    3574260, 63,906  routed        +50.1   0               +30.6       +12.3       0         0        11,868       r25_run.rst
r25    sign-off, whole  routed        +51.0   0 ends          +30.1       +12.1       -         0        11,868       r25_run.rst, signoff_excerpt.txt
t72a   d6c3abf          placement     -10.4   -               -           -           -         -        -            r26_run.rst (69.4% placed)
t72b   -                clock tree    +3.5    -               -           -           -         -        -            r26_run.rst (gate floor 5 ps)
t72c   3e2ecba          routed        +47.0   -               -           -           -         -        -            r26_run.rst (2,308 hold cells, 69.9%)
t72d   92cfa89          routed        +46.5   -               -           -           -         -        -            r26_run.rst (1,725 hold cells, 70.0%)
t72e   ffb049b          routed        +38.2   -               -           -           -         -        -            r26_run.rst (routed gate 40 ps)
t72f   1012fb0          placement     -46.1   -               -           -           -         -        -            r26_run.rst (reverted)
t72g   00b5576          placement     -20.8   -               -           -           -         -        -            r26_run.rst (free to retransmit)
t72h   4a0c0d4          clock tree    +4.3    -               -           -           -         -        -            r26_run.rst (gate floor 5 ps)
t72i   2ad9aa2          routed        +50.1   0               -           +11.8       0         0        -            r26_run.rst (2,626 hold cells, 71.0%)
t72j   00b5576          routed        +47.5   -               -           -           -         -        -            r26_run.rst (floors 0 ps, 2,539 hold)
r26    4225b13, 78,330  routed        +50.1   0               +27.0       +11.8       0         0        14,050       r26_run.rst
r26    sign-off, whole  routed        +44.6   0 ends          +26.4       +11.8       -         0        14,050       r26_run.rst
r27    f816efe, 78,330  routed        +50.1   0               +27.0       +11.8       0         0        14,050       r26_run.rst
r27    sign-off, whole  routed        +44.6   0 ends          +26.4       +11.8       -         0        14,050       r26_run.rst, signoff_excerpt.txt
r28    f2fa607, 83,160  routed        +47.6   -               +25.2       +10.1       -         0        -            r30_run.rst (1,670 hold cells)
r29    8f5743f, 83,160  routed        +47.6   -               +25.2       +10.1       -         0        -            r30_run.rst (r28 DEF, not finished)
e1     8f5743f          routed ECO    +37.9   0               +25.2       +10.1       -         -        -            r30_run.rst (buffer on branches)
e2     8f5743f          routed ECO    +41.5   0               +25.2       +10.1       -         -        -            r30_run.rst (buffer to centre)
e3     8f5743f          routed ECO    +43.8   0               +25.2       +10.1       -         -        -            r30_run.rst (e2, length bound)
e4     8f5743f          routed ECO    +27.9   0               +25.2       +7.5        -         -        -            r30_run.rst (copy of buffer)
t73a   -                routed        +37.8   0               +20.5       +10.0       -         0        -            r30_run.rst (centre, 1,418 hold)
t73b   -                routed        +38.4   0               +20.2       +10.0       -         0        -            r30_run.rst (t73a, setup in shift)
t73c   -                routed        +47.8   0               +25.7       +10.1       -         0        -            r30_run.rst (centre, tree retune)
t73d   736dfe8          routed        +48.7   0               +22.5       +10.1       -         0        -            r30_run.rst (box, 1,579 hold)
t73e   -                routed        +47.1   0               +22.3       +10.1       -         0        -            r30_run.rst (t73d, setup in shift)
r30    c7e2a67, 83,160  routed        +48.7   0               +22.5       +10.1       -         0        14,386       r30_run.rst
r30    sign-off, whole  routed        +43.2   0 ends          +22.2       +9.95       -         0        14,386       r30_run.rst, signoff_excerpt.txt
r31    755d6e2, 76,160  routed        +47.7   0               +26.9       +10.2       -         0        -            r31_run.rst (1,701 hold cells)
r32    a9779f4, 82,590  placement     +7.9    0               +19.7       not timed   -         -        -            r32_run.rst (70.8% placed)
r32    a9779f4, 82,590  routed        +46.5   0               +26.0       +10.3       -         0        -            r32_run.rst (1,172 hold cells)
r32    sign-off, whole  routed        +42.5   0 ends          +25.6       +10.16      -         0        -            r32_run.rst, signoff_excerpt.txt
t74a   -                routed        +47.6   0               +22.1       +10.1       -         0        -            r33_run.rst (BUFx24 trunk, 1,086 hold)
t74a   sign-off slack   routed        +47.3   0 ends          +22.1       +9.95       -         0        -            r33_run.rst (slack, electrical)
t74b   -                routed        +47.6   0               +28.3       +11.0       -         0        -            r33_run.rst (t74a, hold margin 11)
t74b   sign-off slack   routed        +47.3   0 ends          +27.8       +10.97      -         0        -            r33_run.rst (slack, electrical)
r33    15c097d, 82,569  placement     +7.9    0               +19.7       not timed   -         -        -            r33_run.rst (70.8% placed)
r33    15c097d, 82,569  routed        +47.6   0               +28.3       +11.0       -         0        -            r33_run.rst (1,107 hold cells)
r33    sign-off, whole  routed        +47.3   0 ends          +27.8       +10.97      -         0        -            r33_run.rst, signoff_excerpt.txt
t75a   74d6825, 80,663  placement     +6.1    0               +18.1       not timed   -         -        -            r34_run.rst (shared hold)
t75a   74d6825, 80,663  clock tree    +11.6   0               +25.6       +10.0       -         -        -            r34_run.rst (895 hold)
t75a   74d6825, 80,663  global route  -1.1    -2              +25.7       +10.0       0         -        -            r34_run.rst (stopped)
t75b   74d6825, 80,663  global route  -1.1    -2              +25.7       +10.0       0         -        -            r34_run.rst (setup after hold)
t75c   84,952           floorplan     -       -               -           -           -         -        -            r34_run.rst (hits split, 65.5%)
t75d   80,641           placement     -35.1   -1,500          +20.1       not timed   -         -        -            r34_run.rst (hits ahead, stopped)
t75e   84,692           floorplan     -       -               -           -           -         -        -            r34_run.rst (both, 65.5%)
t75f   84,846           floorplan     -       -               -           -           -         -        -            r34_run.rst (both, held, 65.5%)
t75g   74d6825, 80,663  global route  +7.8    0               +26.5       +10.0       0         -        -            r34_run.rst (price of speed)
t75g   74d6825, 80,663  shift hold    -2.1    -2              +26.5       +10.0       -         -        -            r34_run.rst (stopped)
t75h   74d6825, 80,663  shift hold    +7.6    0               +26.5       +10.0       -         -        -            r34_run.rst (setup again)
t75h   74d6825, 80,663  routed        +26.0   0               +27.3       +11.0       -         0        -            r34_run.rst (under 40, stopped)
t75i   80,889           routed        +46.7   0               +24.6       +11.0       -         0        -            r34_run.rst (hits ahead, held)
r34    c5f38ff, 80,641  placement     +12.5   0               +20.1       not timed   -         -        -            r34_run.rst (70.6% placed)
r34    c5f38ff, 80,641  routed        +47.7   0               +23.7       +11.0       0         0        -            r34_run.rst (1,367 hold cells)
r34    sign-off, whole  routed        +39.8   0 ends          +23.8       +8.65       -         0        -            r34_run.rst, signoff_excerpt.txt
=====  ===============  ============  ======  ==============  ==========  ==========  ========  =======  ===========  ==============================

Runs t7 to t10 change only the floorplan of the table macros, on the r5
netlist. Runs t9a and t9b build the clock tree of t9's placement with
useful skew (60 ps under a skew bound of 60 ps, and 80 ps with no bound),
and give the slack after the ECO stage's repair. Runs t11 to t13 synthesize the frozen RTL at a higher effort (t11
with the columns centred, t12 and t13 with them midway and the M7 pairs at
10.8 um); the sign-off row of t13 ran the slack, routing, DRC, LVS and IR
checks only. Run t14 repeats the ECO stage of r9 with a hold margin of
10 ps, and its sign-off row ran the slack, routing, DRC and LVS checks.

The RTL of r1 to r3 is the working tree at the time of each synthesis, with
the walker work in progress, so their cell counts and worst paths differ.

Runs from t15 on compare the pins and the plan's logic regions on the frozen
netlist, at placement and after global route (``regions.rst``). Rows marked
b and c repeat a run at global placement seeds 2 and 3. Runs t23 and t24
take the plan's pins without regions through the whole layout at seeds 1
and 3, and their sign-off rows ran the slack and electrical checks. Run t25 takes the RTL after the crossbar change with the
plan's pins through the whole layout at seed 1. Runs r11 and r12 are whole
runs from an empty build folder at seed 3 with every change of this round;
their layouts are identical (the same DEF). Runs t26 to t26c restart r12's
netlist from global placement with the port buffers and registers by their
pins, then the clock trunks on M5 to M7, then the trunks at double width;
their sign-off rows ran the timing checks, and t26b's sign-off was stopped
once the clock check had failed on its parasitics. Run r13 is the release
run, whose layout is t26c's.

Runs t27 to t29 lead to release 1.1 on the frozen netlist. Rows marked
"OpenROAD RC" time the routed DEF in our own session on OpenROAD's
extraction, as sign-off extracts, which gave r13's sign-off slack to
0.1 ps; they are not sign-off runs. Runs t27 to t27c change only the clock
tree on r13's placement, t28 to t28c add the spread pins and the port
cells by their pins, and t29a to t29c are the layout of release 1.1 at
seeds 1, 2 and 3. Run t29p repeats t29b's routed repair without the layout
tool's hook. Run r14 is the release run of 1.1, whose layout is t29b's with
the scan enable tree freed in the routed repair and the scan outputs
buffered. Runs t30a to t30c lay out the RTL of the peak study (``peak.rst``,
sixth attempt), which is not in the design, with release 1.1's flow.

Runs t31 to t37 lead to release 1.2 at seed 2 unless another is named.
Run t31 lays out release 1.2's first RTL with release 1.1's flow, and its
sign-off row ran the placement, slack and electrical checks. Runs t32 to
t34 change the flow on that netlist: hold repair with the HB delay cells,
the tree without BUFx8, a late clock on the retransmit completion queue,
and the routed repair aiming at 45 ps. Runs t35a to t35d lay out two later
forms of the RTL, and t36 and t37 the completion queue that keeps only
slots, then with the clock gates of gated subtrees sized up. Run r15 is
the release run of 1.2, whose layout is t37's.

Runs t38p to t38pd lay out release 1.2's netlist at seed 2
with every pin at a fixed point that the floorplan computes, none left to
the pin placer (``doc/integration.rst``, section Pins, and
``flow/pin_table.tsv``). Their sign-off rows ran the slack and electrical
checks. Run t38p is release 1.2's flow with these pins: the clock tree
builder took the clock gate of ``retx_desc[13:6]`` to its sinks, 56.7 um
from ``retx_ready``'s pin, over the port check's 40 um. Runs t38pb to
t38pd fix the clock gates of the ports' first registers before the tree:
t38pb every one by its pin (the clock check failed on 61.2 ps of slew at
one gated subtree's root), t38pc every one at the middle of its registers
but within 30 um of its pin (core_clk skew 77.5 ps at SS against 75 ps),
and t38pd only the 8 whose registers lie over 30 um from the pin, 30 um
toward them, which the flow keeps. The check of t38pd's clocks, on its
sign-off parasitics, passed (core_clk at SS: 243.1 to 282.3 ps, skew
68.8 ps, slew 54.6 ps).

Runs t38a to t38d change only the clock tree stage on release 1.2's
netlist, at seed 2 unless another is named, and their sign-off rows ran the
slack and electrical checks; the clock check then ran on those parasitics.
Run t38a sizes the clock gates of gated subtrees before the tree, found by
the clock pin load of their gated net, and t38b leaves the SRAM clock pins
to the layout tool's tree builder as well. Runs t38c and t38d repeat t38b at seeds 1
and 3.

Runs t39a to t39c lay out release 1.2's netlist with both changes, the
pins at fixed points and the clock gates sized before the tree, at seeds
1, 2 and 3; their sign-off rows ran the slack and electrical checks, and
the clock check ran on those parasitics. Seed 3 passes every clock limit
with room (insertion 238.3 to 264.2 ps, skew 54.8 ps, slew 53.4 ps at SS)
and is the flow's seed from release 1.3 on. Seed 2 built a tree 8 to 10
levels deep whose latest sink, a gated subtree of crossbar bank 6, came at
321.7 ps, and seed 1 left 62.7 ps of slew at the input of an upper tree
buffer (``clkbuf_leaf_1__015970_``), so both miss the clock check.

Run r16 is the release run of 1.3, whose layout is t39c's (seed 3, the
pins at fixed points and the clock gates sized before the tree).

Runs eD to eK are states of the functional ECO stage on release 1.3's
routed database with release 1.4's revised patches (``runs/eco_stage.rst``,
runs D to K). Run r17 is the first release run of 1.4, whose layout is
eI's, and run r18 the release run of 1.4, whose layout is eK's. Their cell counts are the ECO's synthesized netlist, and
their area is the base's with the cells that each run added, removed and
swapped. Their sign-off rows ran the slack, electrical and clock checks.

The runs behind the flow's settings, from the macros' pin columns to the
routed repair's margins, are gathered by stage in the run record Reasons
behind the flow's settings.

Runs t40c and t43a to t43f lay out release 2.0's RTL. t40c is the first
routed layout of 2.0 (the flow of b5c05c5 at seed 3, as trial t40c of the
run record "Clock trees"), t43a adds the macros' clock gates, t43b the scan
order by clock leaf and the stage gates (seed 3), and t43c to t43e the
strong clock gate in SLVT at seeds 1, 2 and 3. t43f is sign-off's sdc check
on t40c's layout with a reference register named in the constraints, which
failed (run record "Run r19: release 2.0"). The power of t40c and t43a is in
the run record "Workload power by group". Run r19 is the release run of
2.0, whose layout is trial t42d's.

Runs t44a and r20 are release 2.1's metal-only change on release 2.0's
routed database, rebuilt from 46e5803 (r19's layout, 59,946 synthesized
cells). t44a routes the change with the plain router (``LAYOUT_HOOKS=none``),
which passes the stage gate but puts wire on M4 to M7, and r20 is the
release run, with the layout tool's routing hook (run record "Run r20:
release 2.1").

Runs t63a to t64d, r21 and r22 lay out release 3.0's RTL (59,508
synthesized cells) at seeds 1 to 3 and without the layout tool's hooks. r21
is the first release run of 3.0 (aad2d49), whose own checks failed on the
view read-back, and r22 the release run (c614aee), both at seed 2 with
t63b's layout byte for byte (run record "Run r22: release 3.0").

Run b30 rebuilds release 3.0 from 6abcfa1 to measure its drop at the strap
ends and its shift-mode hold between the clocks. Trials t70a to t70d lay out
release 3.1's RTL on the way to the release commit, and r23 is its release
run at 4fa8f49, with t70d's layout (run record "Run r23: release 3.1").

Trials t71a and t71b lay out release 3.2's RTL. r24 is the first release
run of 3.2 (ff81d43), with t71a's layout, whose own checks failed on the
utilization, and r25 the release run (3574260), with t71b's layout byte for
byte (run record "Run r25: release 3.2").

Trials t72a to t72j lay out release 3.3's RTL on the way to the release
commit; their builds did not survive, so only the figures noted from each
stand here. r26 is the first release run of 3.3 (4225b13) and r27 the
release run (f816efe), both with the same layout byte for byte (run record
"Runs r26 and r27: release 3.3").

Run r28 lays out release 3.4's RTL (f2fa607) and r29 signs off its release
commit 8f5743f with the same layout; r29 did not finish. Runs e1 to e4 are
ECOs on that routed database and trials t73a to t73e new layouts from the
clock tree stage, on the way to moving core_clk's level-1 buffer; r30 is
release 3.5's release run at c7e2a67, with t73d's layout byte for byte
(run record "Run r30: release 3.5").

Run r31 lays out release 3.6's RTL (755d6e2) with release 3.5's flow; no
sign-off run was made on it (run record "Run r31: layout of release
3.6's RTL"). Run r32 is release 3.7's release run at a9779f4, with the RTL
of release 3.6 and the mends of H58 and H63 (run record "Run r32: release
3.7"). Trials t74a and t74b lay out release 3.7's RTL again with
core_clk's level-1 tree buffer sized to a ``BUFx24``, t74b with the routed
repair's hold margin at 11 ps; their sign-off rows ran the slack and
electrical checks. r33 is release 3.8's release run at 15c097d, with
t74b's layout byte for byte (run record "Run r33: release 3.8").

Trials t75a to t75i lay out release 3.9's RTL on the way to its layout:
t75a and t75b stopped at the global route on a pick path into the table's
slot hits, t75c, t75e and t75f at the floorplan on the netlist's size, t75d
at placement, and t75g and t75h at the shift hold and the routed repair
(run record "Run r34: layout of release 3.9"). r34 is the layout of
c5f38ff and its sign-off run, made on the layout's own build folder.
