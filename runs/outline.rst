Cell counts and outline
=======================

1. Result
---------

The first synthesis of the full RTL at ``SAMPLE_BYTES`` = 16 gives 16,564 standard cells a
slice and 12,921 in the top, 79,177 in all with the four slices, or 71,533 without buffers.
That is below the planned 120,000, and 16 is the largest sample width, so it stays. The slice
outline derived from its area is 1032 x 1200 um, and the die 2264 x 2700 um (6.11 mm2,
aspect 1.19).

2. Counts
---------

The synthesized netlists count as follows, macros apart.

===========  ==============  =========  ===============  ===========  ======================
Level        Standard cells  Buffers    Without buffers  Registers    Synthesized area (um2)
===========  ==============  =========  ===============  ===========  ======================
ela_slice    16,564          1,768      14,796           3,814        909,782
ela_top      12,921          572        12,349           4,734        455,034
All levels   79,177          7,644      71,533           19,990       4,094,160
===========  ==============  =========  ===============  ===========  ======================

The synthesized area includes the macros: four 512x64 memories of 150,102 um2 in each slice
and two 256x48 memories of 70,850 um2 in the top. The slice's standard cells take 309,372 um2
at synthesis and 366,558 um2 once the scan swap has replaced every flop.

3. Slice outline
----------------

The height is set by the line store column. Four macros of 191.34 um, each with a 4 um halo
and a logic strip, take 1165 um, and the core of a 1200 um slice is 1192.44 um tall. The
width puts the standard cells at 62% of the core less the macros and their halos.

============================================  ==============
Term                                          Value
============================================  ==============
Standard cells after the scan swap            366,558 um2
Free area at 62%                              591,223 um2
Macros with 4 um halos (4 x 792.48 x 199.34)  631,889 um2
Core area                                     1,223,112 um2
Core width (core height 1192.44 um)           1025.7 um
Slice width with the core insets              1032 um
============================================  ==============

The placed slice reaches 68.8% with the buffers that repair adds.

4. Top outline
--------------

The die is two slices and the cross each way. The spine stays 200 um wide. At 1032 um the
band's west arm is too narrow for the two 596.48 um log memories side by side: with the band
at 200 um the floorplan check found the second memory reaching 165 um into the spine. They
now stand one above the other, each with two 4 um halos and its 22.7 um register fence, which
takes 299 um, so the band is 300 um tall.

The outline figures are listed in this table.

=====================  ===================  ===================
Figure                 First estimate       Derived
=====================  ===================  ===================
Slice                  1200 x 1200 um       1032 x 1200 um
Spine x band           200 x 200 um         200 x 300 um
Die                    2600 x 2600 um       2264 x 2700 um
Die area               6.76 mm2             6.11 mm2
Aspect ratio           1.00                 1.19
=====================  ===================  ===================

5. Not checked
--------------

The 300 um band and the 62% start have not been through global routing. The counts follow
the RTL as it stood at the run and move with each RTL change by a few tens of cells.
