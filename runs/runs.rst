Runs
====

Every flow run of this phase, newest last. Timing is at SS with 5% derates and 35 ps uncertainty, with ideal clocks
before the tree. Hold is at FF. Overflow is the global router's, where it was run. Area is the standard-cell area at
the stage reached. The commit column names the RTL; the flow scripts of the placement runs are those first
committed in e79bc2e, which the runs used from the working tree. A commit with a plus sign names the last commit
before the working tree that the run used.

===========================  =========  ===========  ===================  ========  =========  ==============  ===========  =====  ==========
Run                          Commit     Level        Stage reached        WNS (ps)  TNS (ps)   Hold WNS (ps)   Overflow     DRC    Area (um2)
===========================  =========  ===========  ===================  ========  =========  ==============  ===========  =====  ==========
slots trial, SLOTS 64        0bdde38    partition    synthesis            --        --         --              --           --     3,097
slots trial, SLOTS 96        0bdde38    partition    synthesis            --        --         --              --           --     3,364
slots trial, SLOTS 128       0bdde38    partition    synthesis            --        --         --              --           --     3,600
first placement, 64 slots    63ab1c3    partition    detailed placement   +49.1     0          -14.9           --           --     3,804
placement, 96 slots          bba03fb    partition    detailed placement   +68.6     0          -15.2           --           --     4,184
top, attempt 1               0bdde38    top          global placement     --        --         --              --           --     --
top, attempt 2               0bdde38    top          placement repair     -264      --         --              --           --     --
top, attempt 3               0bdde38    top          global placement     --        --         --              diverged     --     --
first placement              0bdde38    top          detailed placement   about     --         --              35-44% of    --     --
                                                                          -300                                  tiles (GP)
placement, merge chains      e79bc2e    top          global route         +70.9     0          -2.3            0            --     6,477
placement, pre-tree views    727243a    top          global route         +31.7     0          -2.8            0            --     6,476
partition, first tree        935ce4d    partition    clock tree           +13.3     0          +6.0            --           --     --
partition, 120 x 100         935ce4d    partition    global route         --        --         --              237, not     --     --
                                                                                                               converging
partition, 120 x 106.48      935ce4d    partition    global route         +11.0     0          no misses       0            --     --
partition, 120 x 106.48      ef8547d    partition    GDS, sign-off        +2.0      0          +4.6 (func)     0            20     4,741
top, first tree              935ce4d    top          clock tree           -58.8     --         -3.2            --           --     --
top, tree fixes              c9087dd    top          clock tree           -0.9      --         -4.0            --           --     --
top, tree fixes              c9087dd    top          global route         -145.7    -5,892     -147 before     0            --     7,591
                                                                                               repair
partition, 121.5 um          21e9ddd    partition    GDS, sign-off        +17.1     0          -1.3            0            0      4,724
partition, hold 13 ps        a5a39f0    partition    GDS, sign-off        +37.3     0          +8.9            0            0      4,833
partition, slew 280 ps       c6d8d96    partition    GDS, sign-off        +33.7     0          +10.4           0            0      4,844
top, 605 um, first tree      21e9ddd    top          clock tree           +1.8      --         +3.0            --           --     --
top, routed views, latest    b18b557    top          clock tree           +3.1      --         -66.6           --           --     --
top, final placement         a5a39f0    top          clock tree           +3.0      --         +4.8            --           --     --
top, tree, mixed clocks      21e9ddd    top          clock tree           +0.9      --         -283.1          --           --     --
partition, hold 20 ps        4fe4e09    partition    clock tree, failed   -15.6     --         -47.4 (RSZ-     --           --     --
                                                                                               0060)
top, latest, final place     4fe4e09    top          clock tree, stopped  -96.0     --         -194.6 before   --           --     --
                                                                                               repair
top, global route 1          a5a39f0    top          global route,        --        --         --              overflow     --     --
                                                     failed GRT-0116                                           after 30
top, global route 2          a5a39f0    top          global route,        --        --         --              as above     --     --
                                                     failed GRT-0116
top, global route 3          98c7fb7    top          global route,        --        --         --              37 allowed   --     --
                                                     stopped in repair
