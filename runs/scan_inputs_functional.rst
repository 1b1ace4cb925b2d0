Scan inputs in functional mode
==============================

1. Result
---------

With the outline derived, the top placed 0.45 ns short of setup on paths from its scan
inputs into the slices. Bounding the scan ports by one capture period in functional mode, in
place of a port delay, removed them, and the top met setup with 0.64 ns to spare.

2. Failing path
---------------

The worst path, at the slow corner with ideal clocks, is shown below.

::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: g_slice[1].u_slice (falling edge-triggered flip-flop clocked by clk)
      2.00    2.00 v input external delay
      0.94    3.01 v g_slice[1].u_slice/scan_in[2] (ela_slice)
      4.00    4.00   clock clk (fall edge)
     -0.24    3.76   clock uncertainty
     -1.19    2.57   library setup time
             -0.45   slack (VIOLATED)

3. Diagnosis
------------

Each chain starts at a falling-edge SRAM input register, which checks its SCD pin at
mid-period. The cells' Liberty keeps that check when case analysis holds ``scan_en`` at 0, so
a functional input delay of 2.0 ns, plus the 1.5 mm from the south pins to the north-east
slice, left no time. The path carries no data in functional mode.

4. Fix
------

In ``ela_top_func.sdc`` and ``ela_slice_func.sdc`` the scan inputs and outputs get
``set_max_delay 8.0 -ignore_clock_latency`` with a written reason. Their port budgets stand in
the shift mode files alone.

The runs are compared in this table.

======  ==============================  ===========  =========
Run     Scan ports in functional mode   WNS (ns)     TNS (ns)
======  ==============================  ===========  =========
T5      input delay 2.0 ns              -0.45        -1.85
T6      bound of 8.0 ns                 +0.64        0.00
======  ==============================  ===========  =========

5. Not checked
--------------

Shift mode was not timed at placement. Its scan budgets are checked by the early sign-off run.
