Runs
====

Each row is one run of the flow or of a synthesis trial. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, ideal clocks before the tree. The
commit is the one whose sources the run used; a run made from a working tree names the commit
that first holds the same sources and says so in its record.

================================ ============ ============ ========== ============ ========== ========= ======= ================
Run                              Commit       Stage        WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC     Area (um2)
================================ ============ ============ ========== ============ ========== ========= ======= ================
tile-place-1 (stock adder map)   see record   placement    -200.8     -57,902      -11.3      not run   -       5,412 (synth)
tile-place-2                     see record   placement    +83.3      0            -11.4      not run   -       6,104
top-place-1 (partial packs)      see record   placement    -1,957     -5.41e6      +41.6      not run   -       6,958 (own)
tile-place-3                     see record   placement    +90.0      0            -29.1      not run   -       6,106
tile-grt-1                       see record   global route +5.0       0            +2.2       0         -       6,499
tile-cts-1 (chains by position)  see record   clock tree   +18.2      0            +7.6       -         -       6,909
tile-cts-2                       see record   clock tree   +15.2      0            +3.5       -         -       6,498
tile-final-1                     ``312452b``  final        -0.9       -0.9         +3.5       0         0       6,499
tile-final-2 (Vt repair)         ``312452b``  final        +14.5      0            +3.5       0         0       6,499
top-synth-2                      ``3e45584``  synthesis    -          -            -          -         -       5,072 (own)
top-place-2                      ``83c424f``  placement    +3.0       0            +37.8      trial     -       6,482 (own)
top-place-7                      see record   placement    +2.2       0            +23.7      -         -       6,514 (own)
top-cts-6                        see record   clock tree   -103.1     -            -5.9       -         -       7,541 (own)
top-grt-2 (stopped)              see record   global route -          -            -          463,350   -       7,541 (own)
tile-final-3                     ``133290f``  final        +17.6      0            -0.6       0         0       6,469
tile-final-3, sign-off           ``133290f``  sign-off     +17.6      0            -5.1       -         0       6,469
top-place-8                      ``5410214``  placement    -101.5     -            +27.9      -         -       7,264 (own)
top-cts-7                        ``5410214``  clock tree   -154.8     -            -14.5      -         -       8,466 (own)
top-grt-3 (trials, stopped)      see record   global route -          -            -          396,806   -       8,466 (own)
top-cts-8                        ``24a3e29``  clock tree   -146.9     -            -0.4       -         -       8,285 (own)
top-grt-4 (trials)               see record   global route -          -            -          13,700    -       8,285 (own)
top-place-10                     ``00dd0ef``  placement    -10.4      -15.5        +27.9      -         -       6,842 (own)
top-cts-9                        ``00dd0ef``  clock tree   -105.2     -            +2.4       -         -       8,066 (own)
top-grt-5 (stopped)              ``d16baf9``  global route -          -            -          34        -       8,066 (own)
top-place-11                     see record   placement    -19.6      -            +27.9      -         -       6,848 (own)
top-cts-10                       see record   clock tree   -13.3      -            +2.7       -         -       8,414 (own)
top-grt-6                        see record   global route -236.8     -            -92.7      68        -       8,414 (own)
tile-final-4 (stopped)           see record   global route +3.5       0            -2.7       0         -       -
tile-final-5                     ``d646318``  final        +18.0      0            +1.3       0         0       6,482
tile-final-5, sign-off           ``5649271``  sign-off     +18.0      0            +1.3       -         0       6,482
top-grt-7 (stopped)              see record   global route -116.6     -            -92.7      68        -       8,414 (own)
top-grt-8 (trial)                see record   global route -          -            -          107       -       8,414 (own)
top-grt-9                        see record   global route -241.0     -3,649.6     -57.8      7         -       9,709 (own)
top-route-3 (two rounds), final  see record   final        -334.0     -19,980.1    -60.1      -         67,058  9,709 (own)
top-place-12                     see record   placement    -27.8      -80.8        +27.9      -         -       6,877 (own)
top-cts-11                       see record   clock tree   -27.0      -352.9       +2.9       -         -       8,067 (own)
top-grt-10                       see record   global route -208.0     -2,712.1     -34.4      60        -       9,277 (own)
top-cts-12                       see record   clock tree   -103.9     -855.4       +0.9       -         -       7,729 (own)
top-grt-11 (stopped)             see record   global route -          -            -          74        -       7,729 (own)
top-cts-13                       see record   clock tree   -33.5      -690.5       +0.9       -         -       7,911 (own)
top-grt-12                       see record   global route -117.8     -1,471.5     -39.0      74        -       8,929 (own)
top-cts-14 (trial)               see record   clock tree   -54.2      -708.8       +3.0       -         -       7,854 (own)
top-grt-13 (trial, stopped)      see record   global route -          -            -          64        -       7,854 (own)
top-route-4 (two rounds), final  see record   final        -149.4     -4,681.0     -59.4      -         20,653  8,929 (own)
top-route-4, sign-off parts      see record   sign-off     -122.2     -            -37.4      -         -       8,929 (own)
top-synth-3                      ``92b114e``  synthesis    -          -            -          -         -       5,549 (own)
top-place-13                     see record   placement    +2.7       0            +8.7       -         -       8,605 (own)
top-place-14                     see record   placement    -0.5       -0.5         +20.2      -         -       8,624 (own)
top-cts-15 (stopped)             see record   clock tree   -          -            -          -         -       -
top-cts-16                       ``4c1d10f``  clock tree   -54.4      -388.6       +3.4       -         -       9,808 (own)
top-cts-17 (trial)               see record   clock tree   -68.9      -            +3.4       -         -       9,772 (own)
top-cts-18 (trial)               see record   clock tree   -69.4      -            +3.4       -         -       9,802 (own)
top-cts-19 (trial, stopped)      see record   clock tree   -          -            -          -         -       -
top-cts-20 (trial)               see record   clock tree   -96.8      -708.4       +3.4       -         -       9,579 (own)
top-cts-21 (trial)               see record   clock tree   -65.6      -            +3.4       -         -       9,598 (own)
top-grt-14 (stopped)             ``4c1d10f``  global route -          -            -          no conv.  -       9,808 (own)
top-place-15                     ``eaf19d5``  placement    +9.6       0            +12.7      -         -       8,670 (own)
top-cts-22                       ``eaf19d5``  clock tree   -83.2      -576.2       +3.7       -         -       9,698 (own)
top-grt-15 (stopped)             ``eaf19d5``  global route -          -            -          no conv.  -       9,698 (own)
top-place-16                     ``b4b68ab``  placement    +5.7       0            +12.7      -         -       8,525 (own)
top-cts-23                       ``b4b68ab``  clock tree   -83.5      -591.0       +3.3       -         -       9,585 (own)
top-place-17                     ``58441cc``  placement    -184.6     -17,697      +18.2      -         -       8,389 (own)
top-cts-24                       ``58441cc``  clock tree   -183.8     -35,211      -11.6      -         -       9,581 (own)
top-place-18 (trial)             see record   placement    -280.1     -22,632      +25.9      -         -       8,330 (own)
top-cts-25 (trial)               see record   clock tree   -302.0     -41,279      -4.1       -         -       9,506 (own)
top-place-19 (trial)             see record   placement    -280.1     -22,607      +25.9      -         -       8,330 (own)
top-cts-26 (trial)               see record   clock tree   -301.8     -36,953      -4.3       -         -       9,476 (own)
top-grt-16 (trial, stopped)      see record   global route -          -            -          -         -       9,476 (own)
top-place-20                     ``e08df28``  placement    -0.9       -1.9         +25.9      -         -       8,304 (own)
top-cts-27                       ``e08df28``  clock tree   +6.4       0            -2.6       -         -       9,452 (own)
top-grt-17                       see record   global route -36.6      -            -19.0      0         -       10,179 (own)
top-place-21                     ``13d1276``  placement    -0.7       -1.4         +17.7      -         -       8,299 (own)
top-cts-28                       ``13d1276``  clock tree   -37.7      -195.1       -1.5       -         -       9,522 (own)
top-grt-18                       see record   global route -19.6      -            -0.7       0         -       10,060 (own)
top-route-5 (stopped)            see record   detail route -          -            -          -         24,038  10,060 (own)
top-cts-29 (trial)               see record   clock tree   -9.0       -63.0        -8.8       -         -       see record
top-grt-19 (trial)               see record   global route -115.7     -            -13.3      0         -       10,545 (own)
top-route-6 (two rounds)         see record   detail route -          -            -          -         26,529  10,060 (own)
top-place-22 (trial)             see record   placement    -4.2       -81.5        +21.8      -         -       8,280 (own)
top-cts-30 (trial)               see record   clock tree   -38.6      -347.5       +1.1       -         -       9,513 (own)
top-grt-20 (GRT-0229)            see record   global route -          -            -          0         -       see record
top-grt-21 (trial, stopped)      see record   global route -456.1     -            -62.3      1,448     -       see record
top-grt-22 (trial)               see record   global route -33.4      -2,700.0     -9.2       4         -       9,986 (own)
top-route-7 (stopped)            see record   detail route -          -            -          -         8,530   10,060 (own)
top-place-23 (routing band)      see record   placement    -2.4       -16.9        +13.0      -         -       8,325 (own)
top-cts-31 (routing band)        see record   clock tree   -18.2      -144.0       +0.7       -         -       9,557 (own)
top-grt-23 (routing band)        see record   global route -72.2      -            +0.9       0         -       10,191 (own)
top-route-8 (two rounds)         see record   detail route -          -            -          -         8,313   10,191 (own)
top-place-24 (trial)             see record   placement    -3.2       -42.2        +14.2      -         -       8,333 (own)
top-cts-32 (trial)               see record   clock tree   -34.4      -347.4       -2.4       -         -       9,589 (own)
top-grt-24 (GRT-0229)            see record   global route -          -            -          0         -       see record
top-grt-25 (trial)               see record   global route -30.9      -1,367.2     -17.8      0         -       10,044 (own)
top-place-25 (trial, padding)    see record   placement    -3.4       -68.0        +17.2      -         -       8,354 (own)
top-cts-33 (trial, padding)      see record   clock tree   -13.3      -218.3       -0.6       -         -       9,673 (own)
top-grt-26 (trial, padding)      see record   global route -31.1      -2,738.7     -5.2       0         -       10,032 (own)
top-route-9 (killed)             see record   detail route -          -            -          -         68      10,191 (own)
top-route-10                     ``992d69f``  detail route -          -            -          -         14      10,191 (own)
top-eco-1 (stopped)              see record   ECO          -          -            -          -         -       see record
top-route-10, final              see record   final        -85.8      -2,074.0     -72.2      -         14      10,191 (own)
top-route-10, sign-off           ``992d69f``  sign-off     -85.8      -2,075       -72.2      -         14      10,191 (own)
top-place-26 (two rows out)      see record   placement    -0.5       -0.5         +19.0      -         -       8,335 (own)
top-eco-3 (trial, stopped)       see record   ECO          -          -            -          -         -       see record
top-eco-4 (trial, stopped)       see record   ECO          -          -            -          -         -       see record
top-eco-5 (trial, stopped)       see record   ECO          -          -            -          -         -       see record
top-place-27                     ``e390871``  placement    -4.1       -64.8        +13.5      -         -       8,323 (own)
top-cts-34                       ``e390871``  clock tree   -6.0       -22.8        +4.0       -         -       9,577 (own)
top-grt-27                       ``e390871``  global route -28.2      -1,747.1     +3.8       7         -       9,864 (own)
top-route-11                     ``e390871``  detail route -          -            -          -         340     9,864 (own)
top-route-11, final              see record   final        -22.5      -95.0        -35.8      -         340     9,864 (own)
top-route-11, sign-off           ``e390871``  sign-off     -22.5      -95.0        -33.3      -         340     9,864 (own)
top-eco-6 (stopped)              ``3680330``  ECO          +5.0       0            -3.6       -         -       see record
top-place-28 (stopped)           see record   placement    -224.6     -4,262.2     +13.5      -         -       8,426 (own)
top-place-29                     see record   placement    -5.1       -67.9        +13.5      -         -       8,642 (own)
top-eco-7 (trial, crashed)       see record   ECO          -          -            -          -         -       see record
top-eco-8 (trial, 59 opens)      see record   ECO          +5.2       0            -21.9      -         -       see record
top-eco-9 (trial)                ``3e9ebcf``  ECO          +0.3       0            -21.9      -         -       9,864 (own)
top-place-30                     ``efedede``  placement    -5.1       -67.9        +13.5      -         -       8,658 (own)
top-cts-35                       ``efedede``  clock tree   -5.9       -20.9        +2.3       -         -       9,940 (own)
top-grt-28 (GRT-0232, resumed)   ``efedede``  global route -12.1      -107.0       -21.6      0         -       10,128 (own)
top-route-12 (9 rounds, killed)  ``efedede``  detail route -          -            -          -         56      10,128 (own)
top-route-12                     ``3263780``  detail route -          -            -          -         56      10,128 (own)
top-route-12, ECO and final      ``4c0955c``  final        -6.0       -6.0         -23.8      -         56      10,128 (own)
top-route-12, sign-off           ``4c0955c``  sign-off     -10.6      -107.5       -20.0      -         56      10,128 (own)
top-eco-10 (stopped)             see record   ECO          -          -            -          -         -       see record
top-eco-11 (stopped)             see record   ECO          -          -            -          -         -       see record
top-eco-12 (trial)               see record   ECO          -68.6      -217.0       -0.8       -         52      see record
top-eco-13, final                ``d9e1ac3``  final        -0.9       -1.2         -2.6       -         27      10,466 (own)
top-eco-13, sign-off             ``d9e1ac3``  sign-off     -1.0       -1.3         -2.6       -         27      10,466 (own)
top-eco-14 (sign-off stopped)    ``3a4e3fb``  final        -3.7       -3.7         -14.4      -         68      10,622 (own)
top-eco-15, final                ``5407385``  final        -3.0       -12.4        -5.4       -         17      10,623 (own)
top-eco-15, sign-off             ``5407385``  sign-off     -4.6       -28.7        -5.4       -         17      10,623 (own)
top-place-31                     ``fcde206``  placement    -12.7      -397.9       +23.8      -         -       8,687 (own)
top-cts-36                       ``fcde206``  clock tree   -14.4      -127.5       -4.6       -         -       9,924 (own)
top-grt-29 (stopped)             ``fcde206``  global route -          -            -          5         -       9,924 (own)
top-grt-30 (global route only)   ``5c4e5ae``  global route -          -            -          7         -       9,924 (own)
top-eco-16, final                ``e7ad9fd``  final        +5.8       0            +1.5       -         17      10,623 (own)
top-eco-16, sign-off             ``e7ad9fd``  sign-off     +1.6       0            +1.5       -         17      10,623 (own)
top-trim-2 (trial)               see record   final        +5.8       0            +1.5       -         17      10,623 (own)
top-grt-31                       ``a592b17``  global route -25.4      -990.6       +2.5       0         -       10,225 (own)
top-grt-32 (trial)               see record   global route -3.4       -            -36.6      0         -       -
top-grt-33 (trial)               see record   global route -13.1      -32.0        -36.6      0         -       10,197 (own)
top-route-13                     ``a592b17``  detail route -          -            -          -         2       10,225 (own)
top-eco-17, final                ``a592b17``  final        +5.6       0            -8.3       -         1       10,518 (own)
top-eco-17, sign-off             ``a592b17``  sign-off     +5.6       0            -16.8      -         0       10,518 (own)
top-patch-1 (trial)              see record   patch        +5.6       0            +2.0       -         0       10,518 (own)
top-patch-2 (stopped)            ``c8e9f9d``  patch        -          -            -          -         -       -
tile-final-6                     ``a293e0f``  final        +18.0      0            +1.3       0         0       6,482
tile-final-6, sign-off           ``a293e0f``  sign-off     +18.0      0            +1.3       -         0       6,482
top-place-32                     ``a293e0f``  placement    -12.7      -397.9       +23.8      -         -       8,687 (own)
top-cts-37                       ``a293e0f``  clock tree   -14.4      -127.5       -4.6       -         -       9,924 (own)
top-grt-34                       ``a293e0f``  global route -13.9      -200.1       -3.5       0         -       10,183 (own)
top-route-14                     ``a293e0f``  detail route -          -            -          -         17      10,183 (own)
top-eco-18                       ``a293e0f``  ECO          -7.6       -25.6        -7.5       -         2       -
top-eco-18, trim                 ``a293e0f``  trim         +9.9       0            -5.7       -         2       -
top-patch-3 (stopped)            ``67636c8``  patch        -          -            -          -         -       -
top-patch-4                      ``2f94e08``  patch        +10.6      0            -3.5       -         106     -
top-patch-5                      ``12cbc50``  patch        +9.4       0            -1.2       -         2       -
top-patch-5, sign-off            ``12cbc50``  sign-off     +26.9      0            -1.2       -         2       10,579 (own)
top-patch-6 (stopped, DRT-0509)  ``f34a667``  patch        -          -            -          -         -       -
top-patch-6                      ``de4d3df``  patch        +9.4       0            -0.6       -         2       -
top-patch-6, sign-off            ``de4d3df``  sign-off     +24.6      0            -0.6       -         2       10,579 (own)
================================ ============ ============ ========== ============ ========== ========= ======= ================

