Top readout path and timing-driven placement
============================================

1. Result
---------

The first placement of the top missed setup by 1.36 ns on the readout path into the debug
FIFO. Timing-driven global placement closed it: the same netlist placed with 0.66 ns to spare. The slice, placed the same way, got worse, so only the
top places timing-driven.

2. Failing path
---------------

The worst path of the first run, at the slow corner with ideal clocks, is shown below.

::

    Startpoint: u_readout.state[0]$_DFFE_PN0P_
    Endpoint: u_debug_port.u_outbound.g_entry[4].entry[15]$_DFF_P_
      0.38    0.38 v u_readout.state[0]$_DFFE_PN0P_/Q
      ...     3.38 v load_slew3892/X (sg13g2_buf_1)
      1.56    4.94 ^ _11170_/Y (sg13g2_a22oi_1)            cap 0.13 pF, slew 1.65 ns
      2.34    7.28 v remap5561/Y (sg13g2_nand4_1)          cap 0.11 pF, slew 2.06 ns
      ...     8.69 v u_debug_port.u_outbound.g_entry[4].entry[15]$_DFF_P_/D
             -1.36   slack (VIOLATED)

3. Diagnosis
------------

The readout multiplexer selects among the four slices' 64-bit read data at the centre of the
cross, and the outbound FIFO sits with the debug port at the spine's foot, 1.3 mm away. The
wirelength-driven placer put the multiplexer's last gates between the two, so small gates
drove 0.1 pF wires with slews near 2 ns, within the cells' own limit of 2.5 ns.

4. Fix
------

``flow/ela_top/place.tcl`` calls ``global_placement -timing_driven``. The same option on the
slice (run S3 below) raised the packer's wire loads and was dropped there.

The runs are compared in this table.

======  =======================  ===========  =========  ================
Run     Placement                WNS (ns)     TNS (ns)   Design area (um2)
======  =======================  ===========  =========  ================
T1      top, wirelength-driven   -1.36        -13.39     6,323,678
T2      top, timing-driven       +0.66        0.00       6,322,205
S3      slice, timing-driven     -4.02        -33.69     989,038
======  =======================  ===========  =========  ================

5. Not checked
--------------

The figures come from placement with ideal clocks and estimated wires. The top's run used the
slice's timing view from placement, so paths into the slices rest on that estimate.
