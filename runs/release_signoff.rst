Release run of make signoff
===========================

1. Result
---------

``make signoff SIGNOFF_FLAGS=--record`` was run from a clean clone of commit 726b0ec with an
empty HOME, on eight threads pinned to cores 0 to 7. It rebuilt both levels from the RTL to
GDS and views, ran the sign-off command on each level and then the project's scripts, and ended
with every part passed in 34 min 49 s.

::

    SIGNOFF PASS ela_slice: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ela_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    scan shift: all 4 chains passed
    scan shift: all 20 chains passed
    make signoff: every part ran and passed

The final databases of the clone equal those of runs S26 and T27 file for file, and the
figures that the command wrote to ``runs/signoff.csv`` equal the committed ones. Every project
script passed, and each caught its bad input.

2. Not checked there
--------------------

The clone stood outside the project's folder, where the sign-off command found no reference
for its lock check, so that check was not applicable in this run. It passed in the whole runs
of S26 and T27, made in the project's checkout on the same layouts.
