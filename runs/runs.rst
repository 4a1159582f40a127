Runs
====

One row a run that decided something.  Slacks are in ps at SS for setup
(``func``) and at FF for hold, from the stage's own report; overflow is the
global router's, DRC the detailed router's marker count, and the area is that
of the level's own standard cells with taps, macros aside.  A dash is a figure
that the stage does not give.

========= =========== ========= ===== ====== ===== ======== ===== =========== ==========
Run       Level       Stage     WNS   TNS    Hold  Overflow DRC   Cells (um2) Record
========= =========== ========= ===== ====== ===== ======== ===== =========== ==========
synth-1   cma_lane    synthesis --    --     --    --       --    --          synth-1
place-0   cma_lane    placement -134  -2,078 -10.5 --       --    --          place-1
place-1   cma_lane    placement +5.7  0      -1.3  --       --    3,877       place-1
place-1   cma_update  placement +33.1 0      -10.7 --       --    1,394       place-1
place-1   cma_top     placement +3.3  0      +9.9  --       --    1,572       place-1
grt-1     cma_lane    grt       +0.4  0      +10.0 0        --    --          grt-1
grt-1     cma_update  grt       +3.0  0      +10.0 0        --    --          grt-1
route-1   cma_lane    grt       +0.4  0      +10.0 0        --    --          route-1
route-1   cma_update  grt       +1.0  0      +10.0 0        --    --          route-1
route-1   cma_update  droute    --    --     --    --       3,847 --          route-1
========= =========== ========= ===== ====== ===== ======== ===== =========== ==========