top, global route 4          c6d8d96    top          global route,        --        --         --              37 allowed   --     --
                                                     failed GRT-0116
top, global route 5          c01dee2    top          global route,        --        --         --              37 allowed   --     --
                                                     failed EST-0005
top, global route 6          4563b62    top          global route,        --        --         --              37 allowed   --     --
                                                     failed EST-0005
top, final placement         8599dfe    top          global route         -434.5    --         -155.7, no      37 allowed   --     7,653
                                                                                               repair
top, final placement         8599dfe    top          detailed route       --        --         --              --           0      --
partition, ECO, first try    36cb06e    partition    ECO, failed          --        --         --              --           --     --
                                                     DRT-1231
partition, ECO               36cb06e    partition    ECO, GDS, sign-off   +36.6     0          +10.3           0            0      4,844
top, second pass, sign-off   356d6d9    top          GDS, sign-off        -415.8    -70,690    -143.3          37 allowed   0      7,653
top, scaled estimates        29bdc3b    top          clock tree, stopped  --        --         --              --           --     --
                                                     for the grid fix
top, scaled estimates        bfb6311    top          detailed placement   +5.2      0          --              --           --     --
top, scaled estimates        bfb6311    top          clock tree, stopped  -138      --         --              --           --     --
                                                     in setup repair
top, scaled estimates        8568d9c    top          clock tree           -97.8     -2,776     -1.6            --           --     --
top, scaled estimates        8568d9c    top          global route         -525.2    -17,766    -67.8, no       337 allowed  --     --
                                                                                               repair
top, scaled estimates        8568d9c    top          detailed route       -346.7    -18,992    --              --           0      --
partition, rebuilt by        9acad77    partition    global route,        --        --         --              --           --     --
make check-ir                                        stopped
top, scaled estimates        9acad77    top          GDS, sign-off        -345.9    -18,990    -82.7           337 allowed  0      8,162
top, ECO in one step 1       36788fc+   top          ECO, failed (a       --        --         --              --           --     --
                                                     one-load clock net)
top, ECO in one step 2       36788fc+   top          ECO, stopped         --        --         --              --           --     --
                                                     (orphaned delay
                                                     cells)
top, ECO in one step 3       60901b3    top          ECO, failed (script  --        --         -131 before     --           --     8,536
                                                     edited while run)                         repair
top, ECO clock alone         60901b3+   top          ECO, failed          --        --         --              --           351    --
                                                     DRT-1231 in round
                                                     3 (DRC: round 2)
top, ECO in one step 4       60901b3+   top          ECO, failed (script  --        --         --              --           --     --
                                                     error)
top, ECO in one step 5       5557aab    top          ECO, DRT-1231 in     -293.9    --         +5.0 after      --           1,703  8,536
                                                     round 3, retried;                         repair
                                                     failed with the
                                                     violations left
top, ECO 5, sign-off         9085da2    top          timing checks        -216.3    -5,038     -46.3           --           --     --
timing checks alone                                  alone, violations
                                                     in place
top, ECO 6, two starts       aa954f7,   top          ECO, failed          -100.0    --         --              --           --     --
                             c847873                 (GRT-0703 in
                                                     setup repair)
top, ECO 6 (leaf moves),     30a74bc    top          ECO, GDS, sign-off   -231.9    -19,360    -110.5          355 allowed  0      8,406
every net rerouted
top, ECO without leaf        30a74bc+   top          ECO, GDS, sign-off   -210.3    -10,370    -77.6           347 allowed  0      8,451
moves (eco2)                                         (full run at
                                                     d2ad2ec)
top, settling pass (eco3),   30a74bc+   top          ECO, failed (spare   --        --         --              --           --     --
first start                                          name taken)
top, settling pass (eco3)    30a74bc+   top          ECO, stopped         --        --         --              --           --     --
                                                     (DRT-1231, then
                                                     for time)
top, RTL-side sign-off       bcec5fc    top          sign-off, lock,      --        --         --              --           --     --
checks on the ECO's layout                           design, bench,
                                                     equiv, rtl,
                                                     gatesim, structure
                                                     (all pass)
