Flat timing across both levels
==============================

1. Result
---------

``make check-flat`` times the routed netlists of the top and of the four slice instances
together, each with the sign-off command's parasitics of its level and corner, in both modes at
the slow and the fast corner. On the release build (runs S33 and T31, commit 4a701c5, the
release run of ``release_signoff.rst``) every path meets setup and hold, and so does every path
between a slice and the top or between two slices.

2. Figures
----------

The table gives the worst slack over the whole design and over the paths between the levels,
in ns. The latter are the worst of the eleven groups of register pairs that have paths (top to
each slice, each slice to the top and slice to slice).

=====  ======  ============  ===========  ======================  =====================
Mode   Corner  Setup, all    Hold, all    Setup between levels    Hold between levels
=====  ======  ============  ===========  ======================  =====================
func   slow    +0.099        +0.313       +4.296                  +0.347
func   fast    +2.434        +0.093       +6.501                  +0.123
shift  slow    +2.954        +0.313       +35.336                 +0.347
shift  fast    +5.460        +0.079       +37.541                 +0.123
=====  ======  ============  ===========  ======================  =====================

The worst group between the levels is the top's paths into ``u_slice0`` at every mode and
corner. The design's worst hold slack in func at the fast corner (+0.093 ns) equals the top's
own in its sign-off, and its worst setup slack at the slow corner (+0.099 ns) lies near the
slice's own (+0.105 ns). The check was seen to fail on its bad case, a capture clock of 0.5 ns
(``tests/cases/bad_flat_timing.sdc``), in the release run.

3. Not checked
--------------

The typical corner was not timed flat.