Hold buffers of the top's runs since the clock branches, with the path classes that need them
(records ``top-clock-branches.rst`` and ``top-port-row.rst``). The target is fewer than 4,000.

=================== ============ ================ ====================================================
Run                 Tree stage   Global route     Classes that need them
=================== ============ ================ ====================================================
top-grt-12          7,590        11,439           ingress into the spine's retime A, tile skids
top-cts-16          6,100        -                ingress into retime A, tile egress into the skids
top-cts-20 (trial)  4,048        -                as above
top-cts-21 (trial)  4,200        -                as above
top-cts-22          4,820        not reached      ingress into retime A (1,727), tile egress (1,717)
top-cts-23          4,799        -                as top-cts-22
top-cts-24          5,723        -                ingress into retime A (2,048, -44.1), tile egress (2,260)
top-cts-27          5,292        -                ingress into retime A (2,048, -41.9), tile egress (1,870)
top-grt-17          5,292        1,815            as top-cts-27
top-grt-18          5,949        686              classes not read
top-grt-19 (trial)  6,855        2,910            classes not read
top-grt-22 (trial)  6,148        576              classes not read
top-grt-23          6,084        1,538            classes not read
top-grt-25 (trial)  6,312        942              classes not read
top-grt-26 (trial)  6,515        557              classes not read
top-route-10        6,084        1,538            misses on extracted wires in record ``top-route-10.rst``
top-grt-27          5,600        589              classes not read
top-grt-28          5,647        732              ingress into retime A and tile egress at the tree stage (not counted by
                                                  class); 26 endpoints of retime A into retime B cut short by setup