partition, frozen outline    cd6f614    partition    ECO, GDS, sign-off   +24.5     0          -0.3            0            0      4,820
partition, ECO with hold     cd6f614    partition    ECO, GDS, sign-off   +23.6     0          +7.4            0            0      4,826
top, own tree, first         309c6f9    top          clock tree, failed   --        --         --              --           --     --
top, own tree, second        8320637    top          global route,        --        --         --              655 (in      --     --
                                                     stopped                                                   round 10)
top, own tree, third         9ddc9ae    top          global route         -196.4    --         -164.5, no      196 allowed  --     --
                                                                                               repair
top, grant region not held   fb3e211    top          global route         -74.8     --         -215.2, no      207 allowed  --     --
                                                                                               repair
partition, new machine       a194738    partition    ECO, GDS, sign-off   +23.6     0          +7.4            0            0      4,826
top, own tree, fifth         fbe1f29    top          global route, lost   --        --         --              --           --     --
                                                     with the machine
top, placed, signal nets,    0680b52    top          global route of      --        --         --              123 / 65     --     --
M2 at 0.45 / 0.30                                    the placed top
top, region drawn in after   5a63863    top          global route         -60.4     --         -106.3, no      1,017        --     --
global placement                                                                               repair
partition, sixth pass        d5bcef7    partition    ECO, GDS, sign-off   +23.6     0          +7.4            0            0      4,826
top, tree-stage views        d5bcef7    top          clock tree           -366.6    -19,983    -0.7            --           --     --
top, partition feeds only    d5bcef7+   top          clock tree, stopped  -531.7    --         --              --           --     --
                                                     in setup repair      before
                                                                          repair
top, feeds, loop buffers     2c7fcc7    top          clock tree           -31.0     -408       +2.9            --           --     --
top, feeds, loop buffers     2c7fcc7    top          global route         +7.4      --         -87.7, no       538 allowed  --     --
                                                                                               repair
top, feeds, loop buffers     2c7fcc7    top          detailed route,      --        --         --              --           7,124  --
                                                     stopped after 2
                                                     rounds at the end
                                                     of the pass
top, far loads split only    d5bcef7+   top          clock tree, stopped  -410.3    -2,382     --              --           --     --
                                                     in hold repair
partition, revision B        730e31d    partition    ECO route, stopped   --        --         --              --           362    --
change                                               after 1 round
top, feeds, loop buffers,    2c7fcc7    top          detailed route,      --        --         --              --           31971  --
seventh pass                                         stopped in round 2
top, pads side by side       bfce99f    top          clock tree           -41.9     -557       +1.8            --           --     --
top, pads side by side       bfce99f    top          global route         -11.7     -20.5      -64.2, no       352 allowed  --     --
                                                                                               repair
top, pads side by side       bfce99f    top          detailed route, 12   --        --         --              --           447    --
                                                     rounds
top, default, 4 threads      079a8aa    top          clock tree           -36.4     -820       +3.1            --           --     --
top, default, 4 threads      079a8aa    top          global route         -74.7     -284.7     -51.0, no       457 allowed  --     --
                                                                                               repair
top, grant cells by rank 5   079a8aa    top          clock tree           -79.4     -554       -0.7            --           --     --
top, grant cells by rank 5   079a8aa    top          global route         -99.7     -263.9     -39.6, no       479 allowed  --     --
                                                                                               repair
top ECO, 50 rounds           079a8aa+   top          ECO global route,    --        --         +5.0 before     --           --     --
                                                     stopped after 2 h                         routing
top ECO, 5 rounds            079a8aa+   top          ECO global route,    --        --         +5.0 before     --           --     --
                                                     stopped after 80                          routing
                                                     min
top ECO, nets held           88270d1+   top          ECO detailed route,  -55.6     -117.9     +5.0 before     --           39171  --
                                                     stopped after 1                           routing
                                                     round
