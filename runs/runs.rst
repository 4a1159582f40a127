Runs
====

One row a run that decided something.  Slacks are in ps at SS for setup
(``func``) and at FF for hold, from the stage's own report; overflow is the
global router's, DRC the detailed router's marker count.

======== =========== ========= ===== ====== ===== ======== ===== =========== ==========
Run      Level       Stage     WNS   TNS    Hold  Overflow DRC   Area (um2)  Record
======== =========== ========= ===== ====== ===== ======== ===== =========== ==========
======== =========== ========= ===== ====== ===== ======== ===== =========== ==========
