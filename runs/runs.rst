Runs
====

One row a run that decided something.  Slacks are in ps at SS for setup
(``func``) and at FF for hold, from the stage's own report; overflow is the
global router's, DRC the detailed router's marker count, and the area is that
of the level's own standard cells with taps, macros aside.  A dash is a figure
that the stage does not give.  From top-6 on, the top's ECO rows read hold
with 18 ps of uncertainty at the partitions' clock pins (run record top-6).

========== ========== ========= ====== ======== ===== ======== ===== ========== =========
Run        Level      Stage     WNS    TNS      Hold  Overflow DRC   Area (um2) Record
========== ========== ========= ====== ======== ===== ======== ===== ========== =========
synth-1    cma_lane   synthesis --     --       --    --       --    --         synth-1
place-0    cma_lane   placement -134   -2,078   -10.5 --       --    --         place-1
place-1    cma_lane   placement +5.7   0        -1.3  --       --    3,877      place-1
place-1    cma_update placement +33.1  0        -10.7 --       --    1,394      place-1
place-1    cma_top    placement +3.3   0        +9.9  --       --    1,572      place-1
grt-1      cma_lane   grt       +0.4   0        +10.0 0        --    --         grt-1
grt-1      cma_update grt       +3.0   0        +10.0 0        --    --         grt-1
route-1    cma_lane   grt       +0.4   0        +10.0 0        --    --         route-1
route-1    cma_update grt       +1.0   0        +10.0 0        --    --         route-1
route-1    cma_update droute    --     --       --    --       3,847 --         route-1
route-2    cma_update droute    --     --       --    --       2     --         route-2
route-2    cma_lane   droute    --     --       --    --       0     --         route-2
route-2    cma_lane   final     +22.5  0        +0.8  --       0     --         route-2
signoff-1  cma_lane   sign-off  +22.5  0        +0.8  --       0     4,162      signoff-1
signoff-1  cma_update sign-off  --     --       --    --       0     --         signoff-1
route-3    cma_lane   grt       -0.3   -0.3     +9.6  0        --    --         signoff-1
route-3    cma_lane   final     +22.3  0        +2.1  --       0     --         signoff-1
route-3    cma_update grt       +26.5  0        +10.0 0        --    --         signoff-1
route-3    cma_update final     +53.0  0        +8.3  --       0     --         signoff-1
signoff-2  cma_lane   sign-off  +22.3  0        +2.1  --       0     4,125      signoff-1
signoff-2  cma_update sign-off  +53.0  0        +8.3  --       0     1,549      signoff-1
top-0      cma_top    cts       -2193  -249,330 -1403 --       --    --         top-1
top-1      cma_top    cts       -27.7  -53      -20.8 --       --    --         top-1
top-1      cma_top    grt       -184.5 -438     +10.0 0        --    --         top-1
top-1      cma_top    droute    --     --       --    --       0     --         top-1
top-1      cma_top    final     -1.8   -3.1     -21.2 --       0     --         top-1
top-1      cma_top    sign-off  -3.6   --       -49.8 --       --    --         top-2
top-2      cma_top    cts       +22.5  0        +9.8  --       --    --         top-2
top-2      cma_top    grt       +17.9  0        +10.1 0        --    --         top-2
top-2      cma_top    droute    +36.6  0        -34.2 --       0     --         top-2
top-2      cma_top    eco 1     +35.5  0        +8.5  --       0     --         top-2
top-2      cma_top    eco 2     +36.0  0        +5.3  --       0     --         top-2
top-2      cma_top    sign-off  +37.8  0        +5.3  --       0     1,708      top-2
top-3      cma_top    eco 1     +36.0  0        +4.7  --       0     --         top-2
top-3      cma_top    sign-off  +37.9  0        +4.7  --       0     --         top-2
top-4      cma_top    cts       +22.5  0        +9.8  --       --    --         top-4
top-4      cma_top    grt       +5.7   0        +9.6  0        --    --         top-4
top-4      cma_top    droute    --     --       --    --       0     --         top-4
top-4      cma_top    extracted +32.0  0        -18.5 --       --    --         top-4
top-4      cma_top    eco 1     --     --       --    --       192   --         top-4
top-4b     cma_top    eco 1     --     --       --    --       172   --         top-4
top-4c     cma_top    eco 1     --     --       --    --       180   --         top-4
top-4      cma_top    ir+clocks --     --       --    --       --    --         top-4
top-5      cma_top    grt       +5.5   0        +24.6 0        --    --         top-4
top-5      cma_top    droute    --     --       --    --       0     --         top-4
top-5      cma_top    eco 1     +19.0  0        +4.0  --       0     --         top-4
top-5      cma_top    final     +19.0  0        +4.0  --       0     --         top-4
top-5      cma_top    sign-off  +22.6  0        +4.0  --       0     --         top-4
signoff-3  cma_lane   sign-off  +22.3  0        +2.1  --       0     4,125      signoff-1
signoff-3  cma_update sign-off  +53.0  0        +8.3  --       0     1,549      signoff-1
top-6a     cma_top    eco 1     --     --       -7.8  --       0     --         top-6
top-6      cma_top    eco 1     +19.1  0        -2.8  --       0     --         top-6
top-6      cma_top    eco 2     +17.2  0        +12.1 --       0     --         top-6
top-6      cma_top    final     +17.2  0        +14.3 --       0     --         top-6
signoff-4  cma_lane   sign-off  +22.3  0        +2.1  --       0     4,125      stages-1
signoff-4  cma_update sign-off  +53.0  0        +8.3  --       0     1,549      stages-1
signoff-4  cma_top    sign-off  +22.6  0        +14.3 --       0     1,834      top-6
trees-1    cma_top    cts       +22.7  0        +7.2  --       --    --         trees-1
signoff-5  cma_lane   sign-off  +23.5  0        +6.9  --       0     4,132      signoff-5
signoff-5  cma_update sign-off  +53.0  0        +8.3  --       0     1,549      signoff-5
signoff-5  cma_top    cts       +22.8  0        +8.0  --       --    --         signoff-5
signoff-5  cma_top    grt       -7.0   -32.6    +23.7 0        --    --         signoff-5
signoff-5  cma_top    droute    --     --       --    --       0     --         signoff-5
signoff-5  cma_top    eco 1     --     --       --    --       163   --         signoff-5
top-7      cma_top    eco 1     +2.0   0        +7.5  --       0     --         top-7
signoff-6  cma_lane   sign-off  +23.5  0        +6.9  --       0     4,132      signoff-6
signoff-6  cma_update sign-off  +53.0  0        +8.3  --       0     1,549      signoff-6
signoff-6  cma_top    cts       +19.8  0        +7.0  --       --    --         signoff-6
signoff-6  cma_top    grt       -21.7  -57.7    +1.6  0        --    --         signoff-6
signoff-6  cma_top    droute    --     --       --    --       0     --         signoff-6
signoff-6  cma_top    eco 1     +1.6   0        +7.5  --       0     --         signoff-6
signoff-6  cma_top    final     +1.6   0        +16.0 --       0     --         signoff-6
signoff-6  cma_top    sign-off  +21.4  0        +15.1 --       0     1,815      signoff-6
signoff-6  cma_lane   eco       +23.6  0        +6.5  --       0     4,143      signoff-6
signoff-6  cma_top    eco s-o   +21.4  0        +15.1 --       0     1,815      signoff-6
release-1  cma_update sign-off  +53.0  0        +8.3  --       0     1,549      release-1
release-1  cma_top    eco s-o   +21.4  0        +15.1 --       0     1,815      release-1
eco-2      cma_top    eco 1     +1.6   0        +7.5  --       0     --         eco-2
eco-2      cma_top    eco 1     +20.0  0        +7.5  --       0     --         eco-2
signoff-7  cma_lane   sign-off  +23.5  0        +6.9  --       0     4,132      signoff-7
signoff-7  cma_update sign-off  +53.0  0        +8.3  --       0     1,549      signoff-7
signoff-7  cma_lane   eco       +23.6  0        +6.5  --       0     4,143      signoff-7
signoff-7  cma_top    eco 1     +20.0  0        +7.5  --       0     --         signoff-7
signoff-7  cma_top    final     +20.0  0        +15.2 --       0     --         signoff-7
signoff-7  cma_top    sign-off  +21.4  0        +15.8 --       0     1,816      signoff-7
signoff-7  cma_top    eco s-o   +21.4  0        +15.8 --       0     1,816      signoff-7
grade-1    cma_lane   placement +0.1   0        -2.0  --       --    --         grade-1
grade-1    cma_update placement +2.8   0        -10.6 --       --    --         grade-1
grade-1    cma_top    placement +0.4   0        -0.1  --       --    --         grade-1
grade-1    cma_top    grt       -44.1  -110.8   +23.5 0        --    --         grade-1
grade-1    cma_top    final     -5.3   -26.0    +13.3 --       0     --         grade-1
grade-1    cma_lane   sign-off  +4.8   0        +4.9  --       0     4,156      grade-1
grade-1    cma_update sign-off  +2.1   0        +9.3  --       0     1,555      grade-1
grade-1    cma_top    sign-off  -4.6   -21.5    +13.3 --       0     1,796      grade-1
signoff-8  cma_top    eco 1     +1.1   0        +10.2 --       0     --         signoff-8
signoff-8  cma_top    final     +1.1   0        +11.4 --       0     --         signoff-8
signoff-8  cma_top    sign-off  +4.8   0        +11.4 --       0     1,804      signoff-8
grade-2    cma_top    final     -3.9   -16.2    +10.0 --       0     --         grade-2
grade-2    cma_top    timing    +0.3   0        +10.0 --       --    --         grade-2
signoff-9  cma_top    cts       +24.3  0        +9.1  --       --    --         signoff-9
signoff-9  cma_top    grt       -6.6   -21.1    +23.2 0        --    --         signoff-9
signoff-9  cma_top    eco 1     +20.4  0        +13.2 --       0     --         signoff-9
signoff-9  cma_top    final     +20.4  0        +13.5 --       0     --         signoff-9
signoff-9  cma_top    sign-off  +20.9  0        +13.5 --       0     1,817      signoff-9
grade-3    cma_top    cts       -4.8   -27.1    +9.0  --       --    --         grade-3
grade-3    cma_top    grt       -7.3   -31.1    +22.8 0        --    --         grade-3
grade-3    cma_top    eco 1     -3.4   --       +13.0 --       0     --         grade-3
grade-3    cma_top    eco 2     -3.0   -3.0     +15.8 --       0     --         grade-3
grade-3    cma_top    final     -3.0   -3.0     +15.8 --       0     --         grade-3
grade-3    cma_top    sign-off  -2.9   -2.9     +15.8 --       0     1,826      grade-3
grade-4    cma_top    eco 1     +1.0   0        +12.7 --       0     --         grade-4
grade-4    cma_top    final     +1.0   0        +12.7 --       0     --         grade-4
grade-4    cma_top    sign-off  +1.2   0        +12.7 --       0     1,824      grade-4
signoff-10 cma_lane   sign-off  +23.5  0        +6.9  --       0     4,132      signoff-10
signoff-10 cma_update sign-off  +53.0  0        +8.3  --       0     1,549      signoff-10
signoff-10 cma_top    cts       +24.3  0        +9.1  --       --    --         signoff-10
signoff-10 cma_top    grt       -6.6   -21.1    +23.2 0        --    --         signoff-10
signoff-10 cma_top    eco 1     +20.4  0        +13.2 --       0     --         signoff-10
signoff-10 cma_top    final     +20.4  0        +13.5 --       0     --         signoff-10
signoff-10 cma_top    sign-off  +20.9  0        +13.5 --       0     1,817      signoff-10
========== ========== ========= ====== ======== ===== ======== ===== ========== =========