top, revision B change       d5b6676+   top          change route, 10     --        --         --              --           15     --
trial on bfce99f                                     rounds
top, spread, repair pass 1   68fbe8c    top          global route again   -47.0     -176.8     -22.4           416 allowed  --     --
top, spread, repair pass 2   68fbe8c    top          global route again   -47.2     -120.6     -3.6            502 allowed  --     --
top ECO held mode on pads0   85c0915+   top          ECO repair, before   -47.8     --         +5.0 before     --           --     --
                                                     routing                                   routing
top, spread, repaired        68fbe8c    top          detailed route,      --        --         --              --           28975  --
                                                     stopped in round 2
                                                     (machine shut down)
partition rebuilt, new       d8a69d5    partition    ECO and sign-off     +23.6     0          +7.4            --           0      4,826
machine
partition revision B         d8a69d5    partition    change and sign-off  +23.3     0          +7.4            --           0      4,826
top rebuilt, new machine     d8a69d5    top          clock tree           -20.9     --         +0.2            --           --     --
top rebuilt, repair pass 1   d8a69d5    top          global route again   -0.9      -0.9       -36.1           352 allowed  --     --
top rebuilt, repair pass 2   d8a69d5    top          global route again   -51.2     -85.4      -6.6            326 allowed  --     --
top rebuilt                  d8a69d5    top          detailed route, 12   -82.4     -115.8     -18.5           --           0      --
                                                     rounds
top ECO, held route          a9ff2b0    top          ECO held route, 10   +6.0      0          +5.1 before     --           19     --
                                                     rounds                                    routing
top ECO, held route again    6990235    top          ECO held route,      +2.6      0          +5.0            --           0      --
                                                     sign-off
top revision B change        6990235    top          change route         --        --         --              --           0      --
top sign-off after ECO       6990235    top          sign-off, FAIL       +2.6      0          +5.0            --           1      7,590
                                                     (short, slew, clock
                                                     slew, record)
top flat timing              6990235    both         check-flat, FAIL     -49.0     -3,810.9   -2.7            --           --     --
top revision B sign-off      6990235    top          sign-off, FAIL       -217.1    --         --              --           1      --
partition, fifth machine     f98fbe3    partition    ECO and sign-off     +23.6     0          +7.4            --           0      4,826
partition revision B         f98fbe3    partition    change and sign-off  +23.3     0          +7.4            --           0      4,826
top, spares in grant region  f98fbe3    top          placement            --        --         --              --           --     6,572
top, spares in grant region  f98fbe3    top          clock tree           -27.2     -519.6     +3.1            --           --     --
top, repair pass 1           84306ea    top          global route again   -79.8     -2,057.7   -43.3           406 allowed  --     --
top, repair pass 2           f725833    top          repairs, scratch     -84.2     -339.9     +10.0           --           --     --
                                                     variant
top, from repair pass 1      84306ea    top          detailed route, 9    -54.7     -1,048.2   --              --           0      --
                                                     rounds
top ECO, driver resize       fb18c62    top          ECO repair, before   +18.2     0          +5.0 before     --           --     --
                                                     routing                                   routing
partition, sixth machine     8358e64    partition    ECO, views,          +23.6     0          +7.4            0            0      4,826
                                                     sign-off
top, sixth machine           8358e64    top          clock tree           -27.2     -519.6     +3.1            --           --     --
top, sixth machine, repair   8358e64    top          global route again   -13.9     -29.8      -17.1           385          --     --
pass 1
B preview on A's grant       00e128e    top          global route,        -139.0    --         --              --           --     --
path                                                 change in memory
B preview, AND2 sketch       5dae4ff+   top          global route,        -183.6    --         --              --           --     --
                                                     change in memory
top, sixth machine, route    ef11e0b    top          detailed route, 9    -15.1     -26.6      --              --           6      --
                                                     rounds, GDS
top ECO, held route 1        5dae4ff    top          ECO repair, then     +0.4      0          +5.0 before     --           110    --
                                                     held route, failed                        routing
top ECO, held retry route    8bf66a3    top          held route 2,        --        --         --              --           58114  --
                                                     stopped in round 2
