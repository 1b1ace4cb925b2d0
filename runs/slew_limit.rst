Slew limit for placement repair
===============================

1. Result
---------

After an RTL update the slice placed 0.92 ns short of setup, on packer paths where single
small gates drove long wires. A slew limit of 0.75 ns for the flow's repair steps brought it
to 0.13 ns to spare, and the top from 0.66 to 0.46 ns.

2. Failing path
---------------

The worst path of the run before the fix, at the slow corner with ideal clocks, is shown
below.

::

    Startpoint: u_packer.flush7$_DFF_PP0_
    Endpoint: u_packer.accumulated[56]$_DFF_PP0_
      0.72    4.67 v rebuffer5184/Y (sg13g2_inv_1)         cap 0.18 pF, slew 0.93 ns
      2.23    6.90 ^ _15849_/Y (sg13g2_nor2_1)             cap 0.17 pF, slew 2.18 ns
      1.19    8.09 v _15850_/Y (sg13g2_a22oi_1)
      0.22    8.31 ^ u_packer.accumulated[56]$_DFF_PP0_/D
             -0.92   slack (VIOLATED)

3. Diagnosis
------------

The standard cells allow 2.5 ns of slew, so repair saw no fault on these nets and left the
sizing to timing repair, which stopped at the worst path. A net of 0.17 pF on a two-input
gate costs 2 ns.

4. Fix
------

Both ``place.tcl`` files set ``set_max_transition 0.75`` on the design before repair. The limit
is the flow's own and is not part of the constraints, so sign-off keeps to the cells' limit.

The runs are compared in this table.

======  ===================  ===========  =========  ================
Run     Level, setting       WNS (ns)     TNS (ns)   Design area (um2)
======  ===================  ===========  =========  ================
S4      slice, no limit      -0.92        -0.92      985,739
S5      slice, 0.75 ns       +0.13        0.00       998,054
T3      top, 0.75 ns         +0.46        0.00       6,342,996
======  ===================  ===========  =========  ================

5. Not checked
--------------

The limit adds about 1% of slice area in buffers. Its effect after clock tree synthesis and
routing has not been run.
