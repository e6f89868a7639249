Detailed routing time
=====================

Run f1 reached detailed routing at 08:50 on the globally routed and repaired
database (no overflow, slow-corner WNS -0.374 ns). The router's own progress
lines were::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:15:18, memory = 3593.49 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:39:34, memory = 4143.64 (MB).

For most of that time a second routing run shared the machine, so the rate
is not the router's own. Even so, the first iteration alone would have
taken more than two hours at 8 threads, and the run was stopped at 20% to
leave the machine to CI. No routed database, GDS, parasitics or sign-off
run came from f1.

The cause was not found in this run. Candidates to examine first, at
global route and in the router's log, are the double-width rule on the
trunk nets with their guides lifted to Metal4 and Metal5, the layer
adjustments of 0.3 and 0.25 on Metal2 and Metal3, and the pin access of the
6,250 tie cells on the macro pins. The next run should route a copy of the
5_1 database with each of these changed in turn and compare the rate over
the first 10% of the first iteration.