partition, seventh machine   e1c816d    partition    detailed route, GDS  +23.4     0          no misses       0            0      --
partition ECO, incremental   e1c816d    partition    ECO, route stopped   --        --         --              --           301    --
route                                                on 301 (10 rounds)
partition ECO, no            e1c816d    partition    ECO, route stopped   --        --         --              --           1688   --
neighbours                                           by hand in round 1
partition ECO, every net     0369109    partition    ECO, route of every  +17.0     0          +10.4           0            0      4,868
rerouted                                             net, sign-off
top, seventh machine, grt    0369109    top          global route, two    -26.6     -37.9      -14.1           304          --     --
                                                     repair passes
B preview on this build      0369109    top          global route,        -105.7    --         --              --           --     --
                                                     change in memory
top, seventh machine, route  0369109    top          detailed route, 12   -15.4     -15.4      588 misses      --           9      --
                                                     rounds, GDS
top ECO, held route 1,       27e8d8c    top          ECO repair, then     +7.4      0          +5.0 before     --           156    --
seventh machine                                      held route                                routing
top, whole channels blocked  b5de34a+   top          global placement,    --        --         --              --           --     --
                                                     failed (spares)
top, mouths blocked through  b5de34a+   top          detailed placement,  --        --         --              --           --     --
legalization                                         failed (DPL-0033)
top, channel mouths free,    b5de34a    top          global route, two    +20.8     0          -3.4            0            --     --
grt                                                  repair passes
B preview on this build      b5de34a    top          global route,        -130.6    --         --              --           --     --
                                                     change in memory
top, channel mouths free,    b5de34a    top          detailed route, 9    -7.7      -12.5      210 misses      --           0      --
route                                                rounds, GDS
top ECO, held route 1,       b5de34a    top          ECO repair with      +9.8      0          +5.0 before     --           38     --
leaves split                                         leaves split, then                        routing
                                                     held route
top ECO, held retry route    b5de34a    top          held route 2,        --        --         --              --           9371   --
                                                     stopped in round 1
top ECO, no leaf split,      b5de34a+   top          ECO repair, then     +9.8      0          +5.0 before     --           15     --
held route                                           held route, 10                            routing
                                                     rounds, failed
top ECO, no leaf split,      ddbabcf    top          held route 2, 11     --        --         --              --           18     --
held retry route                                     rounds, failed
top ECO, every net           8a7e4fd    top          ECO repair, route    +14.8     0          -28.9           --           0      --
rerouted                                             of every net,
                                                     sign-off but DRC
partition, read port         c9a9db2    partition    detailed route, GDS  +4.9      0          no misses       0            0      --
c9a9db2
partition ECO, every net     c9a9db2    partition    ECO, route of every  +3.3      0          +9.2            0            0      4,844
rerouted                                             net, sign-off
partition B on it            c9a9db2    partition    change script,       +3.5      0          +8.8            --           0      4,844
                                                     sign-off
top on partition c9a9db2,    c9a9db2    top          global route, two    +10.6     0          +10.0           0            --     --
grt                                                  repair passes
B preview on this build      c9a9db2    top          global route,        -122.7    --         --              --           --     --
                                                     change in memory
top on partition c9a9db2,    c9a9db2    top          detailed route, 12   -0.006    -0.006     -32.7 (94       --           4      --
route                                                rounds, GDS,                              endpoints)
                                                     sign-off but DRC
top ECO, every net           c9a9db2    top          ECO repair, route    +19.2     0          -16.4 (9        --           3      --
rerouted                                             of every net,                             endpoints)
                                                     sign-off timing
routing repair of it, 3      c9a9db2+   top          incremental route,   --        --         --              --           --     --
tries                                                stopped (DRT-1231)
top ECO round 2, FF alone    c9a9db2+   top          route of every net   --        --         +5.0 before     --           1      --
                                                                                               routing
routing repair of it         c9a9db2+   top          incremental route,   --        --         --              --           --     --
                                                     stopped (DRT-1231)
top ECO round 2, one scan    c9a9db2+   top          route of every net,  +13.8     0          -0.285 (1       --           0      7,420
flop moved                                           GDS, sign-off                             endpoint)
partition, four places,      7fb6a27+   partition    detailed placement   +51.0     --         --              --           --     4,558
trial on 4 threads
partition, five places,      7fb6a27+   partition    clock tree           +5.0      0          +11.9           --           --     --
trial on 4 threads
partition, five places       3870800    partition    detailed route, GDS  -0.65     -0.96      +10.2 (global   0            0      --
                                                                                               route)