top-eco-13          5,647        732              as top-grt-28, and 3,121 more in the ECO at 3,081 endpoints, most of them
                                                  the tile egress into the skids, repaired to 15 ps for flat timing
top-eco-14          5,647        732              as top-eco-13, and 4,549 in the ECO, the skids' heads now to 15 ps too
top-eco-15          5,647        732              4,559 in the ECO at 4,545 endpoints: skids' heads and tails to 15 ps,
                                                  output register heads to 12 ps, spare entry to 6 ps (10,938 in all)
top-cts-36          5,789        not reached      5,035 endpoints at the tree stage, classes not read
top-eco-16          5,647        732              as top-eco-15 (the trim adds none)
top-grt-31          5,789        1,662            1,639 endpoints at global route, classes not read
top-eco-17          5,789        1,662            2,715 in the ECO at 2,762 endpoints (10,166 in all); top-patch-1 adds 65
top-grt-34          5,789        1,374            1,356 endpoints at global route (top-cts-37 as top-cts-36), classes not read
top-eco-18          5,789        1,374            2,658 in the ECO at 2,717 endpoints; top-patch-3, -5 and -6 add 1,061
=================== ============ ================ ====================================================

Records
-------

=================================== ==========================================================
Record                              What it decided
=================================== ==========================================================
``tile-adder-map.rst``              synthesis without the platform's adder map and ABC pass
``top-pack-rework.rst``             whole-beat packing in the top's egress merge
``open-groups-sizing.rst``          ``OPEN_GROUPS`` kept at 2
``tile-bench-burst.rst``            the hold rule as the specification now states it
``top-place-2.rst``                 tile views without the unbuffered clock path; pin nets on M7
``tile-route-1.rst``                the tile through routing (figures of tile-place-3 and tile-grt-1)
``top-cts-1.rst``                   gate copies and balance buffers in the top's tree; pin nets on M7
``tile-final-3.rst``                the tile at 52% and its hold ECO
``top-route-2.rst``                 the output buffer, M7 over the tiles, the spine and the grid halo
``tile-final-5.rst``                port path hold buffers at global route; the tile signed off
``top-first-pass.rst``              the top's clock spread on global-route wires; hold in bulk
``top-clock-branches.rst``          separate clock branches, a common delay line, ICGx3 gates
``top-port-row.rst``                the port row, the output register, the port row's trunk, hold classes
``top-global-route.rst``            the port row top's global route to no overflow; the heads' select; hold
``top-detailed-route.rst``          where the top's detailed route stalls; GRT-0229 in the repairs
``top-route-10.rst``                the first routed port row top, its final stage and sign-off
``top-route-11.rst``                the port row's trunk, the row's crossings off M3, the ECO's route
``top-route-12.rst``                drivers of the row's crossings, plain clock nets, the ECO's swaps
``top-eco-13.rst``                  the ECO's lost patches; repairs with new cells and a full route
``top-eco-15.rst``                  the ECO's crossing nets and hold margins; the south-edge pins' clearance
``top-eco-16.rst``                  the trim of flavours on the ECO's wires; the reroute not kept; M6 over the tiles
``top-eco-17.rst``                  M7 capacity at global route; the new placement routed, its ECO and sign-off; the patch stage
``assertion-control.rst``           the design's assertions held off from a shift to the next reset, in the benches
``top-rate-1.rst``                  the top's rate at one group a block, listed as a miss
``tile-final-6.rst``                the tile rebuilt from its sources, signed off again
``top-eco-18.rst``                  the top rebuilt from its sources; the port row late on extracted wires; the patch's full route
``assertion-mend.rst``              the assertions' scan condition moved into the RTL; the netlists unchanged
=================================== ==========================================================