partition ECO with setup     3870800+   partition    ECO, stopped in its  --        --         --              --           --     --
repair to 5 ps (eco2)                                route
partition ECO, every net     3870800    partition    ECO, route of every  +8.4      0          +11.1           0            0      5,708
rerouted                                             net, sign-off
revision B partition         3870800+   partition    change script,       +5.6      0          +11.3           --           0      5,708
                                                     sign-off
top ECO round 3 on the       36665ed    top          ECO repair, stopped  --        --         -8.9 before     --           --     --
partition of 3870800                                 before routing                            repair
top ECO round 3, split       36665ed    top          route of every net,  +3.6      0          --              --           0      --
before slew repair                                   GDS (flow figures)
the same, sign-off           36665ed    top          sign-off, stopped    met       0          met             --           --     --
                                                     in DRC
the same, place29594         36665ed+   top          Vt swap, GDS,        +11.0     0          +6.6            --           1      7,429
SLVT                                                 sign-off
routing repair of its        dc72dc8    top          incremental route,   --        --         --              --           533    --
marker, on a copy                                    unfinished at the
                                                     stop
===========================  =========  ===========  ===================  ========  =========  ==============  ===========  =====  ==========

Records of the runs that decided something:

- ``slots_trial.rst``: the first synthesis at 64, 96 and 128 slots, which set ``SLOTS`` to 96.
- ``partition_first_placement.rst``: the partition placed on its first-cut outline at 64 and 96 slots, which kept the
  outline at 120 x 100 um.
- ``top_first_placement.rst``: the top's first placement, whose congestion led to the chained merges, and the
  placement after them.
- ``first_full_pass.rst``: the clock trees of both levels, the partition's congestion fix, its route and sign-off
  run, and the top's global route.
- ``third_full_pass.rst``: the first sign-off run of the routed top and what it found, the post-route ECO stage
  and the partition's ECO, the top's rebuild on scaled wire estimates, its own checks and the one RTL change since
  the freeze. The top's sign-off row counts the SS setup TNS in ps; its DRC column holds judged markers.
- ``top_eco.rst``: what the rebuilt top missed as routed, the top's post-route ECO stage and its runs, why its
  setup repair inserted no buffer, the two-cycle configuration paths, and the second pass's full reroutes with and
  without the port-skew moves. Up to the fifth try its rows' WNS and hold are the ECO's own figures after repair,
  with the edited clock nets and the rerouted nets not yet extracted (the sixth try's failed starts: the figure
  where setup repair stopped); from the sixth try on they are sign-off's. The DRC column holds the router's
  violations.
- ``fourth_pass.rst``: the partition rebuilt at the frozen outline and signed off, the top's own clock tree and its
  experiments, and the top's builds on the grant-region RTL.
- ``fifth_pass.rst``: the partition rebuilt and signed off again on a new machine, the grant region made after
  global placement, the placed top's congestion by M2 adjustment, and the top placed beside the partition and built
  to global routing.
- ``sixth_pass.rst``: the partition rebuilt and signed off on a third machine, the grant loop's placement buffers
  and the partitions' own clock feeds at the top, and the top's global route with setup met.
- ``seventh_pass.rst``: the trunk's pads set side by side after their detoured wires were found to delay the issue
  buffer's leaves at global routing, the top's detailed route on that tree, and CI's checks run side by side.
- ``eighth_pass.rst``: the grant region's crowded corner found as the place of every router leftover, the top's
  post-route ECO without the full reroute (its incremental global route did not end), the routed top's setup miss
  traced to one inverter, and revision B's top change tried on the routed top of bfce99f.
- ``ninth_pass.rst``: where the top's wire goes, the top's repair at global routing in two passes, the ECO's held
  mode, and the first round of the spread top's detailed route.
- ``tenth_pass.rst``: both levels rebuilt from an empty folder on a new machine, the partition and its revision B
  signed off, the top's first clean detailed route, its post-route ECO routed with the rest held, its first sign-off
  with timing met, and revision B's top with a clean XOR.
- ``eleventh_pass.rst``: both levels rebuilt on a fifth machine, the top's spare clusters kept inside the grant
  region, the long-wire slew misses that the resizer's placement estimates hide, hold repair freed at the port
  buffers, and the top's base route found free of the tenth pass's short.
- ``twelfth_pass.rst``: both partitions signed off again on a sixth, slower machine, the top to global routing with
  both repair passes, and revision B's grant path timed on A before A's route (``make revb-top-preview``).
- ``thirteenth_pass.rst``: the top's detailed route and post-route ECO on the slower machine, the held route's
  splice taught the clock tree's non-default rule, the partition's port budgets measured on the top, and the hand-off
  views of both partitions.
- ``fourteenth_pass.rst``: the read port's order for one loaded port group, the top's L in its hand-off views, both
  partitions rebuilt and signed off on a new machine with the ECO routing every net again, and the top rebuilt.
- ``sixteenth_pass.rst``: the read port's done reads placed by the recirculation buffer's level, both partitions
  rebuilt on it and signed off, the fifteenth pass's top with its ECO routing every net, and the top rebuilt on the
  new partition.
- ``seventeenth_pass.rst``: the top's post-route ECO on the partition of commit c9a9db2, the notch's obstructions
  set back from its inner edges, the routing repair stage, and a second ECO round with hold repaired at FF alone.
- ``eighteenth_pass.rst``: the credit loop behind one port group's lost reads, three attempts and the five
  recirculation places, both partitions rebuilt and signed off on them, and the top's third ECO round with slow
  nets split into the channels.
- ``fifteenth_pass.rst``: the channel mouths kept free of cells at placement, which took the top's global route to
  no overflow and its detailed route to no violation, and the top's post-route ECO without split clock leaves.
- ``grant_spread.rst``: the grant loop's cells spread evenly by rank over their box, which took its densest window
  from 99% to 40% at placement, judged to global routing beside the default flow on the same global placement.
- ``second_full_pass.rst``: the partition's edge pins, hold margin and slew limit over three routed runs, the top's
  port-register skew step, hold patch and global route (the second global route's layer derate did not take
  effect, and the fourth to sixth stopped in the flow's later steps on the overflow that the first call was
  allowed). The DRC column of the top's detailed route holds the router's violations after its last round.

The pictures are generated by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``:
``partition_placement.png`` by ``make pictures`` from the placed database, ``top_placement.png`` the same way from
the placed top of commit 2c7fcc7 (``LAYOUT_DB`` set to its ``split`` variant's ``3_place.odb``),
``partition_routed.png`` the same way from the partition's final database after its ECO (``LAYOUT_DB`` set to the ``eco`` variant's ``6_final.odb``, 700 pixels, eighteenth pass), and
``top_routed.png`` from the rebuilt top's final database of the third pass, and ``top_eco_routed.png`` the same way
from the top's final database after its ECO without the port-skew moves (``scripts/layout_boxes.tcl`` with
``LAYOUT_DB`` set to it), and ``top_routed_bfce99f.png`` the same way from the routed top of commit bfce99f before
any ECO (``pads0`` variant's ``6_final.odb``), and ``top_routed_b5de34a.png`` the same way from the routed top of
commit b5de34a before its ECO (the ``base`` variant's ``6_final.odb``, 1,200 pixels, fifteenth pass), and
``top_routed_c9a9db2.png`` the same way from the top routed on the partition of commit c9a9db2 before its ECO (the
``base`` variant's ``6_final.odb``, 1,200 pixels, sixteenth pass), and ``top_routed_c9a9db2_eco.png`` the same way
from that top after its second ECO round (the ``eco`` variant's ``6_final.odb``, 1,200 pixels, seventeenth pass), and
``top_routed_3870800_eco.png`` the same way from that top after its third round on the partition with five
recirculation places (the ``eco`` variant's ``6_final.odb`` before the SLVT swap, which changes no shape drawn,
1,200 pixels, eighteenth pass).