The sign-off run of tile-final-5 gives ``SIGNOFF PASS agg_tile`` (record ``tile-final-5.rst``);
its summary lines are in ``agg_tile-final-5-signoff.txt`` and its figures in ``signoff.csv``,
written by that run with ``--record``. Its rebuild tile-final-6 gives the same verdict and figures, with
the bench's scan run (``agg_tile-final-6-signoff.txt``, record ``tile-final-6.rst``), and again with
the RTL of ``1c3182b`` (``agg_tile-final-6-1c3182b-signoff.txt``, record ``assertion-mend.rst``). Earlier runs: tile-final-2 passed (``agg_tile-signoff.txt``)
at 55.3% utilization, and tile-final-3 missed one hold path (``agg_tile-final-3-signoff.txt``).
Pictures: ``agg_tile-final.png`` (routed tile of tile-final-5, one colour per unit),
``agg_top-cts.png`` (the top after its clock tree, run top-cts-10), ``agg_top-final.png`` (the
top of top-eco-16 after its final stage, the layout of top-eco-15), ``agg_top-eco-17-final.png`` (the
top of top-eco-17 after its final stage), ``agg_top-eco-18-final.png`` (the top of top-patch-5 after its
final stage, and of top-patch-6, whose final stage wrote the same file), ``agg_top-place.png`` (the placed top with its 48-row port row along the
south edge, run top-place-16) and ``agg_top-grt.png`` (the top of top-grt-18 after its global
route and repairs, cells only), each written by ``scripts/top_picture.tcl``. The top's sign-off figures are in records ``top-first-pass.rst``,
``top-clock-branches.rst``, ``top-route-10.rst``, ``top-route-11.rst``, ``top-route-12.rst``,
``top-eco-13.rst``, ``top-eco-15.rst``, ``top-eco-16.rst``, ``top-eco-17.rst`` and ``top-eco-18.rst``;
the runs of top-route-10 to top-route-12, top-eco-13 and top-eco-15 to top-eco-17 each give ``SIGNOFF FAIL agg_top``,
their summary lines are in ``agg_top-route-10-signoff.txt`` to ``agg_top-route-12-signoff.txt``,
``agg_top-eco-13-signoff.txt``, ``agg_top-eco-15-signoff.txt``, ``agg_top-eco-16-signoff.txt``, ``agg_top-eco-17-signoff.txt``, ``agg_top-eco-18-signoff.txt`` (top-patch-5) and ``agg_top-patch-6-signoff.txt``, and the figures of the latest,
written with ``--record``, in ``signoff.csv``. ``agg_top-route-11-ir.txt``, ``agg_top-route-12-ir.txt``,
``agg_top-eco-15-ir.txt``, ``agg_top-eco-16-ir.txt``, ``agg_top-eco-17-ir.txt`` and ``agg_top-patch-6-ir.txt`` hold the lines of ``make ir-instances`` on those runs. The tile's run with
``--release`` on tile-final-5 gives ``SIGNOFF PASS agg_tile`` (``agg_tile-release-signoff.txt``). Hold figures of sign-off rows
are at FF, where the worst hold lies, and those of the top's global-route rows are the worse of
SS and FF.
